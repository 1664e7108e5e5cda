# Strip hold step on the routed ECO database: hold buffers in front of the
# endpoints that the ECO's full route left under the hold margin at FF, an
# incremental route of the nets that they touch, and parasitics after it
#
# The ECO stage repairs hold on the parasitics of the first route and then
# routes every net again, clock nets among them, which moves clock arrivals
# and data wires by a few ps. This step reads the parasitics of that second
# route (written by flow/strip/eco.tcl), so what it mends is what the final
# layout has. Clock nets keep their wires here (eco/eco1/stage_route.tcl,
# eco_route).

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/regions.tcl
source $flow_dir/legalize.tcl
source $flow_dir/../../eco/eco1/stage_route.tcl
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
set margin $::env(STRIP_HOLD_MARGIN_PS)
set setup_keep $::env(STRIP_HOLD_SETUP_KEEP_PS)
if {![string is double -strict $margin] || ![string is double -strict $setup_keep]} {
  utl::error FLW 92 "STRIP_HOLD_MARGIN_PS '$margin' or STRIP_HOLD_SETUP_KEEP_PS '$setup_keep' is not a number"
}

foreach corner $corners {
  read_spef -corner $corner $::env(STRIP_ECO_SPEF)
}
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
report_corners $reports/hold_before.txt
foreach corner $corners {
  set setup_before($corner) [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
}
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_paths_before.txt

# Endpoints under the margin at FF, with their slack at FF and setup slack at SS
set misses [find_timing_paths -path_delay min -scenes FF -slack_max $margin -group_path_count 100000 \
  -endpoint_path_count 1]
# A later timing query frees the path ends, so their pins and slacks are read first.
set miss_list {}
foreach path $misses {
  lappend miss_list [list [get_property $path endpoint] [get_property $path slack]]
}
set targets {}
set skipped {}
set listed {}
foreach miss $miss_list {
  lassign $miss pin hold
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes SS] 0] slack]
  set line [list [get_full_name $pin] [format %.1f $hold] [format %.1f $setup]]
  # A hold buffer takes some 15 ps of setup at SS. An endpoint with less
  # setup slack than the keep figure is left alone and listed.
  if {$setup < $setup_keep} {
    lappend skipped $line
  } else {
    lappend targets $pin
  }
  lappend listed $line
}
write_lines $reports/hold_misses.txt $listed
write_lines $reports/hold_skipped.txt $skipped
puts "hold: [llength $listed] endpoints under $margin ps at FF; [llength $skipped] of them under\
  $setup_keep ps of setup at SS are left alone"

# Hold buffers, up to the margin, at most six an endpoint
proc hold_buffers {pin margin} {
  for {set count 0} {$count < 6} {incr count} {
    set worst [lindex [find_timing_paths -to $pin -path_delay min -scenes FF] 0]
    if {[get_property $worst slack] >= $margin} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
  }
  set slack [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes FF] 0] slack]
  puts [format "hold: %d buffers at %s, hold at FF %.1f ps" $count [get_full_name $pin] $slack]
  return $count
}

if {[llength $targets] > 0} {
  global_route -start_incremental
  set before [strip_snapshot]
  set pins_before [eco_net_pins]
  set buffers 0
  foreach pin $targets {
    incr buffers [hold_buffers $pin $margin]
  }
  strip_legalize $before
  set route [eco_route $before $pins_before $reports hold]
  set changes [eco_cell_changes $before]
  if {[llength [dict get $changes moved]] > 0 || [llength [dict get $changes removed]] > 0} {
    utl::error FLW 93 "the hold step moved or removed cells of the ECO's database"
  }
  write_lines $reports/hold_cells_added.txt [dict get $changes added]
  set summary [list \
    "endpoints_under_margin [llength $listed]" \
    "endpoints_skipped [llength $skipped]" \
    "buffers_added [llength [dict get $changes added]]" \
    "nets_touched [dict get $route touched]" \
    "nets_beside_changed [dict get $route neighbors]" \
    "nets_rerouted [dict get $route rerouted]" \
    "nets_kept_wires_changed [dict get $route wires_changed]"]
} else {
  set summary [list "endpoints_under_margin 0" "endpoints_skipped 0" "buffers_added 0"]
}
write_lines $reports/hold_summary.txt $summary
foreach line $summary {
  puts "hold: $line"
}

# The database is written ahead of extraction, which drops the router's patches.
set routed [file rootname $::env(STRIP_OUT)]_routed.odb
write_db $routed

# Parasitics after the step
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STRIP_OUT)]_route.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
report_corners $reports/hold_after.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold_paths_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/hold_electrical_after.txt

# Gate: the step must not cost setup
foreach corner $corners {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  if {$setup < 0 && $setup < $setup_before($corner) - 5} {
    utl::error FLW 94 [format "hold step left setup at %s %.1f ps, against %.1f ps before" $corner $setup $setup_before($corner)]
  }
}
file rename -force $routed $::env(STRIP_OUT)
