// Small PE netlist for the scan shift self-test: eight chains of three scan flops
module pe (clk, mbist_en, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input mbist_en;
 input rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_q2;
 wire chain5_q0;
 wire chain5_q1;
 wire chain5_q2;
 wire chain6_q0;
 wire chain6_q1;
 wire chain6_q2;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_q2;
 SDFHx1_ASAP7_75t_R \u_chain0.flop[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_q0));
 SDFHx1_ASAP7_75t_L \u_chain0.flop[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain0_q0),
    .QN(chain0_q1));
 SDFHx1_ASAP7_75t_SL \u_chain0.flop[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain0_q1),
    .QN(chain0_q2));
 BUFx2_ASAP7_75t_L output0 (.A(chain0_q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_chain1.flop[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_q0));
 SDFHx1_ASAP7_75t_L \u_chain1.flop[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain1_q0),
    .QN(chain1_q1));
 SDFHx1_ASAP7_75t_SL \u_chain1.flop[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain1_q1),
    .QN(chain1_q2));
 BUFx2_ASAP7_75t_L output1 (.A(chain1_q2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_chain2.flop[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_q0));
 SDFHx1_ASAP7_75t_L \u_chain2.flop[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain2_q0),
    .QN(chain2_q1));
 SDFHx1_ASAP7_75t_SL \u_chain2.flop[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain2_q1),
    .QN(chain2_q2));
 BUFx2_ASAP7_75t_L output2 (.A(chain2_q2),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_chain3.flop[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_q0));
 SDFHx1_ASAP7_75t_L \u_chain3.flop[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain3_q0),
    .QN(chain3_q1));
 SDFHx1_ASAP7_75t_SL \u_chain3.flop[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain3_q1),
    .QN(chain3_q2));
 BUFx2_ASAP7_75t_L output3 (.A(chain3_q2),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_chain4.flop[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(chain4_q0));
 SDFHx1_ASAP7_75t_L \u_chain4.flop[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain4_q0),
    .QN(chain4_q1));
 SDFHx1_ASAP7_75t_SL \u_chain4.flop[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain4_q1),
    .QN(chain4_q2));
 BUFx2_ASAP7_75t_L output4 (.A(chain4_q2),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_chain5.flop[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(chain5_q0));
 SDFHx1_ASAP7_75t_L \u_chain5.flop[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain5_q0),
    .QN(chain5_q1));
 SDFHx1_ASAP7_75t_SL \u_chain5.flop[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain5_q1),
    .QN(chain5_q2));
 BUFx2_ASAP7_75t_L output5 (.A(chain5_q2),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_chain6.flop[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(chain6_q0));
 SDFHx1_ASAP7_75t_L \u_chain6.flop[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain6_q0),
    .QN(chain6_q1));
 SDFHx1_ASAP7_75t_SL \u_chain6.flop[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain6_q1),
    .QN(chain6_q2));
 BUFx2_ASAP7_75t_L output6 (.A(chain6_q2),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_chain7.flop[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(chain7_q0));
 SDFHx1_ASAP7_75t_L \u_chain7.flop[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain7_q0),
    .QN(chain7_q1));
 SDFHx1_ASAP7_75t_SL \u_chain7.flop[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain7_q1),
    .QN(chain7_q2));
 BUFx2_ASAP7_75t_L output7 (.A(chain7_q2),
    .Y(scan_out[7]));
endmodule
