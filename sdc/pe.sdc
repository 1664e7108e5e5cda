# PE partition constraints, in ps and fF

# Mode, set by pe_MODE.sdc; the flow reads this file alone
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Clock
set clk_period 1250
if {$sdc_mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
if {$sdc_mode in {func mbist}} {
    # Functional and MBIST runs keep the chains idle.
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is low outside scan.
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
    # test_mode is high for the whole scan session.
    set_case_analysis 1 [get_ports test_mode]
}
if {$sdc_mode eq "capture"} {
    # Capture pulses come with scan_en settled low.
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is high for the whole scan session.
    set_case_analysis 1 [get_ports test_mode]
}

# MBIST enable
if {$sdc_mode in {func shift capture}} {
    # The collars release the macros to the pipeline outside an MBIST run.
    set_case_analysis 0 [get_ports mbist_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival, derived in doc/timing.rst
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set near_budget 300
set edge_budget 750
set scan_budget [expr {$clk_period / 2}]

# Links, tokens in (a strip port in the worst case)
set token_inputs [get_ports {in*_valid in*_data*}]
set_input_delay {*}$outside -max $edge_budget $token_inputs
set_input_delay {*}$outside -min 0 $token_inputs

# Links, credits out (a strip port in the worst case)
set credit_outputs [get_ports in*_credit]
set_output_delay {*}$outside -max $edge_budget $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# Links, stage in the gap
set link_inputs [get_ports {in*_up out*_credit out*_up}]
set_input_delay {*}$outside -max $near_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set link_outputs [get_ports {out*_valid out*_data*}]
set_output_delay {*}$outside -max $near_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Configuration, MBIST and reset, stage in the north channel
set north_inputs [get_ports {rst_n cfg_req cfg_write cfg_addr* cfg_wdata* mbist_en mbist_write mbist_addr* mbist_data mbist_check mbist_clear}]
set_input_delay {*}$outside -max $near_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set north_outputs [get_ports {cfg_ack cfg_error cfg_rdata* cfg_halted mbist_fail*}]
set_output_delay {*}$outside -max $near_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

if {$sdc_mode eq "flow"} {
    # scan_en and test_mode change only between shift cycles, which run at 10 ns, so the flow gives them eight core cycles.
    # Sign-off never reads this: its shift mode times these ports at the 10 ns shift period, which is the check of this exception.
    set_multicycle_path 8 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 7 -hold -from [get_ports {scan_en test_mode}]
}
