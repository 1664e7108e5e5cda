# expect: PASS supplies: every supply pin on VDD or VSS
source tests/cases/flow_macros.tcl
global_connect
check_supplies
