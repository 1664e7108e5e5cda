module parallel_arcs (clk, d_in, q_out, merged_q, thru_q);
  input clk;
  input d_in;
  output q_out;
  output merged_q;
  output thru_q;
  wire launch_q;
  wire block_out;
  wire block_merged;
  wire block_thru;

  flop u_launch (.CK(clk), .D(d_in), .Q(launch_q));
  block u_block (.clk(clk), .in(launch_q), .out(block_out), .out_merged(block_merged), .thru_in(launch_q), .thru_out(block_thru));
  flop u_capture (.CK(clk), .D(block_out), .Q(q_out));
  flop u_merged_capture (.CK(clk), .D(block_merged), .Q(merged_q));
  flop u_thru_capture (.CK(clk), .D(block_thru), .Q(thru_q));
endmodule
