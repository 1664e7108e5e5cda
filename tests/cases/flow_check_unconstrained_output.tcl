# expect: FAIL constraints: unconstrained endpoints
source tests/cases/flow_logic.tcl
read_sdc_checked tests/cases/flow_logic_no_output_delay.sdc
check_constrained
