# Strip routed-tap trim: tap delays retuned on extracted parasitics, the changed clock nets routed again
#
# The clock tree stage balances the taps on placement estimates, and
# detailed routing then moves them apart. This stage reads a routed database
# with its extracted parasitics, measures every tap as the clock tree stage
# does, and adds, removes or swaps the delay buffers ahead of each tap buffer
# so that the taps meet one target again. Only the nets of the
# changed delay chains lose their wires and are routed again.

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
set db [ord::get_db]
set block [ord::get_db_block]

foreach corner $corners {
  read_spef -corner $corner $::env(STRIP_ROUTE_SPEF)
}
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
report_corners $reports/trim_before.txt
source $flow_dir/port_clocks.tcl
foreach corner $corners {
  if {[info exists ::env(STRIP_PE_INSERTION_PS)] && $::env(STRIP_PE_INSERTION_PS) ne ""} {
    set pe_insertion($corner) $::env(STRIP_PE_INSERTION_PS)
  } else {
    set pe_insertion($corner) [strip_pe_insertion $pe_lib($corner)]
  }
}

# Taps and their delay chains
# A register belongs to the tap whose buffer its clock net leads up to. A
# tap's delay buffers are listed from the trunk down.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tap_of_net {net} {
  global tap_cache
  set name [$net getName]
  if {![info exists tap_cache($name)]} {
    set tap ""
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      if {![regexp {^clk_tap_(\w+)$} [$driver getName] -> tap]} {
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set tap [tap_of_net [$input getNet]]
        }
      }
    }
    set tap_cache($name) $tap
  }
  return $tap_cache($name)
}

proc delay_chain {tap} {
  set chain {}
  set input [[[ord::get_db_block] findInst clk_tap_$tap] findITerm A]
  while {1} {
    set driver [driver_of [$input getNet]]
    if {$driver eq "NULL" || ![string match clk_delay_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set input [$driver findITerm A]
  }
  return $chain
}

set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(\w+)$} [$inst getName] -> name]} {
    lappend taps $name
  }
}
set taps [lsort $taps]

# Mean clk arrival in ps of each tap's registers at each corner. A PE counts
# as its pin's arrival plus its insertion delay, with no registers.
proc tap_table {} {
  global corners pe_insertion taps
  array set count {}
  array set sum {}
  dict for {pin arrivals} [dict get [::clock_arrival::latencies] clk] {
    set tap [tap_of_net [[sta::sta_to_db_pin $pin] getNet]]
    if {$tap eq ""} {
      continue
    }
    incr count($tap)
    foreach corner $corners {
      set time [expr {1e12 * [dict get $arrivals $corner]}]
      set sum($tap,$corner) [expr {[info exists sum($tap,$corner)] ? $sum($tap,$corner) + $time : $time}]
    }
  }
  set table {}
  foreach tap $taps {
    if {[string match pe* $tap]} {
      set arrivals [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin u_$tap/clk] vertices] 0] rise 1] clk]
      dict set table $tap count 0
      foreach corner $corners {
        dict set table $tap $corner [expr {1e12 * [dict get $arrivals $corner] + $pe_insertion($corner)}]
      }
    } elseif {[info exists count($tap)]} {
      dict set table $tap count $count($tap)
      foreach corner $corners {
        dict set table $tap $corner [expr {$sum($tap,$corner) / $count($tap)}]
      }
    }
  }
  return $table
}

proc register_mean {table} {
  global corners
  set total 0
  foreach corner $corners {
    set sum($corner) 0.0
  }
  dict for {tap row} $table {
    incr total [dict get $row count]
    foreach corner $corners {
      set sum($corner) [expr {$sum($corner) + [dict get $row count] * [dict get $row $corner]}]
    }
  }
  foreach corner $corners {
    dict set mean $corner [expr {$sum($corner) / $total}]
  }
  return $mean
}

proc report_taps {table output} {
  set mean [register_mean $table]
  puts $output [format "%-8s %9s %7s %7s %8s %8s" tap registers SS FF "SS-mean" "FF-mean"]
  dict for {tap row} $table {
    puts $output [format "%-8s %9d %7.1f %7.1f %+8.1f %+8.1f" $tap [dict get $row count] [dict get $row SS] [dict get $row FF] \
      [expr {[dict get $row SS] - [dict get $mean SS]}] [expr {[dict get $row FF] - [dict get $mean FF]}]]
  }
  puts $output [format "%-8s %9s %7.1f %7.1f" mean "" [dict get $mean SS] [dict get $mean FF]]
}

# Delay steps
# The clock tree stage's steps: a BUFx2 in RVT adds about 25 ps at SS and
# 12.5 at FF, and its LVT twin about 5.5 and 2 ps less. Every edit (a buffer
# added, removed or swapped) must buy at least STRIP_TRIM_EDIT_PS2 of squared
# error, so that taps already near the mean are left alone.
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set fast_delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set step(SS) 25.0
set step(FF) 12.5
set fine(SS) 5.5
set fine(FF) 2.0
set edit_cost [expr {[info exists ::env(STRIP_TRIM_EDIT_PS2)] && $::env(STRIP_TRIM_EDIT_PS2) ne "" ? $::env(STRIP_TRIM_EDIT_PS2) : 4.0}]

set table [tap_table]
set mean [register_mean $table]
set output [open $reports/trim_taps.txt w]
puts $output "# mean clk arrival in ps at a tap's registers, or at a PE's pin plus its insertion delay, on $::env(STRIP_ROUTE_SPEF)"
puts $output "before the trim:"
report_taps $table $output
puts "before the trim:"
report_taps $table stdout

# Target
# The registers' mean, moved later along a buffer's split between the
# corners where a tap runs late with no delay buffer left to remove, as in the
# clock tree stage. A register tap aims at the target at both corners and a
# PE at the target averaged over the corners.
set step_average [expr {($step(SS) + $step(FF)) / 2}]
set level [expr {([dict get $mean SS] + [dict get $mean FF]) / 2}]
dict for {name row} $table {
  set earliest [expr {([dict get $row SS] + [dict get $row FF]) / 2}]
  foreach buffer [delay_chain $name] {
    set earliest [expr {$earliest - $step_average + ([$buffer getMaster] eq $fast_delay_master ? ($fine(SS) + $fine(FF)) / 2 : 0)}]
  }
  set level [expr {max($level, $earliest)}]
}
set shift [expr {($level - ([dict get $mean SS] + [dict get $mean FF]) / 2) / $step_average}]
foreach corner $corners {
  set target($corner) [expr {[dict get $mean $corner] + $shift * $step($corner)}]
}
puts $output [format "target: %.1f ps at SS, %.1f at FF" $target(SS) $target(FF)]

set plan {}
set predicted {}
dict for {name row} $table {
  set chain [delay_chain $name]
  set buffers [llength $chain]
  set fast 0
  foreach buffer $chain {
    if {[$buffer getMaster] eq $fast_delay_master} {
      incr fast
    }
  }
  set best ""
  for {set count 0} {$count <= $buffers + 4} {incr count} {
    for {set fast_new 0} {$fast_new <= $count} {incr fast_new} {
      foreach corner $corners {
        set time($corner) [expr {[dict get $row $corner] + ($count - $buffers) * $step($corner) - ($fast_new - $fast) * $fine($corner)}]
      }
      if {[dict get $row count] == 0} {
        set error [expr {(($time(SS) + $time(FF)) / 2 - ($target(SS) + $target(FF)) / 2) ** 2}]
      } else {
        set error [expr {($time(SS) - $target(SS)) ** 2 + ($time(FF) - $target(FF)) ** 2}]
      }
      set kept [expr {min($count, $buffers)}]
      set swaps [expr {abs($fast_new - min($fast, $kept))}]
      set cost [expr {$error + $edit_cost * (abs($count - $buffers) + $swaps)}]
      if {$best eq "" || $cost < [lindex $best 0] - 0.01} {
        set best [list $cost $count $fast_new $time(SS) $time(FF)]
      }
    }
  }
  lassign $best cost count fast_new time_ss time_ff
  dict set plan $name [list $buffers $fast $count $fast_new]
  dict set predicted $name [dict create count [dict get $row count] SS $time_ss FF $time_ff]
}

# Edits
# Removed buffers are taken from the tap's end of the chain and added ones
# go in there too. The net ahead of every changed chain loses its wires.
global_route -start_incremental
set before [strip_snapshot]
set trunk_rule [$block findNonDefaultRule CLK_TRUNK]
set changed_nets {}
set new_cells {}
set swapped 0
set next_delay 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_delay_(\d+)$} [$inst getName] -> index]} {
    set next_delay [expr {max($next_delay, $index + 1)}]
  }
}
proc new_net {name} {
  global trunk_rule
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  if {$trunk_rule ne "NULL"} {
    $net setNonDefaultRule $trunk_rule
  }
  return $net
}

dict for {name edit} $plan {
  lassign $edit buffers fast count fast_new
  set tap_input [[$block findInst clk_tap_$name] findITerm A]
  for {set i $buffers} {$i > $count} {incr i -1} {
    set buffer [lindex [delay_chain $name] end]
    set upstream [[$buffer findITerm A] getNet]
    set downstream [[$buffer findITerm Y] getNet]
    $tap_input disconnect
    $tap_input connect $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $downstream
    dict set changed_nets [$upstream getName] 1
  }
  for {set i $buffers} {$i < $count} {incr i} {
    set upstream [$tap_input getNet]
    lassign [$tap_input getAvgXY] found x y
    set buffer [odb::dbInst_create $block $delay_master clk_delay_$next_delay]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set downstream [new_net clk_delay_${next_delay}_out]
    incr next_delay
    $tap_input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $downstream
    $tap_input connect $downstream
    dict set changed_nets [$upstream getName] 1
    dict set changed_nets [$downstream getName] 1
    lappend new_cells $buffer
  }
  set index 0
  foreach buffer [delay_chain $name] {
    set master [expr {$index < $fast_new ? $fast_delay_master : $delay_master}]
    if {[$buffer getMaster] ne $master} {
      $buffer swapMaster $master
      incr swapped
    }
    incr index
  }
}
strip_legalize $before

# Nets with a pin beside a new buffer, whose access the buffer may block
set dbu [$block getDbUnitsPerMicron]
set neighbours {}
foreach cell $new_cells {
  set box [$cell getBBox]
  set x0 [expr {[$box xMin] - round(0.5 * $dbu)}]
  set x1 [expr {[$box xMax] + round(0.5 * $dbu)}]
  set y0 [expr {[$box yMin] - round(0.27 * $dbu)}]
  set y1 [expr {[$box yMax] + round(0.27 * $dbu)}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $cell || [$other xMin] > $x1 || [$other xMax] < $x0 || [$other yMin] > $y1 || [$other yMax] < $y0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] <= $x1 && [$pin xMax] >= $x0 && [$pin yMin] <= $y1 && [$pin yMax] >= $y0} {
        dict set neighbours [$net getName] 1
      }
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/trim_congestion.rpt

# Route the changed nets, the others keep their wires
proc wire_signature {wire} {
  set signature {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend signature [$wire getOpcode $i] [$wire getData $i]
  }
  return [join $signature ,]
}
set kept {}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $changed_nets $name] || [dict exists $neighbours $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  } elseif {$wire ne "NULL"} {
    dict set kept $name [wire_signature $wire]
  }
}
set added [llength $new_cells]
set removed 0
dict for {name edit} $plan {
  lassign $edit buffers fast count fast_new
  set removed [expr {$removed + max(0, $buffers - $count)}]
}
puts "trim: $added delay buffers added, $removed removed, $swapped swapped; $rerouted nets to route, [dict size $kept] kept"
# The router can stop on a pin of an untouched net that lost its access
# point (DRT-1231 on u_north3/rdata_q[22]$_DFF_P_/SE, as in the ECO stage).
# That net loses its wires too and the route starts again.
set attempts 0
while {$rerouted > 0} {
  utl::teeFileBegin $reports/trim_route.log
  set failed [catch {detailed_route -output_drc $reports/trim_drc.rpt -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set log [open $reports/trim_route.log]
  set text [read $log]
  close $log
  incr attempts
  if {$attempts > 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    utl::error FLW 37 "trim route stopped: $message"
  }
  set net [[$block findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict unset kept [$net getName]
  incr rerouted
  puts "trim: [$net getName] loses its wires too, since $pin_name has no access point"
}
if {![design_is_routed]} {
  utl::error FLW 36 "nets left unrouted after the tap trim"
}
set same 0
set clock_changed {}
dict for {name signature} $kept {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [wire_signature [$net getWire]] eq $signature} {
    incr same
  } elseif {[$net getSigType] eq "CLOCK"} {
    lappend clock_changed $name
  }
}
puts "trim: $same of [dict size $kept] kept nets have the same wires as before; [llength $clock_changed] kept clock nets changed"

# Prediction and edits
puts $output "\npredicted after the trim (delay steps of the clock tree stage):"
report_taps $predicted $output
puts $output "\ntap      buffers  lvt  ->  buffers  lvt"
dict for {name edit} $plan {
  lassign $edit buffers fast count fast_new
  if {$buffers != $count || $fast != $fast_new} {
    puts $output [format "%-8s %7d %4d  ->  %7d %4d" $name $buffers $fast $count $fast_new]
  }
}
puts $output "\ndelay_buffers_added $added"
puts $output "delay_buffers_removed $removed"
puts $output "delay_buffers_swapped $swapped"
puts $output "nets_rerouted $rerouted"
puts $output "nets_kept [dict size $kept]"
puts $output "nets_kept_same_wires $same"
puts $output "router_violations [expr {$rerouted > 0 ? [detailed_route_num_drvs] : 0}]"
foreach name $clock_changed {
  puts $output "clock_net_changed $name"
}
close $output
report_design_area

write_db $::env(STRIP_OUT)
