# Constraints of tests/cases/flow_logic.v, with a port that the design lacks
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk 300 [get_ports {a b enable}]
set_output_delay -clock clk 300 [get_ports y]
