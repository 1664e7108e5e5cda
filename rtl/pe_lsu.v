// Load/store unit on the two scratchpad banks
//
// Bit 0 of the word address picks the bank and bits 8:1 the index. A load or store
// in X1 and a configuration access share the bank ports, since configuration only
// runs in a halted, drained PE. The bank of each access is registered, so the load
// data in X2 and the configuration read data come from the same output select.
module pe_lsu (
    input  wire        clk,
    input  wire        rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        x1_load,
    input  wire        x1_store,
    input  wire [8:0]  x1_word,
    input  wire [63:0] x1_store_data,
    output wire [63:0] x2_load_data,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [8:0]  cfg_word,
    input  wire [63:0] cfg_wdata,
    output wire [63:0] cfg_rdata,
    input  wire        mbist_en,
    input  wire        mbist_write,
    input  wire [7:0]  mbist_addr,
    input  wire        mbist_data,
    input  wire        mbist_check,
    input  wire        mbist_clear,
    output wire [1:0]  mbist_fail
);

    // access select
    wire        access;
    wire        write;
    wire [8:0]  word;
    wire [63:0] wdata;

    assign access = cfg_req | x1_load | x1_store;
    assign write = cfg_req ? cfg_write : x1_store;
    assign word = cfg_req ? cfg_word : x1_word;
    assign wdata = cfg_req ? cfg_wdata : x1_store_data;

    // banks
    wire [63:0] bank0_rdata;
    wire [63:0] bank1_rdata;

    sram_256x64 u_bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .ce(access & ~word[0]),
        .we(write),
        .addr(word[8:1]),
        .wdata(wdata),
        .rdata(bank0_rdata),
        .mbist_en(mbist_en),
        .mbist_write(mbist_write),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_clear(mbist_clear),
        .mbist_fail(mbist_fail[0])
    );

    sram_256x64 u_bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .ce(access & word[0]),
        .we(write),
        .addr(word[8:1]),
        .wdata(wdata),
        .rdata(bank1_rdata),
        .mbist_en(mbist_en),
        .mbist_write(mbist_write),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_clear(mbist_clear),
        .mbist_fail(mbist_fail[1])
    );

    // read data select
    reg read_bank_q;

    always @(posedge clk) begin
        read_bank_q <= word[0];
    end

    wire [63:0] read_data;

    assign read_data = read_bank_q ? bank1_rdata : bank0_rdata;

    assign x2_load_data = read_data;
    assign cfg_rdata = read_data;

endmodule
