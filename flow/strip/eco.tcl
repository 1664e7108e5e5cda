# Strip ECO on the routed database: slew and hold repair on extracted parasitics, then incremental route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/regions.tcl
source $flow_dir/legalize.tcl
read_db $::env(STRIP_IN)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
source $flow_dir/../common/asap7_rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
set_routing_layers -signal $strip_min_layer-$strip_max_layer -clock M4-$strip_max_layer
set_global_routing_layer_adjustment $strip_min_layer-$strip_max_layer 0.25
set reports $::env(STRIP_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Parasitics of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STRIP_OUT)]_route.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# The port budgets count from the mean clock arrival of these parasitics.
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
report_corners $reports/eco_before.txt
foreach corner $corners {
  set setup_before($corner) [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_hold_before.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_setup_before.txt

# Repair
# Only new and resized cells move.
global_route -start_incremental
set before [strip_snapshot]

# Clock pins
# The clock tree stage gives far clock pins their own buffers, so the ECO
# adds no clock cells and only reports the worst clock-pin slew.
set clock_slew_worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $clock_slew_worst} {
    set clock_slew_worst $slew
    set clock_slew_pin [get_full_name $pin]
  }
}
puts [format "worst clock-pin slew at SS before the ECO: %.1f ps at %s" $clock_slew_worst $clock_slew_pin]

# Slew and hold
# The resizer sees the nets of its new buffers through wire load models
# (EST-0027), so it misjudges their setup cost. A hold margin of 15 ps gave
# 2,615 buffers, stacked up to six on a stream input, and cost 360 ps of setup
# once routed; 10 ps gave about 1,000 and kept setup.
# The full re-route below lengthens some long nets. At a 10% slew margin,
# mem_tx0_data[13]'s 93 um net from u_west/u_tx0 to its port buffer came out
# at 327 ps against 320, so the margin is 20%.
repair_design -slew_margin $::env(STRIP_ECO_SLEW_MARGIN) -cap_margin $::env(STRIP_ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(STRIP_ECO_HOLD_MARGIN_PS) -max_buffer_percent 25 -skip_pin_swap
strip_legalize $before

# Nets whose pins changed
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Every signal and clock net is routed again along the new guides. With only
# the touched nets stripped, the router's first pass ended with 409,411
# violations and the run stopped on broken untouched nets (checkConnectivity
# break on cfg_wdata_west[0], east_rx0_data[4] and 108 more), since the routed
# database keeps no guides for the nets that the global router left alone.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 32 "nets left unrouted after the ECO"
}

# The database is written ahead of extraction, which drops the router's patches.
set routed [file rootname $::env(STRIP_OUT)]_routed.odb
write_db $routed

# Parasitics after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
report_corners $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_hold_after.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_setup_after.txt
report_design_area

# Gate: the ECO must not cost setup
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  if {$setup < 0 && $setup < $setup_before($corner) - 5} {
    utl::error FLW 33 [format "ECO left setup at %s %.1f ps, against %.1f ps before" $corner $setup $setup_before($corner)]
  }
}
file rename -force $routed $::env(STRIP_OUT)
