# expect: FAIL constraints: 1 ports timed for only one of setup and hold, first: y (no setup)
source tests/cases/flow_logic.tcl
read_sdc_checked tests/cases/flow_logic_hold_only.sdc
check_constrained
