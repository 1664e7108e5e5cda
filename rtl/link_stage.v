// Link stage between two neighbouring PEs
module link_stage (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sender_valid,
    input  wire [65:0] sender_data,
    output wire        sender_credit,

    output wire        receiver_valid,
    output wire [65:0] receiver_data,
    input  wire        receiver_credit
);

    reg        valid_q;
    reg [65:0] data_q;
    reg        credit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            credit_q <= 1'b0;
        end else begin
            valid_q <= sender_valid;
            credit_q <= receiver_credit;
        end
    end

    always @(posedge clk) begin
        data_q <= sender_data;
    end

    assign receiver_valid = valid_q;
    assign receiver_data = data_q;
    assign sender_credit = credit_q;

endmodule
