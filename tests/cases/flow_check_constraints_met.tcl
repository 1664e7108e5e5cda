# expect: PASS constraints: every endpoint constrained
source tests/cases/flow_logic.tcl
read_sdc_checked tests/cases/flow_logic.sdc
check_constrained
