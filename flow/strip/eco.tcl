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
# Register clock pins that see more slew than STRIP_ECO_CLOCK_SLEW_PS at SS
# hang at the far end of long clock nets, such as a flop that the tree put on
# an upper-level net or the lockup latches of the tck tree. Each such group
# gets its own buffer at its centroid, fed from the same net. Sign-off's limit
# holds at TT, which is faster, so the bar at SS leaves a margin.
set clock_slew_limit $::env(STRIP_ECO_CLOCK_SLEW_PS)
set clock_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set far_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew < $clock_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend far_pins [[$iterm getNet] getName] $iterm
  puts [format "clock slew %.1f ps at %s" $slew [get_full_name $pin]]
}
set clock_buffers 0
dict for {name iterms} $far_pins {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set buffer [odb::dbInst_create $block $clock_buffer_master clock_eco_$clock_buffers]
  $buffer setLocation [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block clock_eco_${clock_buffers}_out]
  $out setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $out
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  incr clock_buffers
}
global_connect
puts "clock buffers added: $clock_buffers"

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
