# Setup of the flow constraint cases
source flow/common/asap7_lef.tcl
source flow/common/asap7_lib.tcl
source flow/common/flow_checks.tcl

read_verilog tests/cases/flow_logic.v
link_design flow_logic
