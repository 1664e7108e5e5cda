// Wehrlite-PE strip: eight PEs with their links, buses, bridge and test logic
//
// The top is grouped by floorplan region so that each group can be placed by
// instance name: u_west is the west column, u_north0 to u_north7 are the bus
// stages in the north channel above each PE, u_gap0 to u_gap6 hold the link
// stages between neighbouring PEs, and u_east holds the east edge links.
module strip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        mem_rx0_valid,
    output wire        mem_rx0_ready,
    input  wire [65:0] mem_rx0_data,

    input  wire        mem_rx1_valid,
    output wire        mem_rx1_ready,
    input  wire [65:0] mem_rx1_data,

    output wire        mem_tx0_valid,
    input  wire        mem_tx0_ready,
    output wire [65:0] mem_tx0_data,

    output wire        mem_tx1_valid,
    input  wire        mem_tx1_ready,
    output wire [65:0] mem_tx1_data,

    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    input  wire        south_rx0_valid,
    input  wire [65:0] south_rx0_data,
    output wire        south_rx0_credit,
    output wire        south_rx0_up,
    input  wire        south_rx0_sender_up,

    input  wire        south_rx1_valid,
    input  wire [65:0] south_rx1_data,
    output wire        south_rx1_credit,
    output wire        south_rx1_up,
    input  wire        south_rx1_sender_up,

    input  wire        south_rx2_valid,
    input  wire [65:0] south_rx2_data,
    output wire        south_rx2_credit,
    output wire        south_rx2_up,
    input  wire        south_rx2_sender_up,

    input  wire        south_rx3_valid,
    input  wire [65:0] south_rx3_data,
    output wire        south_rx3_credit,
    output wire        south_rx3_up,
    input  wire        south_rx3_sender_up,

    output wire        south_tx0_valid,
    output wire [65:0] south_tx0_data,
    input  wire        south_tx0_credit,
    input  wire        south_tx0_up,
    output wire        south_tx0_sender_up,

    output wire        south_tx1_valid,
    output wire [65:0] south_tx1_data,
    input  wire        south_tx1_credit,
    input  wire        south_tx1_up,
    output wire        south_tx1_sender_up,

    output wire        south_tx2_valid,
    output wire [65:0] south_tx2_data,
    input  wire        south_tx2_credit,
    input  wire        south_tx2_up,
    output wire        south_tx2_sender_up,

    output wire        south_tx3_valid,
    output wire [65:0] south_tx3_data,
    input  wire        south_tx3_credit,
    input  wire        south_tx3_up,
    output wire        south_tx3_sender_up,

    input  wire        east_rx0_valid,
    input  wire [65:0] east_rx0_data,
    output wire        east_rx0_credit,
    output wire        east_rx0_up,
    input  wire        east_rx0_sender_up,

    input  wire        east_rx1_valid,
    input  wire [65:0] east_rx1_data,
    output wire        east_rx1_credit,
    output wire        east_rx1_up,
    input  wire        east_rx1_sender_up,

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

    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        trst_n,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);


    // AHB fields that every single-beat slave may ignore
    wire [6:0] ahb_unused;

    assign ahb_unused = {ahb_hburst, ahb_hprot};

    // PE queue ports
    wire        pe0_in0_valid;
    wire [65:0] pe0_in0_data;
    wire        pe0_in0_credit;
    wire        pe0_in1_valid;
    wire [65:0] pe0_in1_data;
    wire        pe0_in1_credit;
    wire        pe0_in2_valid;
    wire [65:0] pe0_in2_data;
    wire        pe0_in2_credit;
    wire        pe0_in3_valid;
    wire [65:0] pe0_in3_data;
    wire        pe0_in3_credit;
    wire        pe0_out0_valid;
    wire [65:0] pe0_out0_data;
    wire        pe0_out0_credit;
    wire        pe0_out1_valid;
    wire [65:0] pe0_out1_data;
    wire        pe0_out1_credit;
    wire        pe0_out2_valid;
    wire [65:0] pe0_out2_data;
    wire        pe0_out2_credit;
    wire        pe0_out3_valid;
    wire [65:0] pe0_out3_data;
    wire        pe0_out3_credit;
    wire        pe0_out3_up;

    wire        pe1_in0_valid;
    wire [65:0] pe1_in0_data;
    wire        pe1_in0_credit;
    wire        pe1_in1_valid;
    wire [65:0] pe1_in1_data;
    wire        pe1_in1_credit;
    wire        pe1_in2_valid;
    wire [65:0] pe1_in2_data;
    wire        pe1_in2_credit;
    wire        pe1_in3_valid;
    wire [65:0] pe1_in3_data;
    wire        pe1_in3_credit;
    wire        pe1_out0_valid;
    wire [65:0] pe1_out0_data;
    wire        pe1_out0_credit;
    wire        pe1_out1_valid;
    wire [65:0] pe1_out1_data;
    wire        pe1_out1_credit;
    wire        pe1_out2_valid;
    wire [65:0] pe1_out2_data;
    wire        pe1_out2_credit;
    wire        pe1_out3_valid;
    wire [65:0] pe1_out3_data;
    wire        pe1_out3_credit;
    wire        pe1_in2_up;

    wire        pe2_in0_valid;
    wire [65:0] pe2_in0_data;
    wire        pe2_in0_credit;
    wire        pe2_in1_valid;
    wire [65:0] pe2_in1_data;
    wire        pe2_in1_credit;
    wire        pe2_in2_valid;
    wire [65:0] pe2_in2_data;
    wire        pe2_in2_credit;
    wire        pe2_in3_valid;
    wire [65:0] pe2_in3_data;
    wire        pe2_in3_credit;
    wire        pe2_out0_valid;
    wire [65:0] pe2_out0_data;
    wire        pe2_out0_credit;
    wire        pe2_out1_valid;
    wire [65:0] pe2_out1_data;
    wire        pe2_out1_credit;
    wire        pe2_out2_valid;
    wire [65:0] pe2_out2_data;
    wire        pe2_out2_credit;
    wire        pe2_out3_valid;
    wire [65:0] pe2_out3_data;
    wire        pe2_out3_credit;
    wire        pe2_in3_up;

    wire        pe3_in0_valid;
    wire [65:0] pe3_in0_data;
    wire        pe3_in0_credit;
    wire        pe3_in1_valid;
    wire [65:0] pe3_in1_data;
    wire        pe3_in1_credit;
    wire        pe3_in2_valid;
    wire [65:0] pe3_in2_data;
    wire        pe3_in2_credit;
    wire        pe3_in3_valid;
    wire [65:0] pe3_in3_data;
    wire        pe3_in3_credit;
    wire        pe3_out0_valid;
    wire [65:0] pe3_out0_data;
    wire        pe3_out0_credit;
    wire        pe3_out1_valid;
    wire [65:0] pe3_out1_data;
    wire        pe3_out1_credit;
    wire        pe3_out2_valid;
    wire [65:0] pe3_out2_data;
    wire        pe3_out2_credit;
    wire        pe3_out3_valid;
    wire [65:0] pe3_out3_data;
    wire        pe3_out3_credit;
    wire        pe3_out2_up;

    wire        pe4_in0_valid;
    wire [65:0] pe4_in0_data;
    wire        pe4_in0_credit;
    wire        pe4_in1_valid;
    wire [65:0] pe4_in1_data;
    wire        pe4_in1_credit;
    wire        pe4_in2_valid;
    wire [65:0] pe4_in2_data;
    wire        pe4_in2_credit;
    wire        pe4_in3_valid;
    wire [65:0] pe4_in3_data;
    wire        pe4_in3_credit;
    wire        pe4_out0_valid;
    wire [65:0] pe4_out0_data;
    wire        pe4_out0_credit;
    wire        pe4_out1_valid;
    wire [65:0] pe4_out1_data;
    wire        pe4_out1_credit;
    wire        pe4_out2_valid;
    wire [65:0] pe4_out2_data;
    wire        pe4_out2_credit;
    wire        pe4_out3_valid;
    wire [65:0] pe4_out3_data;
    wire        pe4_out3_credit;
    wire        pe4_out3_up;

    wire        pe5_in0_valid;
    wire [65:0] pe5_in0_data;
    wire        pe5_in0_credit;
    wire        pe5_in1_valid;
    wire [65:0] pe5_in1_data;
    wire        pe5_in1_credit;
    wire        pe5_in2_valid;
    wire [65:0] pe5_in2_data;
    wire        pe5_in2_credit;
    wire        pe5_in3_valid;
    wire [65:0] pe5_in3_data;
    wire        pe5_in3_credit;
    wire        pe5_out0_valid;
    wire [65:0] pe5_out0_data;
    wire        pe5_out0_credit;
    wire        pe5_out1_valid;
    wire [65:0] pe5_out1_data;
    wire        pe5_out1_credit;
    wire        pe5_out2_valid;
    wire [65:0] pe5_out2_data;
    wire        pe5_out2_credit;
    wire        pe5_out3_valid;
    wire [65:0] pe5_out3_data;
    wire        pe5_out3_credit;
    wire        pe5_in2_up;

    wire        pe6_in0_valid;
    wire [65:0] pe6_in0_data;
    wire        pe6_in0_credit;
    wire        pe6_in1_valid;
    wire [65:0] pe6_in1_data;
    wire        pe6_in1_credit;
    wire        pe6_in2_valid;
    wire [65:0] pe6_in2_data;
    wire        pe6_in2_credit;
    wire        pe6_in3_valid;
    wire [65:0] pe6_in3_data;
    wire        pe6_in3_credit;
    wire        pe6_out0_valid;
    wire [65:0] pe6_out0_data;
    wire        pe6_out0_credit;
    wire        pe6_out1_valid;
    wire [65:0] pe6_out1_data;
    wire        pe6_out1_credit;
    wire        pe6_out2_valid;
    wire [65:0] pe6_out2_data;
    wire        pe6_out2_credit;
    wire        pe6_out3_valid;
    wire [65:0] pe6_out3_data;
    wire        pe6_out3_credit;
    wire        pe6_in3_up;

    wire        pe7_in0_valid;
    wire [65:0] pe7_in0_data;
    wire        pe7_in0_credit;
    wire        pe7_in1_valid;
    wire [65:0] pe7_in1_data;
    wire        pe7_in1_credit;
    wire        pe7_in2_valid;
    wire [65:0] pe7_in2_data;
    wire        pe7_in2_credit;
    wire        pe7_in3_valid;
    wire [65:0] pe7_in3_data;
    wire        pe7_in3_credit;
    wire        pe7_out0_valid;
    wire [65:0] pe7_out0_data;
    wire        pe7_out0_credit;
    wire        pe7_out1_valid;
    wire [65:0] pe7_out1_data;
    wire        pe7_out1_credit;
    wire        pe7_out2_valid;
    wire [65:0] pe7_out2_data;
    wire        pe7_out2_credit;
    wire        pe7_out3_valid;
    wire [65:0] pe7_out3_data;
    wire        pe7_out3_credit;
    wire        pe7_in1_up;
    wire        pe7_in3_up;
    wire        pe7_out1_up;
    wire        pe7_out2_up;
    wire        pe7_out3_up;

    // resets
    wire tree_rst_n;
    wire pe0_rst_n;
    wire pe1_rst_n;
    wire pe2_rst_n;
    wire pe3_rst_n;
    wire pe4_rst_n;
    wire pe5_rst_n;
    wire pe6_rst_n;
    wire pe7_rst_n;

    // configuration bus, east from the bridge
    wire        cfg_req_west;
    wire [2:0]  cfg_sel_west;
    wire        cfg_write_west;
    wire [10:0] cfg_addr_west;
    wire [31:0] cfg_wdata_west;
    wire        cfg_req_0;
    wire [2:0]  cfg_sel_0;
    wire        cfg_write_0;
    wire [10:0] cfg_addr_0;
    wire [31:0] cfg_wdata_0;
    wire        cfg_req_1;
    wire [2:0]  cfg_sel_1;
    wire        cfg_write_1;
    wire [10:0] cfg_addr_1;
    wire [31:0] cfg_wdata_1;
    wire        cfg_req_2;
    wire [2:0]  cfg_sel_2;
    wire        cfg_write_2;
    wire [10:0] cfg_addr_2;
    wire [31:0] cfg_wdata_2;
    wire        cfg_req_3;
    wire [2:0]  cfg_sel_3;
    wire        cfg_write_3;
    wire [10:0] cfg_addr_3;
    wire [31:0] cfg_wdata_3;
    wire        cfg_req_4;
    wire [2:0]  cfg_sel_4;
    wire        cfg_write_4;
    wire [10:0] cfg_addr_4;
    wire [31:0] cfg_wdata_4;
    wire        cfg_req_5;
    wire [2:0]  cfg_sel_5;
    wire        cfg_write_5;
    wire [10:0] cfg_addr_5;
    wire [31:0] cfg_wdata_5;
    wire        cfg_req_6;
    wire [2:0]  cfg_sel_6;
    wire        cfg_write_6;
    wire [10:0] cfg_addr_6;
    wire [31:0] cfg_wdata_6;
    wire        cfg_req_unused;
    wire [2:0]  cfg_sel_unused;
    wire        cfg_write_7;
    wire [10:0] cfg_addr_7;
    wire [31:0] cfg_wdata_7;
    wire        pe0_cfg_req;
    wire        pe1_cfg_req;
    wire        pe2_cfg_req;
    wire        pe3_cfg_req;
    wire        pe4_cfg_req;
    wire        pe5_cfg_req;
    wire        pe6_cfg_req;
    wire        pe7_cfg_req;

    // answers, west to the bridge
    wire        answer_ack_0;
    wire        answer_error_0;
    wire [31:0] answer_rdata_0;
    wire        halted_0;
    wire        answer_ack_1;
    wire        answer_error_1;
    wire [31:0] answer_rdata_1;
    wire        halted_1;
    wire        answer_ack_2;
    wire        answer_error_2;
    wire [31:0] answer_rdata_2;
    wire        halted_2;
    wire        answer_ack_3;
    wire        answer_error_3;
    wire [31:0] answer_rdata_3;
    wire        halted_3;
    wire        answer_ack_4;
    wire        answer_error_4;
    wire [31:0] answer_rdata_4;
    wire        halted_4;
    wire        answer_ack_5;
    wire        answer_error_5;
    wire [31:0] answer_rdata_5;
    wire        halted_5;
    wire        answer_ack_6;
    wire        answer_error_6;
    wire [31:0] answer_rdata_6;
    wire        halted_6;
    wire        answer_ack_7;
    wire        answer_error_7;
    wire [31:0] answer_rdata_7;
    wire        halted_7;
    wire        pe0_cfg_ack;
    wire        pe0_cfg_error;
    wire [31:0] pe0_cfg_rdata;
    wire        pe0_cfg_halted;
    wire [3:0]  pe0_mbist_fail;
    wire        pe1_cfg_ack;
    wire        pe1_cfg_error;
    wire [31:0] pe1_cfg_rdata;
    wire        pe1_cfg_halted;
    wire [3:0]  pe1_mbist_fail;
    wire        pe2_cfg_ack;
    wire        pe2_cfg_error;
    wire [31:0] pe2_cfg_rdata;
    wire        pe2_cfg_halted;
    wire [3:0]  pe2_mbist_fail;
    wire        pe3_cfg_ack;
    wire        pe3_cfg_error;
    wire [31:0] pe3_cfg_rdata;
    wire        pe3_cfg_halted;
    wire [3:0]  pe3_mbist_fail;
    wire        pe4_cfg_ack;
    wire        pe4_cfg_error;
    wire [31:0] pe4_cfg_rdata;
    wire        pe4_cfg_halted;
    wire [3:0]  pe4_mbist_fail;
    wire        pe5_cfg_ack;
    wire        pe5_cfg_error;
    wire [31:0] pe5_cfg_rdata;
    wire        pe5_cfg_halted;
    wire [3:0]  pe5_mbist_fail;
    wire        pe6_cfg_ack;
    wire        pe6_cfg_error;
    wire [31:0] pe6_cfg_rdata;
    wire        pe6_cfg_halted;
    wire [3:0]  pe6_mbist_fail;
    wire        pe7_cfg_ack;
    wire        pe7_cfg_error;
    wire [31:0] pe7_cfg_rdata;
    wire        pe7_cfg_halted;
    wire [3:0]  pe7_mbist_fail;

    // MBIST bus, east from the controller
    wire        mbist_en_west;
    wire        mbist_write_west;
    wire [7:0]  mbist_addr_west;
    wire        mbist_data_west;
    wire        mbist_check_west;
    wire        mbist_clear_west;
    wire        mbist_en_0;
    wire        mbist_write_0;
    wire [7:0]  mbist_addr_0;
    wire        mbist_data_0;
    wire        mbist_check_0;
    wire        mbist_clear_0;
    wire        mbist_en_1;
    wire        mbist_write_1;
    wire [7:0]  mbist_addr_1;
    wire        mbist_data_1;
    wire        mbist_check_1;
    wire        mbist_clear_1;
    wire        mbist_en_2;
    wire        mbist_write_2;
    wire [7:0]  mbist_addr_2;
    wire        mbist_data_2;
    wire        mbist_check_2;
    wire        mbist_clear_2;
    wire        mbist_en_3;
    wire        mbist_write_3;
    wire [7:0]  mbist_addr_3;
    wire        mbist_data_3;
    wire        mbist_check_3;
    wire        mbist_clear_3;
    wire        mbist_en_4;
    wire        mbist_write_4;
    wire [7:0]  mbist_addr_4;
    wire        mbist_data_4;
    wire        mbist_check_4;
    wire        mbist_clear_4;
    wire        mbist_en_5;
    wire        mbist_write_5;
    wire [7:0]  mbist_addr_5;
    wire        mbist_data_5;
    wire        mbist_check_5;
    wire        mbist_clear_5;
    wire        mbist_en_6;
    wire        mbist_write_6;
    wire [7:0]  mbist_addr_6;
    wire        mbist_data_6;
    wire        mbist_check_6;
    wire        mbist_clear_6;
    wire        mbist_en_7;
    wire        mbist_write_7;
    wire [7:0]  mbist_addr_7;
    wire        mbist_data_7;
    wire        mbist_check_7;
    wire        mbist_clear_7;

    // scan chains
    wire [7:0] pe0_scan_in;
    wire [7:0] pe0_scan_out;
    wire [7:0] pe1_scan_in;
    wire [7:0] pe1_scan_out;
    wire [7:0] pe2_scan_in;
    wire [7:0] pe2_scan_out;
    wire [7:0] pe3_scan_in;
    wire [7:0] pe3_scan_out;
    wire [7:0] pe4_scan_in;
    wire [7:0] pe4_scan_out;
    wire [7:0] pe5_scan_in;
    wire [7:0] pe5_scan_out;
    wire [7:0] pe6_scan_in;
    wire [7:0] pe6_scan_out;
    wire [7:0] pe7_scan_in;
    wire [7:0] pe7_scan_out;

    // west column
    west_column u_west (
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .tree_rst_n(tree_rst_n),
        .mem_rx0_valid(mem_rx0_valid),
        .mem_rx0_ready(mem_rx0_ready),
        .mem_rx0_data(mem_rx0_data),
        .mem_rx1_valid(mem_rx1_valid),
        .mem_rx1_ready(mem_rx1_ready),
        .mem_rx1_data(mem_rx1_data),
        .mem_tx0_valid(mem_tx0_valid),
        .mem_tx0_ready(mem_tx0_ready),
        .mem_tx0_data(mem_tx0_data),
        .mem_tx1_valid(mem_tx1_valid),
        .mem_tx1_ready(mem_tx1_ready),
        .mem_tx1_data(mem_tx1_data),
        .pe_in0_valid(pe0_in0_valid),
        .pe_in0_data(pe0_in0_data),
        .pe_in0_credit(pe0_in0_credit),
        .pe_in2_valid(pe0_in2_valid),
        .pe_in2_data(pe0_in2_data),
        .pe_in2_credit(pe0_in2_credit),
        .pe_out0_valid(pe0_out0_valid),
        .pe_out0_data(pe0_out0_data),
        .pe_out0_credit(pe0_out0_credit),
        .pe_out2_valid(pe0_out2_valid),
        .pe_out2_data(pe0_out2_data),
        .pe_out2_credit(pe0_out2_credit),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_hrdata(ahb_hrdata),
        .cfg_req(cfg_req_west),
        .cfg_sel(cfg_sel_west),
        .cfg_write(cfg_write_west),
        .cfg_addr(cfg_addr_west),
        .cfg_wdata(cfg_wdata_west),
        .answer_ack(answer_ack_0),
        .answer_error(answer_error_0),
        .answer_rdata(answer_rdata_0),
        .all_halted(halted_0),
        .mbist_en(mbist_en_west),
        .mbist_write(mbist_write_west),
        .mbist_addr(mbist_addr_west),
        .mbist_data(mbist_data_west),
        .mbist_check(mbist_check_west),
        .mbist_clear(mbist_clear_west),
        .tck(tck),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .trst_n(trst_n),
        .test_mode(test_mode)
    );

    // north channel above PE0
    north_stage #(
        .INDEX(0)
    ) u_north0 (
        .clk(clk),
        .tree_rst_n(tree_rst_n),
        .local_rst_n(pe0_rst_n),
        .cfg_req_in(cfg_req_west),
        .cfg_sel_in(cfg_sel_west),
        .cfg_write_in(cfg_write_west),
        .cfg_addr_in(cfg_addr_west),
        .cfg_wdata_in(cfg_wdata_west),
        .cfg_req_out(cfg_req_0),
        .cfg_sel_out(cfg_sel_0),
        .cfg_write_out(cfg_write_0),
        .cfg_addr_out(cfg_addr_0),
        .cfg_wdata_out(cfg_wdata_0),
        .answer_ack_in(answer_ack_1),
        .answer_error_in(answer_error_1),
        .answer_rdata_in(answer_rdata_1),
        .halted_in(halted_1),
        .answer_ack_out(answer_ack_0),
        .answer_error_out(answer_error_0),
        .answer_rdata_out(answer_rdata_0),
        .halted_out(halted_0),
        .mbist_en_in(mbist_en_west),
        .mbist_write_in(mbist_write_west),
        .mbist_addr_in(mbist_addr_west),
        .mbist_data_in(mbist_data_west),
        .mbist_check_in(mbist_check_west),
        .mbist_clear_in(mbist_clear_west),
        .mbist_en_out(mbist_en_0),
        .mbist_write_out(mbist_write_0),
        .mbist_addr_out(mbist_addr_0),
        .mbist_data_out(mbist_data_0),
        .mbist_check_out(mbist_check_0),
        .mbist_clear_out(mbist_clear_0),
        .pe_cfg_req(pe0_cfg_req),
        .pe_cfg_ack(pe0_cfg_ack),
        .pe_cfg_error(pe0_cfg_error),
        .pe_cfg_rdata(pe0_cfg_rdata),
        .pe_cfg_halted(pe0_cfg_halted),
        .pe_mbist_fail(pe0_mbist_fail)
    );

    // north channel above PE1
    north_stage #(
        .INDEX(1)
    ) u_north1 (
        .clk(clk),
        .tree_rst_n(tree_rst_n),
        .local_rst_n(pe1_rst_n),
        .cfg_req_in(cfg_req_0),
        .cfg_sel_in(cfg_sel_0),
        .cfg_write_in(cfg_write_0),
        .cfg_addr_in(cfg_addr_0),
        .cfg_wdata_in(cfg_wdata_0),
        .cfg_req_out(cfg_req_1),
        .cfg_sel_out(cfg_sel_1),
        .cfg_write_out(cfg_write_1),
        .cfg_addr_out(cfg_addr_1),
        .cfg_wdata_out(cfg_wdata_1),
        .answer_ack_in(answer_ack_2),
        .answer_error_in(answer_error_2),
        .answer_rdata_in(answer_rdata_2),
        .halted_in(halted_2),
        .answer_ack_out(answer_ack_1),
        .answer_error_out(answer_error_1),
        .answer_rdata_out(answer_rdata_1),
        .halted_out(halted_1),
        .mbist_en_in(mbist_en_0),
        .mbist_write_in(mbist_write_0),
        .mbist_addr_in(mbist_addr_0),
        .mbist_data_in(mbist_data_0),
        .mbist_check_in(mbist_check_0),
        .mbist_clear_in(mbist_clear_0),
        .mbist_en_out(mbist_en_1),
        .mbist_write_out(mbist_write_1),
        .mbist_addr_out(mbist_addr_1),
        .mbist_data_out(mbist_data_1),
        .mbist_check_out(mbist_check_1),
        .mbist_clear_out(mbist_clear_1),
        .pe_cfg_req(pe1_cfg_req),
        .pe_cfg_ack(pe1_cfg_ack),
        .pe_cfg_error(pe1_cfg_error),
        .pe_cfg_rdata(pe1_cfg_rdata),
        .pe_cfg_halted(pe1_cfg_halted),
        .pe_mbist_fail(pe1_mbist_fail)
    );

    // north channel above PE2
    north_stage #(
        .INDEX(2)
    ) u_north2 (
        .clk(clk),
        .tree_rst_n(tree_rst_n),
        .local_rst_n(pe2_rst_n),
        .cfg_req_in(cfg_req_1),
        .cfg_sel_in(cfg_sel_1),
        .cfg_write_in(cfg_write_1),
        .cfg_addr_in(cfg_addr_1),
        .cfg_wdata_in(cfg_wdata_1),
        .cfg_req_out(cfg_req_2),
        .cfg_sel_out(cfg_sel_2),
        .cfg_write_out(cfg_write_2),
        .cfg_addr_out(cfg_addr_2),
        .cfg_wdata_out(cfg_wdata_2),
        .answer_ack_in(answer_ack_3),
        .answer_error_in(answer_error_3),
        .answer_rdata_in(answer_rdata_3),
        .halted_in(halted_3),
        .answer_ack_out(answer_ack_2),
        .answer_error_out(answer_error_2),
        .answer_rdata_out(answer_rdata_2),
        .halted_out(halted_2),
        .mbist_en_in(mbist_en_1),
        .mbist_write_in(mbist_write_1),
        .mbist_addr_in(mbist_addr_1),
        .mbist_data_in(mbist_data_1),
        .mbist_check_in(mbist_check_1),
        .mbist_clear_in(mbist_clear_1),
        .mbist_en_out(mbist_en_2),
        .mbist_write_out(mbist_write_2),
        .mbist_addr_out(mbist_addr_2),
        .mbist_data_out(mbist_data_2),
        .mbist_check_out(mbist_check_2),
        .mbist_clear_out(mbist_clear_2),
        .pe_cfg_req(pe2_cfg_req),
        .pe_cfg_ack(pe2_cfg_ack),
        .pe_cfg_error(pe2_cfg_error),
        .pe_cfg_rdata(pe2_cfg_rdata),
        .pe_cfg_halted(pe2_cfg_halted),
        .pe_mbist_fail(pe2_mbist_fail)
    );

    // north channel above PE3
    north_stage #(
        .INDEX(3)
    ) u_north3 (
        .clk(clk),
        .tree_rst_n(tree_rst_n),
        .local_rst_n(pe3_rst_n),
        .cfg_req_in(cfg_req_2),
        .cfg_sel_in(cfg_sel_2),
        .cfg_write_in(cfg_write_2),
        .cfg_addr_in(cfg_addr_2),
        .cfg_wdata_in(cfg_wdata_2),
        .cfg_req_out(cfg_req_3),
        .cfg_sel_out(cfg_sel_3),
        .cfg_write_out(cfg_write_3),
        .cfg_addr_out(cfg_addr_3),
        .cfg_wdata_out(cfg_wdata_3),
        .answer_ack_in(answer_ack_4),
        .answer_error_in(answer_error_4),
        .answer_rdata_in(answer_rdata_4),
        .halted_in(halted_4),
        .answer_ack_out(answer_ack_3),
        .answer_error_out(answer_error_3),
        .answer_rdata_out(answer_rdata_3),
        .halted_out(halted_3),
        .mbist_en_in(mbist_en_2),
        .mbist_write_in(mbist_write_2),
        .mbist_addr_in(mbist_addr_2),
        .mbist_data_in(mbist_data_2),
        .mbist_check_in(mbist_check_2),
        .mbist_clear_in(mbist_clear_2),
        .mbist_en_out(mbist_en_3),
        .mbist_write_out(mbist_write_3),
        .mbist_addr_out(mbist_addr_3),
        .mbist_data_out(mbist_data_3),
        .mbist_check_out(mbist_check_3),
        .mbist_clear_out(mbist_clear_3),
        .pe_cfg_req(pe3_cfg_req),
        .pe_cfg_ack(pe3_cfg_ack),
        .pe_cfg_error(pe3_cfg_error),
        .pe_cfg_rdata(pe3_cfg_rdata),
        .pe_cfg_halted(pe3_cfg_halted),
        .pe_mbist_fail(pe3_mbist_fail)
    );

    // north channel above PE4
    north_stage #(
        .INDEX(4)
    ) u_north4 (
        .clk(clk),
        .tree_rst_n(tree_rst_n),
        .local_rst_n(pe4_rst_n),
        .cfg_req_in(cfg_req_3),
        .cfg_sel_in(cfg_sel_3),
        .cfg_write_in(cfg_write_3),
        .cfg_addr_in(cfg_addr_3),
        .cfg_wdata_in(cfg_wdata_3),
        .cfg_req_out(cfg_req_4),
        .cfg_sel_out(cfg_sel_4),
        .cfg_write_out(cfg_write_4),
        .cfg_addr_out(cfg_addr_4),
        .cfg_wdata_out(cfg_wdata_4),
        .answer_ack_in(answer_ack_5),
        .answer_error_in(answer_error_5),
        .answer_rdata_in(answer_rdata_5),
        .halted_in(halted_5),
        .answer_ack_out(answer_ack_4),
        .answer_error_out(answer_error_4),
        .answer_rdata_out(answer_rdata_4),
        .halted_out(halted_4),
        .mbist_en_in(mbist_en_3),
        .mbist_write_in(mbist_write_3),
        .mbist_addr_in(mbist_addr_3),
        .mbist_data_in(mbist_data_3),
        .mbist_check_in(mbist_check_3),
        .mbist_clear_in(mbist_clear_3),
        .mbist_en_out(mbist_en_4),
        .mbist_write_out(mbist_write_4),
        .mbist_addr_out(mbist_addr_4),
        .mbist_data_out(mbist_data_4),
        .mbist_check_out(mbist_check_4),
        .mbist_clear_out(mbist_clear_4),
        .pe_cfg_req(pe4_cfg_req),
        .pe_cfg_ack(pe4_cfg_ack),
        .pe_cfg_error(pe4_cfg_error),
        .pe_cfg_rdata(pe4_cfg_rdata),
        .pe_cfg_halted(pe4_cfg_halted),
        .pe_mbist_fail(pe4_mbist_fail)
    );

    // north channel above PE5
    north_stage #(
        .INDEX(5)
    ) u_north5 (
        .clk(clk),
        .tree_rst_n(tree_rst_n),
        .local_rst_n(pe5_rst_n),
        .cfg_req_in(cfg_req_4),
        .cfg_sel_in(cfg_sel_4),
        .cfg_write_in(cfg_write_4),
        .cfg_addr_in(cfg_addr_4),
        .cfg_wdata_in(cfg_wdata_4),
        .cfg_req_out(cfg_req_5),
        .cfg_sel_out(cfg_sel_5),
        .cfg_write_out(cfg_write_5),
        .cfg_addr_out(cfg_addr_5),
        .cfg_wdata_out(cfg_wdata_5),
        .answer_ack_in(answer_ack_6),
        .answer_error_in(answer_error_6),
        .answer_rdata_in(answer_rdata_6),
        .halted_in(halted_6),
        .answer_ack_out(answer_ack_5),
        .answer_error_out(answer_error_5),
        .answer_rdata_out(answer_rdata_5),
        .halted_out(halted_5),
        .mbist_en_in(mbist_en_4),
        .mbist_write_in(mbist_write_4),
        .mbist_addr_in(mbist_addr_4),
        .mbist_data_in(mbist_data_4),
        .mbist_check_in(mbist_check_4),
        .mbist_clear_in(mbist_clear_4),
        .mbist_en_out(mbist_en_5),
        .mbist_write_out(mbist_write_5),
        .mbist_addr_out(mbist_addr_5),
        .mbist_data_out(mbist_data_5),
        .mbist_check_out(mbist_check_5),
        .mbist_clear_out(mbist_clear_5),
        .pe_cfg_req(pe5_cfg_req),
        .pe_cfg_ack(pe5_cfg_ack),
        .pe_cfg_error(pe5_cfg_error),
        .pe_cfg_rdata(pe5_cfg_rdata),
        .pe_cfg_halted(pe5_cfg_halted),
        .pe_mbist_fail(pe5_mbist_fail)
    );

    // north channel above PE6
    north_stage #(
        .INDEX(6)
    ) u_north6 (
        .clk(clk),
        .tree_rst_n(tree_rst_n),
        .local_rst_n(pe6_rst_n),
        .cfg_req_in(cfg_req_5),
        .cfg_sel_in(cfg_sel_5),
        .cfg_write_in(cfg_write_5),
        .cfg_addr_in(cfg_addr_5),
        .cfg_wdata_in(cfg_wdata_5),
        .cfg_req_out(cfg_req_6),
        .cfg_sel_out(cfg_sel_6),
        .cfg_write_out(cfg_write_6),
        .cfg_addr_out(cfg_addr_6),
        .cfg_wdata_out(cfg_wdata_6),
        .answer_ack_in(answer_ack_7),
        .answer_error_in(answer_error_7),
        .answer_rdata_in(answer_rdata_7),
        .halted_in(halted_7),
        .answer_ack_out(answer_ack_6),
        .answer_error_out(answer_error_6),
        .answer_rdata_out(answer_rdata_6),
        .halted_out(halted_6),
        .mbist_en_in(mbist_en_5),
        .mbist_write_in(mbist_write_5),
        .mbist_addr_in(mbist_addr_5),
        .mbist_data_in(mbist_data_5),
        .mbist_check_in(mbist_check_5),
        .mbist_clear_in(mbist_clear_5),
        .mbist_en_out(mbist_en_6),
        .mbist_write_out(mbist_write_6),
        .mbist_addr_out(mbist_addr_6),
        .mbist_data_out(mbist_data_6),
        .mbist_check_out(mbist_check_6),
        .mbist_clear_out(mbist_clear_6),
        .pe_cfg_req(pe6_cfg_req),
        .pe_cfg_ack(pe6_cfg_ack),
        .pe_cfg_error(pe6_cfg_error),
        .pe_cfg_rdata(pe6_cfg_rdata),
        .pe_cfg_halted(pe6_cfg_halted),
        .pe_mbist_fail(pe6_mbist_fail)
    );

    // north channel above PE7
    north_stage #(
        .INDEX(7)
    ) u_north7 (
        .clk(clk),
        .tree_rst_n(tree_rst_n),
        .local_rst_n(pe7_rst_n),
        .cfg_req_in(cfg_req_6),
        .cfg_sel_in(cfg_sel_6),
        .cfg_write_in(cfg_write_6),
        .cfg_addr_in(cfg_addr_6),
        .cfg_wdata_in(cfg_wdata_6),
        .cfg_req_out(cfg_req_unused),
        .cfg_sel_out(cfg_sel_unused),
        .cfg_write_out(cfg_write_7),
        .cfg_addr_out(cfg_addr_7),
        .cfg_wdata_out(cfg_wdata_7),
        .answer_ack_in(1'b0),
        .answer_error_in(1'b0),
        .answer_rdata_in(32'd0),
        .halted_in(1'b1),
        .answer_ack_out(answer_ack_7),
        .answer_error_out(answer_error_7),
        .answer_rdata_out(answer_rdata_7),
        .halted_out(halted_7),
        .mbist_en_in(mbist_en_6),
        .mbist_write_in(mbist_write_6),
        .mbist_addr_in(mbist_addr_6),
        .mbist_data_in(mbist_data_6),
        .mbist_check_in(mbist_check_6),
        .mbist_clear_in(mbist_clear_6),
        .mbist_en_out(mbist_en_7),
        .mbist_write_out(mbist_write_7),
        .mbist_addr_out(mbist_addr_7),
        .mbist_data_out(mbist_data_7),
        .mbist_check_out(mbist_check_7),
        .mbist_clear_out(mbist_clear_7),
        .pe_cfg_req(pe7_cfg_req),
        .pe_cfg_ack(pe7_cfg_ack),
        .pe_cfg_error(pe7_cfg_error),
        .pe_cfg_rdata(pe7_cfg_rdata),
        .pe_cfg_halted(pe7_cfg_halted),
        .pe_mbist_fail(pe7_mbist_fail)
    );

    // PE0
    pe u_pe0 (
        .clk(clk),
        .rst_n(pe0_rst_n),
        .in0_valid(pe0_in0_valid),
        .in0_data(pe0_in0_data),
        .in0_credit(pe0_in0_credit),
        .in0_up(1'b1),
        .in1_valid(pe0_in1_valid),
        .in1_data(pe0_in1_data),
        .in1_credit(pe0_in1_credit),
        .in1_up(1'b1),
        .in2_valid(pe0_in2_valid),
        .in2_data(pe0_in2_data),
        .in2_credit(pe0_in2_credit),
        .in2_up(1'b1),
        .in3_valid(pe0_in3_valid),
        .in3_data(pe0_in3_data),
        .in3_credit(pe0_in3_credit),
        .in3_up(1'b1),
        .out0_valid(pe0_out0_valid),
        .out0_data(pe0_out0_data),
        .out0_credit(pe0_out0_credit),
        .out0_up(1'b1),
        .out1_valid(pe0_out1_valid),
        .out1_data(pe0_out1_data),
        .out1_credit(pe0_out1_credit),
        .out1_up(1'b1),
        .out2_valid(pe0_out2_valid),
        .out2_data(pe0_out2_data),
        .out2_credit(pe0_out2_credit),
        .out2_up(1'b1),
        .out3_valid(pe0_out3_valid),
        .out3_data(pe0_out3_data),
        .out3_credit(pe0_out3_credit),
        .out3_up(pe0_out3_up),
        .cfg_req(pe0_cfg_req),
        .cfg_write(cfg_write_0),
        .cfg_addr(cfg_addr_0),
        .cfg_wdata(cfg_wdata_0),
        .cfg_ack(pe0_cfg_ack),
        .cfg_error(pe0_cfg_error),
        .cfg_rdata(pe0_cfg_rdata),
        .cfg_halted(pe0_cfg_halted),
        .mbist_en(mbist_en_0),
        .mbist_write(mbist_write_0),
        .mbist_addr(mbist_addr_0),
        .mbist_data(mbist_data_0),
        .mbist_check(mbist_check_0),
        .mbist_clear(mbist_clear_0),
        .mbist_fail(pe0_mbist_fail),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(pe0_scan_in),
        .scan_out(pe0_scan_out)
    );

    // PE1
    pe u_pe1 (
        .clk(clk),
        .rst_n(pe1_rst_n),
        .in0_valid(pe1_in0_valid),
        .in0_data(pe1_in0_data),
        .in0_credit(pe1_in0_credit),
        .in0_up(1'b1),
        .in1_valid(pe1_in1_valid),
        .in1_data(pe1_in1_data),
        .in1_credit(pe1_in1_credit),
        .in1_up(1'b1),
        .in2_valid(pe1_in2_valid),
        .in2_data(pe1_in2_data),
        .in2_credit(pe1_in2_credit),
        .in2_up(pe1_in2_up),
        .in3_valid(pe1_in3_valid),
        .in3_data(pe1_in3_data),
        .in3_credit(pe1_in3_credit),
        .in3_up(1'b1),
        .out0_valid(pe1_out0_valid),
        .out0_data(pe1_out0_data),
        .out0_credit(pe1_out0_credit),
        .out0_up(1'b1),
        .out1_valid(pe1_out1_valid),
        .out1_data(pe1_out1_data),
        .out1_credit(pe1_out1_credit),
        .out1_up(1'b1),
        .out2_valid(pe1_out2_valid),
        .out2_data(pe1_out2_data),
        .out2_credit(pe1_out2_credit),
        .out2_up(1'b1),
        .out3_valid(pe1_out3_valid),
        .out3_data(pe1_out3_data),
        .out3_credit(pe1_out3_credit),
        .out3_up(1'b1),
        .cfg_req(pe1_cfg_req),
        .cfg_write(cfg_write_1),
        .cfg_addr(cfg_addr_1),
        .cfg_wdata(cfg_wdata_1),
        .cfg_ack(pe1_cfg_ack),
        .cfg_error(pe1_cfg_error),
        .cfg_rdata(pe1_cfg_rdata),
        .cfg_halted(pe1_cfg_halted),
        .mbist_en(mbist_en_1),
        .mbist_write(mbist_write_1),
        .mbist_addr(mbist_addr_1),
        .mbist_data(mbist_data_1),
        .mbist_check(mbist_check_1),
        .mbist_clear(mbist_clear_1),
        .mbist_fail(pe1_mbist_fail),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(pe1_scan_in),
        .scan_out(pe1_scan_out)
    );

    // PE2
    pe u_pe2 (
        .clk(clk),
        .rst_n(pe2_rst_n),
        .in0_valid(pe2_in0_valid),
        .in0_data(pe2_in0_data),
        .in0_credit(pe2_in0_credit),
        .in0_up(1'b1),
        .in1_valid(pe2_in1_valid),
        .in1_data(pe2_in1_data),
        .in1_credit(pe2_in1_credit),
        .in1_up(1'b1),
        .in2_valid(pe2_in2_valid),
        .in2_data(pe2_in2_data),
        .in2_credit(pe2_in2_credit),
        .in2_up(1'b1),
        .in3_valid(pe2_in3_valid),
        .in3_data(pe2_in3_data),
        .in3_credit(pe2_in3_credit),
        .in3_up(pe2_in3_up),
        .out0_valid(pe2_out0_valid),
        .out0_data(pe2_out0_data),
        .out0_credit(pe2_out0_credit),
        .out0_up(1'b1),
        .out1_valid(pe2_out1_valid),
        .out1_data(pe2_out1_data),
        .out1_credit(pe2_out1_credit),
        .out1_up(1'b1),
        .out2_valid(pe2_out2_valid),
        .out2_data(pe2_out2_data),
        .out2_credit(pe2_out2_credit),
        .out2_up(1'b1),
        .out3_valid(pe2_out3_valid),
        .out3_data(pe2_out3_data),
        .out3_credit(pe2_out3_credit),
        .out3_up(1'b1),
        .cfg_req(pe2_cfg_req),
        .cfg_write(cfg_write_2),
        .cfg_addr(cfg_addr_2),
        .cfg_wdata(cfg_wdata_2),
        .cfg_ack(pe2_cfg_ack),
        .cfg_error(pe2_cfg_error),
        .cfg_rdata(pe2_cfg_rdata),
        .cfg_halted(pe2_cfg_halted),
        .mbist_en(mbist_en_2),
        .mbist_write(mbist_write_2),
        .mbist_addr(mbist_addr_2),
        .mbist_data(mbist_data_2),
        .mbist_check(mbist_check_2),
        .mbist_clear(mbist_clear_2),
        .mbist_fail(pe2_mbist_fail),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(pe2_scan_in),
        .scan_out(pe2_scan_out)
    );

    // PE3
    pe u_pe3 (
        .clk(clk),
        .rst_n(pe3_rst_n),
        .in0_valid(pe3_in0_valid),
        .in0_data(pe3_in0_data),
        .in0_credit(pe3_in0_credit),
        .in0_up(1'b1),
        .in1_valid(pe3_in1_valid),
        .in1_data(pe3_in1_data),
        .in1_credit(pe3_in1_credit),
        .in1_up(1'b1),
        .in2_valid(pe3_in2_valid),
        .in2_data(pe3_in2_data),
        .in2_credit(pe3_in2_credit),
        .in2_up(1'b1),
        .in3_valid(pe3_in3_valid),
        .in3_data(pe3_in3_data),
        .in3_credit(pe3_in3_credit),
        .in3_up(1'b1),
        .out0_valid(pe3_out0_valid),
        .out0_data(pe3_out0_data),
        .out0_credit(pe3_out0_credit),
        .out0_up(1'b1),
        .out1_valid(pe3_out1_valid),
        .out1_data(pe3_out1_data),
        .out1_credit(pe3_out1_credit),
        .out1_up(1'b1),
        .out2_valid(pe3_out2_valid),
        .out2_data(pe3_out2_data),
        .out2_credit(pe3_out2_credit),
        .out2_up(pe3_out2_up),
        .out3_valid(pe3_out3_valid),
        .out3_data(pe3_out3_data),
        .out3_credit(pe3_out3_credit),
        .out3_up(1'b1),
        .cfg_req(pe3_cfg_req),
        .cfg_write(cfg_write_3),
        .cfg_addr(cfg_addr_3),
        .cfg_wdata(cfg_wdata_3),
        .cfg_ack(pe3_cfg_ack),
        .cfg_error(pe3_cfg_error),
        .cfg_rdata(pe3_cfg_rdata),
        .cfg_halted(pe3_cfg_halted),
        .mbist_en(mbist_en_3),
        .mbist_write(mbist_write_3),
        .mbist_addr(mbist_addr_3),
        .mbist_data(mbist_data_3),
        .mbist_check(mbist_check_3),
        .mbist_clear(mbist_clear_3),
        .mbist_fail(pe3_mbist_fail),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(pe3_scan_in),
        .scan_out(pe3_scan_out)
    );

    // PE4
    pe u_pe4 (
        .clk(clk),
        .rst_n(pe4_rst_n),
        .in0_valid(pe4_in0_valid),
        .in0_data(pe4_in0_data),
        .in0_credit(pe4_in0_credit),
        .in0_up(1'b1),
        .in1_valid(pe4_in1_valid),
        .in1_data(pe4_in1_data),
        .in1_credit(pe4_in1_credit),
        .in1_up(1'b1),
        .in2_valid(pe4_in2_valid),
        .in2_data(pe4_in2_data),
        .in2_credit(pe4_in2_credit),
        .in2_up(1'b1),
        .in3_valid(pe4_in3_valid),
        .in3_data(pe4_in3_data),
        .in3_credit(pe4_in3_credit),
        .in3_up(1'b1),
        .out0_valid(pe4_out0_valid),
        .out0_data(pe4_out0_data),
        .out0_credit(pe4_out0_credit),
        .out0_up(1'b1),
        .out1_valid(pe4_out1_valid),
        .out1_data(pe4_out1_data),
        .out1_credit(pe4_out1_credit),
        .out1_up(1'b1),
        .out2_valid(pe4_out2_valid),
        .out2_data(pe4_out2_data),
        .out2_credit(pe4_out2_credit),
        .out2_up(1'b1),
        .out3_valid(pe4_out3_valid),
        .out3_data(pe4_out3_data),
        .out3_credit(pe4_out3_credit),
        .out3_up(pe4_out3_up),
        .cfg_req(pe4_cfg_req),
        .cfg_write(cfg_write_4),
        .cfg_addr(cfg_addr_4),
        .cfg_wdata(cfg_wdata_4),
        .cfg_ack(pe4_cfg_ack),
        .cfg_error(pe4_cfg_error),
        .cfg_rdata(pe4_cfg_rdata),
        .cfg_halted(pe4_cfg_halted),
        .mbist_en(mbist_en_4),
        .mbist_write(mbist_write_4),
        .mbist_addr(mbist_addr_4),
        .mbist_data(mbist_data_4),
        .mbist_check(mbist_check_4),
        .mbist_clear(mbist_clear_4),
        .mbist_fail(pe4_mbist_fail),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(pe4_scan_in),
        .scan_out(pe4_scan_out)
    );

    // PE5
    pe u_pe5 (
        .clk(clk),
        .rst_n(pe5_rst_n),
        .in0_valid(pe5_in0_valid),
        .in0_data(pe5_in0_data),
        .in0_credit(pe5_in0_credit),
        .in0_up(1'b1),
        .in1_valid(pe5_in1_valid),
        .in1_data(pe5_in1_data),
        .in1_credit(pe5_in1_credit),
        .in1_up(1'b1),
        .in2_valid(pe5_in2_valid),
        .in2_data(pe5_in2_data),
        .in2_credit(pe5_in2_credit),
        .in2_up(pe5_in2_up),
        .in3_valid(pe5_in3_valid),
        .in3_data(pe5_in3_data),
        .in3_credit(pe5_in3_credit),
        .in3_up(1'b1),
        .out0_valid(pe5_out0_valid),
        .out0_data(pe5_out0_data),
        .out0_credit(pe5_out0_credit),
        .out0_up(1'b1),
        .out1_valid(pe5_out1_valid),
        .out1_data(pe5_out1_data),
        .out1_credit(pe5_out1_credit),
        .out1_up(1'b1),
        .out2_valid(pe5_out2_valid),
        .out2_data(pe5_out2_data),
        .out2_credit(pe5_out2_credit),
        .out2_up(1'b1),
        .out3_valid(pe5_out3_valid),
        .out3_data(pe5_out3_data),
        .out3_credit(pe5_out3_credit),
        .out3_up(1'b1),
        .cfg_req(pe5_cfg_req),
        .cfg_write(cfg_write_5),
        .cfg_addr(cfg_addr_5),
        .cfg_wdata(cfg_wdata_5),
        .cfg_ack(pe5_cfg_ack),
        .cfg_error(pe5_cfg_error),
        .cfg_rdata(pe5_cfg_rdata),
        .cfg_halted(pe5_cfg_halted),
        .mbist_en(mbist_en_5),
        .mbist_write(mbist_write_5),
        .mbist_addr(mbist_addr_5),
        .mbist_data(mbist_data_5),
        .mbist_check(mbist_check_5),
        .mbist_clear(mbist_clear_5),
        .mbist_fail(pe5_mbist_fail),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(pe5_scan_in),
        .scan_out(pe5_scan_out)
    );

    // PE6
    pe u_pe6 (
        .clk(clk),
        .rst_n(pe6_rst_n),
        .in0_valid(pe6_in0_valid),
        .in0_data(pe6_in0_data),
        .in0_credit(pe6_in0_credit),
        .in0_up(1'b1),
        .in1_valid(pe6_in1_valid),
        .in1_data(pe6_in1_data),
        .in1_credit(pe6_in1_credit),
        .in1_up(1'b1),
        .in2_valid(pe6_in2_valid),
        .in2_data(pe6_in2_data),
        .in2_credit(pe6_in2_credit),
        .in2_up(1'b1),
        .in3_valid(pe6_in3_valid),
        .in3_data(pe6_in3_data),
        .in3_credit(pe6_in3_credit),
        .in3_up(pe6_in3_up),
        .out0_valid(pe6_out0_valid),
        .out0_data(pe6_out0_data),
        .out0_credit(pe6_out0_credit),
        .out0_up(1'b1),
        .out1_valid(pe6_out1_valid),
        .out1_data(pe6_out1_data),
        .out1_credit(pe6_out1_credit),
        .out1_up(1'b1),
        .out2_valid(pe6_out2_valid),
        .out2_data(pe6_out2_data),
        .out2_credit(pe6_out2_credit),
        .out2_up(1'b1),
        .out3_valid(pe6_out3_valid),
        .out3_data(pe6_out3_data),
        .out3_credit(pe6_out3_credit),
        .out3_up(1'b1),
        .cfg_req(pe6_cfg_req),
        .cfg_write(cfg_write_6),
        .cfg_addr(cfg_addr_6),
        .cfg_wdata(cfg_wdata_6),
        .cfg_ack(pe6_cfg_ack),
        .cfg_error(pe6_cfg_error),
        .cfg_rdata(pe6_cfg_rdata),
        .cfg_halted(pe6_cfg_halted),
        .mbist_en(mbist_en_6),
        .mbist_write(mbist_write_6),
        .mbist_addr(mbist_addr_6),
        .mbist_data(mbist_data_6),
        .mbist_check(mbist_check_6),
        .mbist_clear(mbist_clear_6),
        .mbist_fail(pe6_mbist_fail),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(pe6_scan_in),
        .scan_out(pe6_scan_out)
    );

    // PE7
    pe u_pe7 (
        .clk(clk),
        .rst_n(pe7_rst_n),
        .in0_valid(pe7_in0_valid),
        .in0_data(pe7_in0_data),
        .in0_credit(pe7_in0_credit),
        .in0_up(1'b1),
        .in1_valid(pe7_in1_valid),
        .in1_data(pe7_in1_data),
        .in1_credit(pe7_in1_credit),
        .in1_up(pe7_in1_up),
        .in2_valid(pe7_in2_valid),
        .in2_data(pe7_in2_data),
        .in2_credit(pe7_in2_credit),
        .in2_up(1'b1),
        .in3_valid(pe7_in3_valid),
        .in3_data(pe7_in3_data),
        .in3_credit(pe7_in3_credit),
        .in3_up(pe7_in3_up),
        .out0_valid(pe7_out0_valid),
        .out0_data(pe7_out0_data),
        .out0_credit(pe7_out0_credit),
        .out0_up(1'b1),
        .out1_valid(pe7_out1_valid),
        .out1_data(pe7_out1_data),
        .out1_credit(pe7_out1_credit),
        .out1_up(pe7_out1_up),
        .out2_valid(pe7_out2_valid),
        .out2_data(pe7_out2_data),
        .out2_credit(pe7_out2_credit),
        .out2_up(pe7_out2_up),
        .out3_valid(pe7_out3_valid),
        .out3_data(pe7_out3_data),
        .out3_credit(pe7_out3_credit),
        .out3_up(pe7_out3_up),
        .cfg_req(pe7_cfg_req),
        .cfg_write(cfg_write_7),
        .cfg_addr(cfg_addr_7),
        .cfg_wdata(cfg_wdata_7),
        .cfg_ack(pe7_cfg_ack),
        .cfg_error(pe7_cfg_error),
        .cfg_rdata(pe7_cfg_rdata),
        .cfg_halted(pe7_cfg_halted),
        .mbist_en(mbist_en_7),
        .mbist_write(mbist_write_7),
        .mbist_addr(mbist_addr_7),
        .mbist_data(mbist_data_7),
        .mbist_check(mbist_check_7),
        .mbist_clear(mbist_clear_7),
        .mbist_fail(pe7_mbist_fail),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(pe7_scan_in),
        .scan_out(pe7_scan_out)
    );

    // gap between PE0 and PE1
    gap_south_c u_gap0 (
        .clk(clk),
        .rst_n(pe0_rst_n),
        .west_out1_valid(pe0_out1_valid),
        .west_out1_data(pe0_out1_data),
        .west_out1_credit(pe0_out1_credit),
        .east_in0_valid(pe1_in0_valid),
        .east_in0_data(pe1_in0_data),
        .east_in0_credit(pe1_in0_credit),
        .east_out0_valid(pe1_out0_valid),
        .east_out0_data(pe1_out0_data),
        .east_out0_credit(pe1_out0_credit),
        .west_in1_valid(pe0_in1_valid),
        .west_in1_data(pe0_in1_data),
        .west_in1_credit(pe0_in1_credit),
        .west_out3_valid(pe0_out3_valid),
        .west_out3_data(pe0_out3_data),
        .west_out3_credit(pe0_out3_credit),
        .west_out3_up(pe0_out3_up),
        .south_tx_valid(south_tx0_valid),
        .south_tx_data(south_tx0_data),
        .south_tx_credit(south_tx0_credit),
        .south_tx_up(south_tx0_up),
        .south_tx_sender_up(south_tx0_sender_up),
        .east_in2_valid(pe1_in2_valid),
        .east_in2_data(pe1_in2_data),
        .east_in2_credit(pe1_in2_credit),
        .east_in2_up(pe1_in2_up),
        .south_rx_valid(south_rx0_valid),
        .south_rx_data(south_rx0_data),
        .south_rx_credit(south_rx0_credit),
        .south_rx_up(south_rx0_up),
        .south_rx_sender_up(south_rx0_sender_up),
        .east_out2_valid(pe1_out2_valid),
        .east_out2_data(pe1_out2_data),
        .east_out2_credit(pe1_out2_credit),
        .west_in3_valid(pe0_in3_valid),
        .west_in3_data(pe0_in3_data),
        .west_in3_credit(pe0_in3_credit)
    );

    // gap between PE1 and PE2
    gap_inner u_gap1 (
        .clk(clk),
        .rst_n(pe1_rst_n),
        .west_out1_valid(pe1_out1_valid),
        .west_out1_data(pe1_out1_data),
        .west_out1_credit(pe1_out1_credit),
        .east_in0_valid(pe2_in0_valid),
        .east_in0_data(pe2_in0_data),
        .east_in0_credit(pe2_in0_credit),
        .east_out0_valid(pe2_out0_valid),
        .east_out0_data(pe2_out0_data),
        .east_out0_credit(pe2_out0_credit),
        .west_in1_valid(pe1_in1_valid),
        .west_in1_data(pe1_in1_data),
        .west_in1_credit(pe1_in1_credit),
        .west_out3_valid(pe1_out3_valid),
        .west_out3_data(pe1_out3_data),
        .west_out3_credit(pe1_out3_credit),
        .east_in2_valid(pe2_in2_valid),
        .east_in2_data(pe2_in2_data),
        .east_in2_credit(pe2_in2_credit),
        .east_out2_valid(pe2_out2_valid),
        .east_out2_data(pe2_out2_data),
        .east_out2_credit(pe2_out2_credit),
        .west_in3_valid(pe1_in3_valid),
        .west_in3_data(pe1_in3_data),
        .west_in3_credit(pe1_in3_credit)
    );

    // gap between PE2 and PE3
    gap_south_d u_gap2 (
        .clk(clk),
        .rst_n(pe2_rst_n),
        .west_out1_valid(pe2_out1_valid),
        .west_out1_data(pe2_out1_data),
        .west_out1_credit(pe2_out1_credit),
        .east_in0_valid(pe3_in0_valid),
        .east_in0_data(pe3_in0_data),
        .east_in0_credit(pe3_in0_credit),
        .east_out0_valid(pe3_out0_valid),
        .east_out0_data(pe3_out0_data),
        .east_out0_credit(pe3_out0_credit),
        .west_in1_valid(pe2_in1_valid),
        .west_in1_data(pe2_in1_data),
        .west_in1_credit(pe2_in1_credit),
        .west_out3_valid(pe2_out3_valid),
        .west_out3_data(pe2_out3_data),
        .west_out3_credit(pe2_out3_credit),
        .east_in2_valid(pe3_in2_valid),
        .east_in2_data(pe3_in2_data),
        .east_in2_credit(pe3_in2_credit),
        .east_out2_valid(pe3_out2_valid),
        .east_out2_data(pe3_out2_data),
        .east_out2_credit(pe3_out2_credit),
        .east_out2_up(pe3_out2_up),
        .south_tx_valid(south_tx1_valid),
        .south_tx_data(south_tx1_data),
        .south_tx_credit(south_tx1_credit),
        .south_tx_up(south_tx1_up),
        .south_tx_sender_up(south_tx1_sender_up),
        .west_in3_valid(pe2_in3_valid),
        .west_in3_data(pe2_in3_data),
        .west_in3_credit(pe2_in3_credit),
        .west_in3_up(pe2_in3_up),
        .south_rx_valid(south_rx1_valid),
        .south_rx_data(south_rx1_data),
        .south_rx_credit(south_rx1_credit),
        .south_rx_up(south_rx1_up),
        .south_rx_sender_up(south_rx1_sender_up)
    );

    // gap between PE3 and PE4
    gap_inner u_gap3 (
        .clk(clk),
        .rst_n(pe3_rst_n),
        .west_out1_valid(pe3_out1_valid),
        .west_out1_data(pe3_out1_data),
        .west_out1_credit(pe3_out1_credit),
        .east_in0_valid(pe4_in0_valid),
        .east_in0_data(pe4_in0_data),
        .east_in0_credit(pe4_in0_credit),
        .east_out0_valid(pe4_out0_valid),
        .east_out0_data(pe4_out0_data),
        .east_out0_credit(pe4_out0_credit),
        .west_in1_valid(pe3_in1_valid),
        .west_in1_data(pe3_in1_data),
        .west_in1_credit(pe3_in1_credit),
        .west_out3_valid(pe3_out3_valid),
        .west_out3_data(pe3_out3_data),
        .west_out3_credit(pe3_out3_credit),
        .east_in2_valid(pe4_in2_valid),
        .east_in2_data(pe4_in2_data),
        .east_in2_credit(pe4_in2_credit),
        .east_out2_valid(pe4_out2_valid),
        .east_out2_data(pe4_out2_data),
        .east_out2_credit(pe4_out2_credit),
        .west_in3_valid(pe3_in3_valid),
        .west_in3_data(pe3_in3_data),
        .west_in3_credit(pe3_in3_credit)
    );

    // gap between PE4 and PE5
    gap_south_c u_gap4 (
        .clk(clk),
        .rst_n(pe4_rst_n),
        .west_out1_valid(pe4_out1_valid),
        .west_out1_data(pe4_out1_data),
        .west_out1_credit(pe4_out1_credit),
        .east_in0_valid(pe5_in0_valid),
        .east_in0_data(pe5_in0_data),
        .east_in0_credit(pe5_in0_credit),
        .east_out0_valid(pe5_out0_valid),
        .east_out0_data(pe5_out0_data),
        .east_out0_credit(pe5_out0_credit),
        .west_in1_valid(pe4_in1_valid),
        .west_in1_data(pe4_in1_data),
        .west_in1_credit(pe4_in1_credit),
        .west_out3_valid(pe4_out3_valid),
        .west_out3_data(pe4_out3_data),
        .west_out3_credit(pe4_out3_credit),
        .west_out3_up(pe4_out3_up),
        .south_tx_valid(south_tx2_valid),
        .south_tx_data(south_tx2_data),
        .south_tx_credit(south_tx2_credit),
        .south_tx_up(south_tx2_up),
        .south_tx_sender_up(south_tx2_sender_up),
        .east_in2_valid(pe5_in2_valid),
        .east_in2_data(pe5_in2_data),
        .east_in2_credit(pe5_in2_credit),
        .east_in2_up(pe5_in2_up),
        .south_rx_valid(south_rx2_valid),
        .south_rx_data(south_rx2_data),
        .south_rx_credit(south_rx2_credit),
        .south_rx_up(south_rx2_up),
        .south_rx_sender_up(south_rx2_sender_up),
        .east_out2_valid(pe5_out2_valid),
        .east_out2_data(pe5_out2_data),
        .east_out2_credit(pe5_out2_credit),
        .west_in3_valid(pe4_in3_valid),
        .west_in3_data(pe4_in3_data),
        .west_in3_credit(pe4_in3_credit)
    );

    // gap between PE5 and PE6
    gap_inner u_gap5 (
        .clk(clk),
        .rst_n(pe5_rst_n),
        .west_out1_valid(pe5_out1_valid),
        .west_out1_data(pe5_out1_data),
        .west_out1_credit(pe5_out1_credit),
        .east_in0_valid(pe6_in0_valid),
        .east_in0_data(pe6_in0_data),
        .east_in0_credit(pe6_in0_credit),
        .east_out0_valid(pe6_out0_valid),
        .east_out0_data(pe6_out0_data),
        .east_out0_credit(pe6_out0_credit),
        .west_in1_valid(pe5_in1_valid),
        .west_in1_data(pe5_in1_data),
        .west_in1_credit(pe5_in1_credit),
        .west_out3_valid(pe5_out3_valid),
        .west_out3_data(pe5_out3_data),
        .west_out3_credit(pe5_out3_credit),
        .east_in2_valid(pe6_in2_valid),
        .east_in2_data(pe6_in2_data),
        .east_in2_credit(pe6_in2_credit),
        .east_out2_valid(pe6_out2_valid),
        .east_out2_data(pe6_out2_data),
        .east_out2_credit(pe6_out2_credit),
        .west_in3_valid(pe5_in3_valid),
        .west_in3_data(pe5_in3_data),
        .west_in3_credit(pe5_in3_credit)
    );

    // gap between PE6 and PE7
    gap_south_d u_gap6 (
        .clk(clk),
        .rst_n(pe6_rst_n),
        .west_out1_valid(pe6_out1_valid),
        .west_out1_data(pe6_out1_data),
        .west_out1_credit(pe6_out1_credit),
        .east_in0_valid(pe7_in0_valid),
        .east_in0_data(pe7_in0_data),
        .east_in0_credit(pe7_in0_credit),
        .east_out0_valid(pe7_out0_valid),
        .east_out0_data(pe7_out0_data),
        .east_out0_credit(pe7_out0_credit),
        .west_in1_valid(pe6_in1_valid),
        .west_in1_data(pe6_in1_data),
        .west_in1_credit(pe6_in1_credit),
        .west_out3_valid(pe6_out3_valid),
        .west_out3_data(pe6_out3_data),
        .west_out3_credit(pe6_out3_credit),
        .east_in2_valid(pe7_in2_valid),
        .east_in2_data(pe7_in2_data),
        .east_in2_credit(pe7_in2_credit),
        .east_out2_valid(pe7_out2_valid),
        .east_out2_data(pe7_out2_data),
        .east_out2_credit(pe7_out2_credit),
        .east_out2_up(pe7_out2_up),
        .south_tx_valid(south_tx3_valid),
        .south_tx_data(south_tx3_data),
        .south_tx_credit(south_tx3_credit),
        .south_tx_up(south_tx3_up),
        .south_tx_sender_up(south_tx3_sender_up),
        .west_in3_valid(pe6_in3_valid),
        .west_in3_data(pe6_in3_data),
        .west_in3_credit(pe6_in3_credit),
        .west_in3_up(pe6_in3_up),
        .south_rx_valid(south_rx3_valid),
        .south_rx_data(south_rx3_data),
        .south_rx_credit(south_rx3_credit),
        .south_rx_up(south_rx3_up),
        .south_rx_sender_up(south_rx3_sender_up)
    );

    // east column
    east_column u_east (
        .clk(clk),
        .rst_n(pe7_rst_n),
        .pe_out1_valid(pe7_out1_valid),
        .pe_out1_data(pe7_out1_data),
        .pe_out1_credit(pe7_out1_credit),
        .pe_out1_up(pe7_out1_up),
        .pe_out3_valid(pe7_out3_valid),
        .pe_out3_data(pe7_out3_data),
        .pe_out3_credit(pe7_out3_credit),
        .pe_out3_up(pe7_out3_up),
        .pe_in1_valid(pe7_in1_valid),
        .pe_in1_data(pe7_in1_data),
        .pe_in1_credit(pe7_in1_credit),
        .pe_in1_up(pe7_in1_up),
        .pe_in3_valid(pe7_in3_valid),
        .pe_in3_data(pe7_in3_data),
        .pe_in3_credit(pe7_in3_credit),
        .pe_in3_up(pe7_in3_up),
        .east_tx0_valid(east_tx0_valid),
        .east_tx0_data(east_tx0_data),
        .east_tx0_credit(east_tx0_credit),
        .east_tx0_up(east_tx0_up),
        .east_tx0_sender_up(east_tx0_sender_up),
        .east_tx1_valid(east_tx1_valid),
        .east_tx1_data(east_tx1_data),
        .east_tx1_credit(east_tx1_credit),
        .east_tx1_up(east_tx1_up),
        .east_tx1_sender_up(east_tx1_sender_up),
        .east_rx0_valid(east_rx0_valid),
        .east_rx0_data(east_rx0_data),
        .east_rx0_credit(east_rx0_credit),
        .east_rx0_up(east_rx0_up),
        .east_rx0_sender_up(east_rx0_sender_up),
        .east_rx1_valid(east_rx1_valid),
        .east_rx1_data(east_rx1_data),
        .east_rx1_credit(east_rx1_credit),
        .east_rx1_up(east_rx1_up),
        .east_rx1_sender_up(east_rx1_sender_up)
    );

    // Chain c runs east through PE chain c and back west through PE chain c+4. The top's
    // own flops join these chains when scan is stitched after placement.
    assign pe0_scan_in = {pe1_scan_out[7:4], scan_in[3:0]};
    assign pe1_scan_in = {pe2_scan_out[7:4], pe0_scan_out[3:0]};
    assign pe2_scan_in = {pe3_scan_out[7:4], pe1_scan_out[3:0]};
    assign pe3_scan_in = {pe4_scan_out[7:4], pe2_scan_out[3:0]};
    assign pe4_scan_in = {pe5_scan_out[7:4], pe3_scan_out[3:0]};
    assign pe5_scan_in = {pe6_scan_out[7:4], pe4_scan_out[3:0]};
    assign pe6_scan_in = {pe7_scan_out[7:4], pe5_scan_out[3:0]};
    assign pe7_scan_in = {pe7_scan_out[3:0], pe6_scan_out[3:0]};
    assign scan_out = pe0_scan_out[7:4];

endmodule
