// West column: resets, TAP, MBIST controller, AHB bridge and stream adapters
module west_column (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    output wire        tree_rst_n,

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

    output wire        pe_in0_valid,
    output wire [65:0] pe_in0_data,
    input  wire        pe_in0_credit,
    output wire        pe_in2_valid,
    output wire [65:0] pe_in2_data,
    input  wire        pe_in2_credit,
    input  wire        pe_out0_valid,
    input  wire [65:0] pe_out0_data,
    output wire        pe_out0_credit,
    input  wire        pe_out2_valid,
    input  wire [65:0] pe_out2_data,
    output wire        pe_out2_credit,

    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    output wire        cfg_req,
    output wire [2:0]  cfg_sel,
    output wire        cfg_write,
    output wire [10:0] cfg_addr,
    output wire [31:0] cfg_wdata,
    input  wire        answer_ack,
    input  wire        answer_error,
    input  wire [31:0] answer_rdata,
    input  wire        all_halted,

    output wire        mbist_en,
    output wire        mbist_write,
    output wire [7:0]  mbist_addr,
    output wire        mbist_data,
    output wire        mbist_check,
    output wire        mbist_clear,

    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        trst_n,
    input  wire        test_mode
);

    // resets
    wire west_rst_n;
    wire tap_rst_n;

    reset_pipeline u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .tree_rst_n(tree_rst_n),
        .west_rst_n(west_rst_n)
    );

    tap_reset_sync u_tap_reset (
        .tck(tck),
        .trst_n(trst_n),
        .test_mode(test_mode),
        .tap_rst_n(tap_rst_n)
    );

    // memory streams
    stream_rx_adapter u_rx0 (
        .clk(clk),
        .rst_n(west_rst_n),
        .stream_valid(mem_rx0_valid),
        .stream_ready(mem_rx0_ready),
        .stream_data(mem_rx0_data),
        .link_valid(pe_in0_valid),
        .link_data(pe_in0_data),
        .link_credit(pe_in0_credit)
    );

    stream_rx_adapter u_rx1 (
        .clk(clk),
        .rst_n(west_rst_n),
        .stream_valid(mem_rx1_valid),
        .stream_ready(mem_rx1_ready),
        .stream_data(mem_rx1_data),
        .link_valid(pe_in2_valid),
        .link_data(pe_in2_data),
        .link_credit(pe_in2_credit)
    );

    stream_tx_adapter u_tx0 (
        .clk(clk),
        .rst_n(west_rst_n),
        .link_valid(pe_out0_valid),
        .link_data(pe_out0_data),
        .link_credit(pe_out0_credit),
        .stream_valid(mem_tx0_valid),
        .stream_ready(mem_tx0_ready),
        .stream_data(mem_tx0_data)
    );

    stream_tx_adapter u_tx1 (
        .clk(clk),
        .rst_n(west_rst_n),
        .link_valid(pe_out2_valid),
        .link_data(pe_out2_data),
        .link_credit(pe_out2_credit),
        .stream_valid(mem_tx1_valid),
        .stream_ready(mem_tx1_ready),
        .stream_data(mem_tx1_data)
    );

    // AHB bridge
    wire        request;
    wire [13:0] request_addr;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire        core_error;
    wire [31:0] core_rdata;
    wire        link_request;
    wire        link_acknowledge;
    wire        core_up;
    wire        mbist_claim;
    wire        mbist_grant;

    ahb_slave u_ahb (
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(ahb_hsel),
        .haddr(ahb_haddr),
        .htrans(ahb_htrans),
        .hwrite(ahb_hwrite),
        .hsize(ahb_hsize),
        .hwdata(ahb_hwdata),
        .hready(ahb_hready),
        .hreadyout(ahb_hreadyout),
        .hresp(ahb_hresp),
        .hrdata(ahb_hrdata),
        .request(request),
        .request_addr(request_addr),
        .request_write(request_write),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .answer_error(core_error),
        .answer_rdata(core_rdata),
        .link_request(link_request),
        .link_acknowledge(link_acknowledge),
        .core_up(core_up)
    );

    // MBIST status, read by the TAP and the bridge
    wire        mbist_busy;
    wire        mbist_done;
    wire        mbist_refused;
    wire [31:0] mbist_fail;

    config_bridge u_bridge (
        .clk(clk),
        .rst_n(west_rst_n),
        .request(request),
        .request_addr(request_addr),
        .request_write(request_write),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .answer_error(core_error),
        .answer_rdata(core_rdata),
        .link_request(link_request),
        .link_acknowledge(link_acknowledge),
        .core_up(core_up),
        .cfg_req(cfg_req),
        .cfg_sel(cfg_sel),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(answer_ack),
        .cfg_error(answer_error),
        .cfg_rdata(answer_rdata),
        .mbist_claim(mbist_claim),
        .mbist_grant(mbist_grant),
        .mbist_busy(mbist_busy),
        .mbist_done(mbist_done),
        .mbist_refused(mbist_refused),
        .mbist_fail(mbist_fail)
    );

    // TAP and MBIST
    wire        mbist_request;

    jtag_tap u_tap (
        .tck(tck),
        .tap_rst_n(tap_rst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .mbist_request(mbist_request),
        .mbist_busy(mbist_busy),
        .mbist_done(mbist_done),
        .mbist_refused(mbist_refused),
        .mbist_fail(mbist_fail)
    );

    mbist_controller u_mbist (
        .clk(clk),
        .rst_n(west_rst_n),
        .request(mbist_request),
        .claim(mbist_claim),
        .grant(mbist_grant),
        .all_halted(all_halted),
        .fail_flags(answer_rdata),
        .mbist_en(mbist_en),
        .mbist_write(mbist_write),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_clear(mbist_clear),
        .busy(mbist_busy),
        .done(mbist_done),
        .refused(mbist_refused),
        .fail(mbist_fail)
    );

endmodule
