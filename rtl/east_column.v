// East column: edge links of PE7
module east_column (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pe_out1_valid,
    input  wire [65:0] pe_out1_data,
    output wire        pe_out1_credit,
    output wire        pe_out1_up,

    input  wire        pe_out3_valid,
    input  wire [65:0] pe_out3_data,
    output wire        pe_out3_credit,
    output wire        pe_out3_up,

    output wire        pe_in1_valid,
    output wire [65:0] pe_in1_data,
    input  wire        pe_in1_credit,
    output wire        pe_in1_up,

    output wire        pe_in3_valid,
    output wire [65:0] pe_in3_data,
    input  wire        pe_in3_credit,
    output wire        pe_in3_up,

    output wire        east_tx0_valid,
    output wire [65:0] east_tx0_data,
    input  wire        east_tx0_credit,
    input  wire        east_tx0_up,
    output wire        east_tx0_sender_up,

    output wire        east_tx1_valid,
    output wire [65:0] east_tx1_data,
    input  wire        east_tx1_credit,
    input  wire        east_tx1_up,
    output wire        east_tx1_sender_up,

    input  wire        east_rx0_valid,
    input  wire [65:0] east_rx0_data,
    output wire        east_rx0_credit,
    output wire        east_rx0_up,
    input  wire        east_rx0_sender_up,

    input  wire        east_rx1_valid,
    input  wire [65:0] east_rx1_data,
    output wire        east_rx1_credit,
    output wire        east_rx1_up,
    input  wire        east_rx1_sender_up
);

    // lane A out
    edge_tx_stage u_tx0 (
        .clk(clk),
        .rst_n(rst_n),
        .sender_valid(pe_out1_valid),
        .sender_data(pe_out1_data),
        .sender_credit(pe_out1_credit),
        .sender_up(pe_out1_up),
        .link_valid(east_tx0_valid),
        .link_data(east_tx0_data),
        .link_credit(east_tx0_credit),
        .link_up(east_tx0_up),
        .link_sender_up(east_tx0_sender_up)
    );

    // lane C out
    edge_tx_stage u_tx1 (
        .clk(clk),
        .rst_n(rst_n),
        .sender_valid(pe_out3_valid),
        .sender_data(pe_out3_data),
        .sender_credit(pe_out3_credit),
        .sender_up(pe_out3_up),
        .link_valid(east_tx1_valid),
        .link_data(east_tx1_data),
        .link_credit(east_tx1_credit),
        .link_up(east_tx1_up),
        .link_sender_up(east_tx1_sender_up)
    );

    // lane B in
    edge_rx_stage u_rx0 (
        .clk(clk),
        .rst_n(rst_n),
        .link_valid(east_rx0_valid),
        .link_data(east_rx0_data),
        .link_credit(east_rx0_credit),
        .link_up(east_rx0_up),
        .link_sender_up(east_rx0_sender_up),
        .receiver_valid(pe_in1_valid),
        .receiver_data(pe_in1_data),
        .receiver_credit(pe_in1_credit),
        .receiver_up(pe_in1_up)
    );

    // lane D in
    edge_rx_stage u_rx1 (
        .clk(clk),
        .rst_n(rst_n),
        .link_valid(east_rx1_valid),
        .link_data(east_rx1_data),
        .link_credit(east_rx1_credit),
        .link_up(east_rx1_up),
        .link_sender_up(east_rx1_sender_up),
        .receiver_valid(pe_in3_valid),
        .receiver_data(pe_in3_data),
        .receiver_credit(pe_in3_credit),
        .receiver_up(pe_in3_up)
    );

endmodule
