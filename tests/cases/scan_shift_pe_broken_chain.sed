# Chain 5 broken: its second flop's scan input is left open
/flop\[1\]\$_DFF_P_/,/QN/s/\.SI(chain5_q0)/.SI()/
