# ECO 1, second step: hold at FF and electrical limits on the extracted parasitics of the routed ECO, where the ECO broke them

set flow_dir [file normalize [file dirname [info script]]/../../flow/strip]
source $flow_dir/settings.tcl
source $flow_dir/regions.tcl
source $flow_dir/legalize.tcl
source [file dirname [file normalize [info script]]]/stage_route.tcl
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

# Parasitics of the first step's route, extracted by flow/strip/extract.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
report_corners $reports/eco1_hold_before.txt

# Changed endpoints
source $::env(ECO1_CONES)
set endpoint_pins {}
foreach endpoint $eco_endpoints {
  if {[dict get $endpoint kind] ne "port"} {
    lappend endpoint_pins [get_pins "[dict get $endpoint instance]/[dict get $endpoint pin]"]
  }
}
report_checks -path_delay max -scenes SS -to $endpoint_pins -group_path_count 10 -sort_by_slack -digits 1 \
  > $reports/eco1_setup.txt
report_checks -path_delay min -scenes FF -to $endpoint_pins -group_path_count 10 -sort_by_slack -digits 1 \
  > $reports/eco1_hold.txt

# Hold misses
# No endpoint of the released strip has less hold slack at FF than its worst,
# so each one below that now was made worse by the first step: its router
# changes the wires of the clock roots and trunks across the strip, which it
# is not asked to route, and shifts the clock arrival of untouched registers by
# a few ps (FF hold fell to -1.7 ps in a trial). Those endpoints alone get hold
# buffers, up to the flow's ECO margin.
set released_hold ""
set released [open $::env(ECO1_START_SUMMARY)]
foreach line [split [read $released] "\n"] {
  if {[lindex $line 0] eq "FF" && [lindex $line 1] eq "hold_wns_ps"} {
    set released_hold [lindex $line 2]
  }
}
close $released
if {![string is double -strict $released_hold]} {
  utl::error FLW 79 "no FF hold_wns_ps in $::env(ECO1_START_SUMMARY)"
}
set misses [find_timing_paths -path_delay min -scenes FF -slack_max $released_hold -group_path_count 10000 \
  -endpoint_path_count 1]
# Path ends are dropped once the netlist changes, so their pins are kept.
set miss_pins {}
set fixed {}
foreach path $misses {
  lappend miss_pins [get_property $path endpoint]
  lappend fixed [list [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]]
}
write_lines $reports/eco1_hold_misses.txt $fixed
puts "eco1_hold: [llength $miss_pins] endpoints below the released worst hold at FF, $released_hold ps"

# Slew, capacitance and fanout
# The released strip has no violation of these limits either, so each one
# comes from the first step, on a new net or on a net beside the new cells
# that was routed again. Every such net gets a buffer at its driver, which
# leaves the driver alone: resized, a start cell can be moved by legalization.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_hold_electrical_before.txt
set electrical_nets {}
set report [open $reports/eco1_hold_electrical_before.txt]
foreach line [split [read $report] "\n"] {
  if {[string match "*(VIOLATED)*" $line]} {
    set net [get_nets -of_objects [get_pins [lindex $line 0]]]
    dict set electrical_nets [get_full_name $net] $net
  }
}
close $report
puts "eco1_hold: [dict size $electrical_nets] nets break the slew, capacitance or fanout limits: [dict keys $electrical_nets]"

if {[llength $miss_pins] > 0 || [dict size $electrical_nets] > 0} {
  global_route -start_incremental
  set before [strip_snapshot]
  set pins_before [eco_net_pins]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name net} $electrical_nets {
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    lassign [$driver getLocation] x y
    insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_R -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name eco1_slew -net_name eco1_slew_net
  }
  foreach pin $miss_pins {
    eco_hold_buffers $pin $::env(STRIP_ECO_HOLD_MARGIN_PS)
  }
  strip_legalize $before
  set route [eco_route $before $pins_before $reports eco1_hold]
  set changes [eco_cell_changes $before]
  if {[llength [dict get $changes moved]] > 0 || [llength [dict get $changes removed]] > 0} {
    utl::error FLW 78 "hold repair moved or removed cells of the first step"
  }
  write_lines $reports/eco1_hold_cells_added.txt [dict get $changes added]
  write_lines $reports/eco1_hold_cells_resized.txt [dict get $changes resized]
  set summary [list \
    "hold_misses [llength $miss_pins]" \
    "electrical_nets [dict size $electrical_nets]" \
    "cells_added [llength [dict get $changes added]]" \
    "cells_resized [llength [dict get $changes resized]]" \
    "nets_touched [dict get $route touched]" \
    "nets_beside_changed [dict get $route neighbors]" \
    "nets_rerouted [dict get $route rerouted]" \
    "nets_kept_wires_changed [dict get $route wires_changed]"]
} else {
  set summary [list "hold_misses 0" "electrical_nets 0"]
}
write_lines $reports/eco1_hold_summary.txt $summary
foreach line $summary {
  puts "eco1_hold: $line"
}
write_db $::env(STRIP_OUT)
