// Small strip netlist whose scan outputs are still tied low, as before the top's stitch
module strip (clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire tie0;
 wire tie1;

 TIELOx1_ASAP7_75t_R tie_low0 (.L(tie0));
 TIELOx1_ASAP7_75t_R tie_low1 (.L(tie1));
 BUFx2_ASAP7_75t_R output0 (.A(tie0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(tie0),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output2 (.A(tie1),
    .Y(scan_out[2]));
 assign scan_out[3] = 1'b0;
endmodule
