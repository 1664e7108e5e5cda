# Strip global route, repair on its parasitics, antennas, detailed route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/regions.tcl
source $flow_dir/legalize.tcl
read_db $::env(STRIP_IN)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(STRIP_SDC)
source $flow_dir/../common/asap7_rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
set reports $::env(STRIP_REPORTS)
file mkdir $reports

# Layers
# M1 carries only the cells' own pins. Over the PEs M7 alone is free, so
# everything along the strip keeps to the north channel.
set_routing_layers -signal $strip_min_layer-$strip_max_layer -clock M4-$strip_max_layer
set_global_routing_layer_adjustment $strip_min_layer-$strip_max_layer 0.25

# Clock trunk ahead of the signal nets, on a trial setting (flow/strip/clock_route.tcl)
set clock_route [expr {[info exists ::env(STRIP_CLOCK_ROUTE)] && $::env(STRIP_CLOCK_ROUTE) ne ""}]
if {$clock_route} {
  source $flow_dir/clock_route.tcl
}

# Global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read. Read before any parasitics, they came out about
# 50 ps off the extracted layout's at SS, so they are read again here.
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
report_corners $reports/grt_pre_repair.txt

# Repair on global-route parasitics, each step legalized and its nets routed again
# Global route showed no slew over the limit where the extracted layout had
# 299, up to 422 ps on long nets of the north channel, so repair keeps a margin.
set before [strip_snapshot]
repair_design -slew_margin $strip_slew_margin -cap_margin $strip_slew_margin
global_route -start_incremental
strip_legalize $before
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# Timing repair runs on the placement estimate. On global-route parasitics
# the resizer legalizes its own buffers, and that legalization knows no
# regions (DPL-0036).
estimate_parasitics -placement
set before [strip_snapshot]
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 5 -max_buffer_percent 40

# The incremental router crashes on the nets that this repair adds, so the
# design is routed again from the start.
strip_legalize $before
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion_timing.rpt

# The hold buffers leave a few slews over the limit, so the electrical repair runs once more.
estimate_parasitics -global_routing
set before [strip_snapshot]
repair_design -slew_margin $strip_slew_margin -cap_margin $strip_slew_margin
global_route -start_incremental
strip_legalize $before
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt
check_placement -verbose

# Gate before detailed routing
# Global route stops by itself on overflow. Slack must be within
# STRIP_ROUTE_SLACK_PS of met at both corners.
estimate_parasitics -global_routing
report_corners $reports/grt_summary.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -digits 1 > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
write_db [file rootname $::env(STRIP_OUT)]_grt.odb

# Trials on a scratch copy may end at global route (STRIP_ROUTE_STOP=global)
if {[info exists ::env(STRIP_ROUTE_STOP)] && $::env(STRIP_ROUTE_STOP) eq "global"} {
  exit
}
set floor [expr {-1e-12 * $::env(STRIP_ROUTE_SLACK_PS)}]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set slack [sta::worst_slack_scene $scene $side]
    if {$slack < $floor} {
      utl::error FLW 30 "$corner $side slack [format %.1f [expr {1e12 * $slack}]] ps at global route"
    }
  }
}

# Antennas
# The ASAP7 technology LEF gives no antenna rules, so this finds nothing
# while the kit stays as it is.
if {[check_antennas -report_file $reports/grt_antennas.txt] > 0} {
  repair_antennas -iterations 5 -jumper_only
}

# Detailed route
if {$clock_route} {
  strip_route_trunk $reports
}
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {$clock_route} {
  strip_check_trunk $reports
}
check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
  utl::error FLW 31 "nets left unrouted"
}

report_design_area
write_db $::env(STRIP_OUT)
