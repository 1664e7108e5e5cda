// MBIST collar between a memory wrapper's functional port and its macro
//
// The MBIST bus is registered once here, and the registered operation drives the
// macro while the registered enable is high. A checked read is compared with its
// expected background in the cycle after the macro access, and a wrong bit sets
// the sticky fail flag, so the flag shows an operation three cycles after it is
// presented. Operations at or above 2^ADDR_WIDTH leave the macro idle.
module mbist_collar #(
    parameter DATA_WIDTH = 64,
    parameter ADDR_WIDTH = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  ce,
    input  wire                  we,
    input  wire [ADDR_WIDTH-1:0] addr,
    input  wire [DATA_WIDTH-1:0] wdata,
    input  wire                  mbist_en,
    input  wire                  mbist_write,
    input  wire [7:0]            mbist_addr,
    input  wire                  mbist_data,
    input  wire                  mbist_check,
    input  wire                  mbist_clear,
    output wire                  mbist_fail,
    output wire                  macro_ce,
    output wire                  macro_we,
    output wire [ADDR_WIDTH-1:0] macro_addr,
    output wire [DATA_WIDTH-1:0] macro_wdata,
    input  wire [DATA_WIDTH-1:0] macro_rdata
);

    wire in_range;

    assign in_range = (mbist_addr >> ADDR_WIDTH) == 8'd0;

    // MBIST bus stage
    reg                  test_own;
    reg                  test_access;
    reg                  test_write;
    reg [ADDR_WIDTH-1:0] test_addr;
    reg                  test_data;
    reg                  test_check;
    reg                  test_clear;

    always @(posedge clk) begin
        test_own <= mbist_en;
        test_access <= mbist_en & in_range;
        test_write <= mbist_write;
        test_addr <= mbist_addr[ADDR_WIDTH-1:0];
        test_data <= mbist_data;
        test_check <= mbist_en & in_range & mbist_check & ~mbist_write;
        test_clear <= mbist_clear;
    end

    // macro port
    assign macro_ce = test_own ? test_access : ce;
    assign macro_we = test_own ? test_write : we;
    assign macro_addr = test_own ? test_addr : addr;
    assign macro_wdata = test_own ? {DATA_WIDTH{test_data}} : wdata;

    // compare stage
    reg compare_enable;
    reg compare_expected;

    always @(posedge clk) begin
        compare_enable <= test_check;
        compare_expected <= test_data;
    end

    wire mismatch;

    assign mismatch = compare_enable & (macro_rdata != {DATA_WIDTH{compare_expected}});

    // A mismatch in the cycle of a clear still sets the flag, so no failure is lost.
    reg fail_q;

    always @(posedge clk) begin
        if (!rst_n)
            fail_q <= 1'b0;
        else
            fail_q <= (fail_q & ~test_clear) | mismatch;
    end

    assign mbist_fail = fail_q;

endmodule
