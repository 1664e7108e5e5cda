# Hand-off inliner case, port budgets against the mean clock arrival
set sdc_mode func
source [file join [file dirname [info script]] handoff_sdc_common.sdc]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 [get_ports data_in]
set_output_delay {*}$outside -max 300 [get_ports data_out]
