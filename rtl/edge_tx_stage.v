// Outgoing link across the strip edge
module edge_tx_stage (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sender_valid,
    input  wire [65:0] sender_data,
    output wire        sender_credit,
    output wire        sender_up,

    output wire        link_valid,
    output wire [65:0] link_data,
    input  wire        link_credit,
    input  wire        link_up,
    output wire        link_sender_up
);

    reg        valid_q;
    reg [65:0] data_q;
    reg        credit_q;
    reg        up_q;
    reg        sender_up_q;

    // token out, credit and receiver state in
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            credit_q <= 1'b0;
            up_q <= 1'b0;
            sender_up_q <= 1'b0;
        end else begin
            valid_q <= sender_valid;
            credit_q <= link_credit;
            up_q <= link_up;
            sender_up_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        data_q <= sender_data;
    end

    assign link_valid = valid_q;
    assign link_data = data_q;
    assign link_sender_up = sender_up_q;
    assign sender_credit = credit_q;
    assign sender_up = up_q;

endmodule
