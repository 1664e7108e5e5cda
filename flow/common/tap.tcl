# Well-tap master of both levels.
# An ASAP7 tap ties the n-well and the substrate of its row the same way at
# every threshold voltage. The PE takes the tap of its first Vt (LVT), and the
# strip takes the same master, so each level's database names the tap that
# sits in the wells of the PE copies as well as its own (well-tap item of the
# sign-off, runs/signoff_2.rst).
set flow_tap_master TAPCELL_ASAP7_75t_L
