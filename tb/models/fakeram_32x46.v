// Simulation model of the 32x46 SRAM macro with a plain overwrite.
// The kit's own model ORs the write data into the old word, which breaks
// March C- and reloads, so every simulation of this project uses this one.
module fakeram_32x46 (
    output reg  [45:0] rd_out,
    input  wire [4:0]  addr_in,
    input  wire        we_in,
    input  wire [45:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [45:0] mem [0:31];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
