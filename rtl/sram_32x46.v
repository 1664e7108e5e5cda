// 32x46 SRAM macro with its MBIST collar
module sram_32x46 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ce,
    input  wire        we,
    input  wire [4:0]  addr,
    input  wire [45:0] wdata,
    output wire [45:0] rdata,
    input  wire        mbist_en,
    input  wire        mbist_write,
    input  wire [7:0]  mbist_addr,
    input  wire        mbist_data,
    input  wire        mbist_check,
    input  wire        mbist_clear,
    output wire        mbist_fail
);

    wire        macro_ce;
    wire        macro_we;
    wire [4:0]  macro_addr;
    wire [45:0] macro_wdata;

    mbist_collar #(
        .DATA_WIDTH(46),
        .ADDR_WIDTH(5)
    ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .mbist_en(mbist_en),
        .mbist_write(mbist_write),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_clear(mbist_clear),
        .mbist_fail(mbist_fail),
        .macro_ce(macro_ce),
        .macro_we(macro_we),
        .macro_addr(macro_addr),
        .macro_wdata(macro_wdata),
        .macro_rdata(rdata)
    );

    fakeram_32x46 u_macro (
        .rd_out(rdata),
        .addr_in(macro_addr),
        .we_in(macro_we),
        .wd_in(macro_wdata),
        .clk(clk),
        .ce_in(macro_ce)
    );

endmodule
