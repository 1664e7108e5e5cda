# expect: FAIL u_nand/VDD on no net, not VDD
source tests/cases/flow_macros.tcl
global_connect
[[$block findInst u_nand] findITerm VDD] disconnect
check_supplies
