# Hand-off inliner case, constraints that the mode files share
source tests/cases/handoff_sdc_helper.tcl
create_clock -name clk -period [clock_period $sdc_mode] [get_ports clk]
