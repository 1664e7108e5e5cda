# expect: FAIL get_ports enable matches nothing
source tests/cases/flow_logic.tcl
read_sdc_checked tests/cases/flow_logic_missing_port.sdc
check_constrained
