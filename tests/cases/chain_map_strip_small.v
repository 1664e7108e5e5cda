// Small strip netlist for the chain map self-test: one chain through the three clocks and twice through u_pe0
module strip (clk, hclk, tck, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input hclk;
 input tck;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire clk_tree;
 wire hclk_tree;
 wire scan_in_buffered;
 wire west_a_qn;
 wire west_b_qn;
 wire west_c_qn;
 wire gap_d_qn;
 wire gap_d_n;
 wire gap_d_p;
 wire hold_0_y;
 wire scan_en_n;
 wire scan_mux_0_y;
 wire scan_lockup_0_q;
 wire scan_lockup_1_q;
 wire scan_lockup_2_q;
 wire scan_lockup_3_q;
 wire scan_lockup_4_q;
 wire function_y;
 wire [7:0] pe_scan_out;
 BUFx4f_ASAP7_75t_R clkbuf_clk (.A(clk),
    .Y(clk_tree));
 BUFx4f_ASAP7_75t_R clkbuf_hclk (.A(hclk),
    .Y(hclk_tree));
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(scan_in_buffered));
 SDFHx1_ASAP7_75t_R \u_west/a_q$_DFF_P_  (.CLK(clk_tree),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in_buffered),
    .QN(west_a_qn));
 AND2x2_ASAP7_75t_R function_0 (.A(west_a_qn),
    .B(west_b_qn),
    .Y(function_y));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk_tree),
    .D(west_a_qn),
    .Q(scan_lockup_0_q));
 SDFHx1_ASAP7_75t_L \u_west/b_q$_DFF_P_  (.CLK(hclk_tree),
    .D(function_y),
    .SE(scan_en),
    .SI(scan_lockup_0_q),
    .QN(west_b_qn));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(hclk_tree),
    .D(west_b_qn),
    .Q(scan_lockup_1_q));
 INVx1_ASAP7_75t_R scan_en_n_tap_inv (.A(scan_en),
    .Y(scan_en_n));
 AO22x1_ASAP7_75t_R scan_mux_0 (.A1(scan_en),
    .A2(scan_lockup_1_q),
    .B1(scan_en_n),
    .B2(test_mode),
    .Y(scan_mux_0_y));
 DFFASRHQNx1_ASAP7_75t_L \u_west/c_q$_DFF_PN0_  (.CLK(tck),
    .D(scan_mux_0_y),
    .QN(west_c_qn),
    .RESETN(test_mode),
    .SETN(test_mode));
 DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(tck),
    .D(west_c_qn),
    .Q(scan_lockup_2_q));
 pe u_pe0 (.clk(clk_tree),
    .mbist_en(test_mode),
    .rst_n(test_mode),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({1'b0,
    1'b0,
    1'b0,
    scan_lockup_4_q,
    1'b0,
    1'b0,
    1'b0,
    scan_lockup_2_q}),
    .scan_out({\pe_scan_out[7] ,
    \pe_scan_out[6] ,
    \pe_scan_out[5] ,
    \pe_scan_out[4] ,
    \pe_scan_out[3] ,
    \pe_scan_out[2] ,
    \pe_scan_out[1] ,
    \pe_scan_out[0] }));
 DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(clk_tree),
    .D(\pe_scan_out[0] ),
    .Q(scan_lockup_3_q));
 BUFx2_ASAP7_75t_R hold_0 (.A(scan_lockup_3_q),
    .Y(hold_0_y));
 SDFHx1_ASAP7_75t_R \u_gap0/d_q$_DFF_P_  (.CLK(clk_tree),
    .D(test_mode),
    .SE(scan_en),
    .SI(hold_0_y),
    .QN(gap_d_qn));
 INVx1_ASAP7_75t_R inverter_0 (.A(gap_d_qn),
    .Y(gap_d_n));
 INVx1_ASAP7_75t_R inverter_1 (.A(gap_d_n),
    .Y(gap_d_p));
 DLLx1_ASAP7_75t_R scan_lockup_4 (.CLK(clk_tree),
    .D(gap_d_p),
    .Q(scan_lockup_4_q));
 BUFx2_ASAP7_75t_R output0 (.A(\pe_scan_out[4] ),
    .Y(scan_out[0]));
endmodule
