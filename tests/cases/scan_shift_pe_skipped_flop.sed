# Chain 3 skips its second flop: the third flop's scan input comes from the first
/flop\[2\]\$_DFF_P_/,/QN/s/\.SI(chain3_q1)/.SI(chain3_q0)/
