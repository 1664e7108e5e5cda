# expect: FAIL u_left/VSS on VDD, not VSS
source tests/cases/flow_macros.tcl
global_connect
[[$block findInst u_left] findITerm VSS] connect [$block findNet VDD]
check_supplies
