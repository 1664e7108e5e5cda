# the chain goes from the clk flop straight into the hclk flop, without scan_lockup_0
/DLLx1_ASAP7_75t_R scan_lockup_0 /,/\.Q(scan_lockup_0_q)/d
s/\.SI(scan_lockup_0_q)/.SI(west_a_qn)/
