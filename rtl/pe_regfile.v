// Eight 64-bit registers, each behind its own clock gate
//
// Two read ports return the write data when they read the register being written
// in the same cycle, and a third port serves the configuration REG window. Reset
// opens every gate and loads zero.
module pe_regfile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [2:0]  read0_sel,
    output wire [63:0] read0_data,
    input  wire [2:0]  read1_sel,
    output wire [63:0] read1_data,
    input  wire [2:0]  debug_sel,
    output wire [63:0] debug_data,
    input  wire        write_enable,
    input  wire [2:0]  write_sel,
    input  wire [63:0] write_data
);

    wire [63:0] load_data;

    assign load_data = write_data & {64{rst_n}};

    // registers
    wire [63:0] register_value [0:7];

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_register
            localparam [2:0] NUMBER = index;

            wire       register_clk;
            reg [63:0] value_q;

            clock_gate u_gate (
                .clk(clk),
                .enable(~rst_n | (write_enable & (write_sel == NUMBER))),
                .test_enable(scan_en),
                .gated_clk(register_clk)
            );

            always @(posedge register_clk) begin
                value_q <= load_data;
            end

            assign register_value[index] = value_q;
        end
    endgenerate

    // read ports
    wire read0_hit;
    wire read1_hit;

    assign read0_hit = write_enable & (write_sel == read0_sel);
    assign read1_hit = write_enable & (write_sel == read1_sel);

    assign read0_data = read0_hit ? write_data : register_value[read0_sel];
    assign read1_data = read1_hit ? write_data : register_value[read1_sel];
    assign debug_data = register_value[debug_sel];

endmodule
