# Strip ECO on the routed database: slew and hold repair on the routed parasitics, then an incremental route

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

# Parasitics of the routed database, extracted in a session of their own
# (flow/strip/extract.tcl): an extraction in this session would rewrite the
# routed wires that the incremental route below keeps.
foreach corner $corners {
  read_spef -corner $corner $::env(STRIP_ROUTE_SPEF)
}
set spef [file rootname $::env(STRIP_OUT)]_route.spef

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
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
  }
  return $pins
}
set pins_before [net_pins]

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

# Nets whose pins changed: on a new, resized or moved cell, or with a pin
# more or fewer than before
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
set pins_after [net_pins]
dict for {name count} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $count} {
    dict set touched $name 1
  }
}

# Nets whose pins may lose access next to a new cell. The router stopped on
# such a pin in a trial that kept every other wire (DRT-1231 on
# u_north3/rdata_q[22]$_DFF_P_/SE, runs/signoff_1.rst). Every signal or clock
# pin of another cell or of a PE whose shape lies within half a micron across
# and one row up or down of a changed cell counts, found by place.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(0.5 * $dbu)}]
set reach_y [expr {round(0.27 * $dbu)}]
set bin [expr {2 * $dbu}]
array set pin_bins {}
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $changed_names [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set entry [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        lappend pin_bins($bx,$by) $entry
      }
    }
  }
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y1 [expr {[$box yMax] + $reach_y}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists pin_bins($bx,$by)]} {
        continue
      }
      foreach entry $pin_bins($bx,$by) {
        lassign $entry name px0 py0 px1 py1
        if {$px0 <= $x1 && $px1 >= $x0 && $py0 <= $y1 && $py1 >= $y0 && ![dict exists $touched $name]} {
          dict set neighbours $name 1
        }
      }
    }
  }
}
array unset pin_bins

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The wires are destroyed after the incremental global route. Destroyed
# ahead of it, every such net was routed globally again: on the rebuilt strip
# net460, re-routed only because a pin of it lies beside a new cell, went
# from 14.9 to 63.0 fF, and setup at SS fell to -174.9 ps after an incremental
# and -199.3 ps after a full detailed route (runs/strip_taps_1.rst).
# Wires of the touched and neighbouring nets are destroyed; every other net
# keeps its routed wires. A signature of each kept wire shows afterwards
# whether the router left it as it was.
proc wire_signature {wire} {
  set signature {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend signature [$wire getOpcode $i] [$wire getData $i]
  }
  return [join $signature ,]
}
set route_mode $::env(STRIP_ECO_ROUTE)
if {$route_mode ni {incremental full}} {
  utl::error FLW 34 "STRIP_ECO_ROUTE is '$route_mode', not incremental or full"
}
set kept {}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $touched $name] || [dict exists $neighbours $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  } elseif {$wire ne "NULL"} {
    dict set kept $name [wire_signature $wire]
  }
}
puts "eco: [llength $changed] cells new, resized or moved; [dict size $touched] nets touched,\
  [dict size $neighbours] nets beside a changed cell; $rerouted nets re-routed, [dict size $kept] routed nets kept"

# Detailed route. STRIP_ECO_ROUTE = full routes every signal and clock net
# again along the guides. With incremental, only the nets above are routed;
# if that stops or ends with a violation, every net is routed again and the
# log keeps the router's lines.
set incremental_status ok
if {$route_mode eq "full"} {
  # Destroyed ahead of -end_incremental, every net counts as changed and the
  # global router stops on congestion (GRT-0232), so the full route strips
  # every wire here.
  set incremental_status "not run (STRIP_ECO_ROUTE = full)"
} elseif {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
  set incremental_status "stopped: $message"
} elseif {[detailed_route_num_drvs] > 0} {
  set incremental_status "[detailed_route_num_drvs] violations left"
} elseif {![design_is_routed]} {
  set incremental_status "nets left unrouted"
}
if {$incremental_status eq "ok"} {
  set same 0
  dict for {name signature} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && [wire_signature $wire] eq $signature} {
      incr same
    }
  }
  puts "eco: incremental route clean; $same of [dict size $kept] kept nets have the same wires as before"
  set route_kind incremental
} else {
  puts "eco: incremental route $incremental_status; every signal and clock net is routed"
  if {[file exists $reports/eco_drc.rpt]} {
    file rename -force $reports/eco_drc.rpt $reports/eco_drc_incremental.rpt
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set kept {}
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set route_kind full
}
if {![design_is_routed]} {
  utl::error FLW 32 "nets left unrouted after the ECO"
}
set fd [open $reports/eco_route.txt w]
puts $fd "route $route_kind"
puts $fd "incremental $incremental_status"
puts $fd "cells_changed [llength $changed]"
puts $fd "nets_touched [dict size $touched]"
puts $fd "nets_beside_changed [dict size $neighbours]"
puts $fd "nets_rerouted $rerouted"
puts $fd "nets_kept [dict size $kept]"
if {$route_kind eq "incremental"} {
  puts $fd "nets_kept_same_wires $same"
}
close $fd
set fd [open $reports/eco_cells.txt w]
foreach inst $changed {
  puts $fd [$inst getName]
}
close $fd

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
