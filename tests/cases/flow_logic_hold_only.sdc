# Constraints of tests/cases/flow_logic.v, with the output delay for hold only
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk 300 [get_ports {a b}]
set_output_delay -clock clk -min 0 [get_ports y]
