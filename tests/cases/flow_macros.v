// Floorplan for the flow macro and supply cases: two SRAM macros and one gate
module flow_macros (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire y
);
    NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(y));
    fakeram_32x46 u_left (.clk(clk));
    fakeram_32x46 u_right (.clk(clk));
endmodule
