// Logic for the flow constraint cases: one gate and one flop
module flow_logic (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire y
);
    wire n1;

    NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
    DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(y));
endmodule
