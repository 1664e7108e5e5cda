// Incoming link across the strip edge
module edge_rx_stage (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        link_valid,
    input  wire [65:0] link_data,
    output wire        link_credit,
    output wire        link_up,
    input  wire        link_sender_up,

    output wire        receiver_valid,
    output wire [65:0] receiver_data,
    input  wire        receiver_credit,
    output wire        receiver_up
);

    reg up_q;
    reg sender_up_q;

    // The far strip registers the token and our credit, so both pass here without a stage.
    assign receiver_valid = link_valid;
    assign receiver_data = link_data;
    assign link_credit = receiver_credit;

    // up bits, registered both ways
    always @(posedge clk) begin
        if (!rst_n) begin
            up_q <= 1'b0;
            sender_up_q <= 1'b0;
        end else begin
            up_q <= 1'b1;
            sender_up_q <= link_sender_up;
        end
    end

    assign link_up = up_q;
    assign receiver_up = sender_up_q;

endmodule
