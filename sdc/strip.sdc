# Strip constraints, in ps and fF

# Mode, set by strip_MODE.sdc; the flow reads this file alone
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Core clock
set clk_period 1250
if {$sdc_mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# AHB clock
set hclk_period 2500
if {$sdc_mode eq "shift"} {
    set hclk_period 10000
}
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Test clock
set tck_period 20000
if {$sdc_mode eq "shift"} {
    set tck_period 10000
}
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$sdc_mode in {func mbist}} {
    # Functional and MBIST runs keep the chains idle.
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is low outside scan, so trst_n owns the TAP reset.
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
    # No MBIST run outside the mbist mode, so the collars in every PE release the macros.
    set_case_analysis 0 [get_pins u_pe*/mbist_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]
set jtag_outside [at_mean_arrival tck]

set stream_budget 450
set south_budget 500
set east_budget 625
set ahb_budget 1000
set jtag_budget [expr {$tck_period / 2}]
set scan_budget [expr {$clk_period / 2}]
if {$sdc_mode eq "shift"} {
    set stream_budget [expr {$clk_period / 2}]
    set south_budget [expr {$clk_period / 2}]
    set east_budget [expr {$clk_period / 2}]
    set ahb_budget [expr {$hclk_period / 2}]
}

# Memory streams
set stream_inputs [get_ports {mem_rx*_valid mem_rx*_data* mem_tx*_ready}]
set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set stream_outputs [get_ports {mem_rx*_ready mem_tx*_valid mem_tx*_data*}]
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# South links
set south_inputs [get_ports {south_rx*_valid south_rx*_data* south_rx*_sender_up south_tx*_credit south_tx?_up}]
set_input_delay {*}$core_outside -max $south_budget $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set south_outputs [get_ports {south_rx*_credit south_rx?_up south_tx*_valid south_tx*_data* south_tx*_sender_up}]
set_output_delay {*}$core_outside -max $south_budget $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# East links
set east_inputs [get_ports {east_rx*_valid east_rx*_data* east_rx*_sender_up east_tx*_credit east_tx?_up}]
set_input_delay {*}$core_outside -max $east_budget $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set east_outputs [get_ports {east_rx*_credit east_rx?_up east_tx*_valid east_tx*_data* east_tx*_sender_up}]
set_output_delay {*}$core_outside -max $east_budget $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$ahb_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$ahb_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# JTAG
set_input_delay {*}$jtag_outside -max $jtag_budget [get_ports {tms tdi}]
set_input_delay {*}$jtag_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag_outside -max $jtag_budget [get_ports tdo]
set_output_delay {*}$jtag_outside -min 0 [get_ports tdo]

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

if {$sdc_mode eq "flow"} {
    # scan_en and test_mode change only between shift cycles, which run at 10 ns, so the flow gives them eight core cycles.
    set_multicycle_path 8 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 7 -hold -from [get_ports {scan_en test_mode}]
    # Into the tck and hclk flops the one-cycle max delay of the clock crossings below outranks a multicycle path, so the same eight cycles are given as a max delay from the ports, which outranks the clock-to-clock one. Their hold check is dropped with the crossings.
    set_max_delay [expr {8 * $clk_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks {tck hclk}]
}

# Asynchronous resets
# rst_n, hresetn and trst_n have no phase relation to any clock and each enters through its own synchronizer. Each is bounded to one period of its own clock, without clock latency, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Clock domain crossings
if {$sdc_mode ne "shift"} {
    # clk, hclk and tck are asynchronous outside shift. Every path between them ends on a two-flop synchronizer (AHB handshakes, core-up flag, MBIST request and status) or takes data that a synchronized handshake holds still (AHB address, write data, read data and error), so each direction is bounded to one clk period, without clock latency, and has no hold check.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
if {$sdc_mode eq "shift"} {
    # The shift clocks are in phase, so every chain step between domains (scan inputs and lockup latches) is timed both ways. The functional crossings end on the D pins of the AHB bridge, the AHB slave and the MBIST request and status synchronizers, which capture nothing while scan_en is high, so only their hold check against the other domain's tree is dropped. The TAP's DFFASRHQNx1 flops take their chain input and scan_en through a mux on D, so their D pins keep every check.
    set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_west/u_bridge/*/D}]
    set_false_path -hold -from [get_clocks clk] -to [get_pins {u_west/u_ahb/*/D}]
    set_false_path -hold -from [get_clocks tck] -to [get_pins {u_west/u_mbist/u_request_sync/first_stage*/D}]
    set_false_path -hold -from [get_clocks clk] -to [get_pins {u_west/u_tap/status_bit*/first_stage*/D}]
}
