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
# A clock buffer whose register pins see more slew than STRIP_ECO_CLOCK_SLEW_PS
# at SS is upsized one step. Sign-off's clock slew limit holds at TT, which
# is faster, so the bar at SS leaves a margin.
set clock_slew_limit $::env(STRIP_ECO_CLOCK_SLEW_PS)
set resized {}
set clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew < $clock_slew_limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  if {$name in $resized} {
    continue
  }
  set master [get_property $inst ref_name]
  if {![dict exists $clock_upsize $master]} {
    puts "clock slew [format %.1f $slew] ps at [get_full_name $pin]: $name ($master) left as it is"
    continue
  }
  set bigger [dict get $clock_upsize $master]
  if {$bigger ne $master} {
    replace_cell $inst $bigger
    lappend resized $name
    puts [format "clock slew %.1f ps at %s: %s %s to %s" $slew [get_full_name $pin] $name $master $bigger]
  }
}
puts "clock drivers resized: [llength $resized]"

# Slew and hold
# The resizer sees the nets of its new buffers through wire load models
# (EST-0027), so it misjudges their setup cost. A hold margin of 15 ps gave
# 2,615 buffers, stacked up to six on a stream input, and cost 360 ps of setup
# once routed; 10 ps gave about 1,000 and kept setup.
repair_design -slew_margin $::env(STRIP_ECO_SLEW_MARGIN) -cap_margin $::env(STRIP_ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(STRIP_ECO_HOLD_MARGIN_PS) -max_buffer_percent 25 -skip_pin_swap
strip_legalize $before

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# With the old wires in place, the detailed router ended its first pass with
# 397,603 violations, against 3,311 in the first route, so every signal and
# clock net loses its wires and is routed again along the new guides.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 32 "nets left unrouted after the ECO"
}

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
write_db $::env(STRIP_OUT)
