// Link stages in a gap where lane C leaves through the south edge
module gap_south_c (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        west_out1_valid,
    input  wire [65:0] west_out1_data,
    output wire        west_out1_credit,
    output wire        east_in0_valid,
    output wire [65:0] east_in0_data,
    input  wire        east_in0_credit,

    input  wire        east_out0_valid,
    input  wire [65:0] east_out0_data,
    output wire        east_out0_credit,
    output wire        west_in1_valid,
    output wire [65:0] west_in1_data,
    input  wire        west_in1_credit,

    input  wire        west_out3_valid,
    input  wire [65:0] west_out3_data,
    output wire        west_out3_credit,
    output wire        west_out3_up,
    output wire        south_tx_valid,
    output wire [65:0] south_tx_data,
    input  wire        south_tx_credit,
    input  wire        south_tx_up,
    output wire        south_tx_sender_up,

    input  wire        south_rx_valid,
    input  wire [65:0] south_rx_data,
    output wire        south_rx_credit,
    output wire        south_rx_up,
    input  wire        south_rx_sender_up,
    output wire        east_in2_valid,
    output wire [65:0] east_in2_data,
    input  wire        east_in2_credit,
    output wire        east_in2_up,

    input  wire        east_out2_valid,
    input  wire [65:0] east_out2_data,
    output wire        east_out2_credit,
    output wire        west_in3_valid,
    output wire [65:0] west_in3_data,
    input  wire        west_in3_credit
);

    // lane A, east
    link_stage u_lane_a (
        .clk(clk),
        .rst_n(rst_n),
        .sender_valid(west_out1_valid),
        .sender_data(west_out1_data),
        .sender_credit(west_out1_credit),
        .receiver_valid(east_in0_valid),
        .receiver_data(east_in0_data),
        .receiver_credit(east_in0_credit)
    );

    // lane B, west
    link_stage u_lane_b (
        .clk(clk),
        .rst_n(rst_n),
        .sender_valid(east_out0_valid),
        .sender_data(east_out0_data),
        .sender_credit(east_out0_credit),
        .receiver_valid(west_in1_valid),
        .receiver_data(west_in1_data),
        .receiver_credit(west_in1_credit)
    );

    // lane C, east, through the south edge
    edge_tx_stage u_south_tx (
        .clk(clk),
        .rst_n(rst_n),
        .sender_valid(west_out3_valid),
        .sender_data(west_out3_data),
        .sender_credit(west_out3_credit),
        .sender_up(west_out3_up),
        .link_valid(south_tx_valid),
        .link_data(south_tx_data),
        .link_credit(south_tx_credit),
        .link_up(south_tx_up),
        .link_sender_up(south_tx_sender_up)
    );

    edge_rx_stage u_south_rx (
        .clk(clk),
        .rst_n(rst_n),
        .link_valid(south_rx_valid),
        .link_data(south_rx_data),
        .link_credit(south_rx_credit),
        .link_up(south_rx_up),
        .link_sender_up(south_rx_sender_up),
        .receiver_valid(east_in2_valid),
        .receiver_data(east_in2_data),
        .receiver_credit(east_in2_credit),
        .receiver_up(east_in2_up)
    );

    // lane D, west
    link_stage u_lane_d (
        .clk(clk),
        .rst_n(rst_n),
        .sender_valid(east_out2_valid),
        .sender_data(east_out2_data),
        .sender_credit(east_out2_credit),
        .receiver_valid(west_in3_valid),
        .receiver_data(west_in3_data),
        .receiver_credit(west_in3_credit)
    );

endmodule
