# Strip clock trees: the clk trunk in the north channel with its taps, hclk and tck in the west column,
# then timing repair at the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/regions.tcl
source $flow_dir/legalize.tcl
read_db $::env(STRIP_IN)
source $flow_dir/corners.tcl
read_sdc $::env(STRIP_SDC)
source $flow_dir/../common/asap7_rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $strip_min_layer-$strip_max_layer -clock M4-$strip_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

set db [ord::get_db]
set block [ord::get_db_block]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set pe_tap_master [$db findMaster BUFx24_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]

# PE insertion delay
# The PE's clk pin counts as a register pin that is clocked this much later.
# The Liberty view gives it as max_clock_tree_path, the latest register, but a
# view written with ideal clocks has none in its arcs, and STRIP_PE_INSERTION_PS
# says so. The setting takes one value for both corners, or a value for each
# (SS 208.9 FF 125.6), such as the mean arrival at the PE's port registers.
set insertion_setting [expr {[info exists ::env(STRIP_PE_INSERTION_PS)] ? $::env(STRIP_PE_INSERTION_PS) : ""}]
foreach corner $corners {
  if {[llength $insertion_setting] == 1} {
    set pe_insertion($corner) $insertion_setting
  } elseif {[llength $insertion_setting] > 1} {
    if {![dict exists $insertion_setting $corner]} {
      utl::error FLW 21 "STRIP_PE_INSERTION_PS gives no value for $corner"
    }
    set pe_insertion($corner) [dict get $insertion_setting $corner]
  } else {
    set lib_file [open $pe_lib($corner)]
    set text [read $lib_file]
    close $lib_file
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> pe_insertion($corner)]} {
      utl::error FLW 20 "no max_clock_tree_path on the clk pin of $pe_lib($corner)"
    }
  }
  puts [format "PE insertion delay at %s: %.1f ps" $corner $pe_insertion($corner)]
}

# Taps
# Every PE, gap and column gets its own tap on the trunk. A PE's tap drives
# its clk pin alone, and the top's clk registers take the nearest other tap.
set pe_top [[[$block findInst u_pe0] getBBox] yMax]
set core [$block getCoreArea]
set trunk_y [expr {($pe_top + [$core yMax]) / 2}]
set taps {}
set region_x(west) [expr {([$core xMin] + [[[$block findInst u_pe0] getBBox] xMin]) / 2}]
lappend taps [list west $region_x(west) flops]
for {set k 0} {$k < $strip_pe_count} {incr k} {
  set pin [[$block findInst u_pe$k] findITerm clk]
  lassign [$pin getAvgXY] found x y
  lappend taps [list pe$k $x pe]
  if {$k < $strip_pe_count - 1} {
    set left [[[$block findInst u_pe$k] getBBox] xMax]
    set right [[[$block findInst u_pe[expr {$k + 1}]] getBBox] xMin]
    set region_x(gap$k) [expr {($left + $right) / 2}]
    lappend taps [list gap$k $region_x(gap$k) flops]
  }
}
set region_x(east) [expr {([[[$block findInst u_pe[expr {$strip_pe_count - 1}]] getBBox] xMax] + [$core xMax]) / 2}]
lappend taps [list east $region_x(east) flops]

# Receiver taps
# With STRIP_CLOCK_TREE=receivers, the top registers between a PE's
# neighbours that capture its outputs (scan_out aside) get a tap of their
# own, rx0 to rx7, on the trunk net of the PE's tap. A path from a PE output
# then shares the clock down to that net, also where the trunk splits between
# the PE and its gap. A register fed by two PEs keeps its nearest tap. On
# release 1.2's stitched database this gave 5,602 hold buffers at this stage
# against 2,883, because a receiver tap's leaf tree spans the PE and clocks
# its two sides about 40 ps apart, and the new tap edges cut register paths
# in every gap and column. STRIP_RECEIVER_TAPS limits the taps to named PEs
# and sides (pe4:gap3), each tap taking the PE's receivers on that side only.
set clock_tree [expr {[info exists ::env(STRIP_CLOCK_TREE)] ? $::env(STRIP_CLOCK_TREE) : "trunk"}]
if {$clock_tree ni {trunk receivers}} {
  utl::error FLW 22 "STRIP_CLOCK_TREE is trunk or receivers, not $clock_tree"
}
set receiver_pairs [expr {[info exists ::env(STRIP_RECEIVER_TAPS)] ? $::env(STRIP_RECEIVER_TAPS) : ""}]
set receiver_taps {}
if {$clock_tree eq "receivers"} {
  set clock_net [[$block findBTerm clk] getNet]
  for {set k 0} {$k < $strip_pe_count} {incr k} {
    set box [[$block findInst u_pe$k] getBBox]
    set low [expr {$k == 0 ? [$core xMin] : [[[$block findInst u_pe[expr {$k - 1}]] getBBox] xMax]}]
    set high [expr {$k == $strip_pe_count - 1 ? [$core xMax] : [[[$block findInst u_pe[expr {$k + 1}]] getBBox] xMin]}]
    set sides [list [expr {$k == 0 ? "west" : "gap[expr {$k - 1}]"}] [expr {$k == $strip_pe_count - 1 ? "east" : "gap$k"}]]
    set outputs [lmap pin [get_pins u_pe$k/* -filter "direction == output"] {
      expr {[string match scan_out* [get_name $pin]] ? [continue] : $pin}
    }]
    foreach path [find_timing_paths -through $outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set clock_pin [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $clock_net || $x < $low || $x > $high} {
        continue
      }
      if {$receiver_pairs eq ""} {
        set tap rx$k
      } else {
        set side [expr {$x < [$box xMin] ? [lindex $sides 0] : ($x > [$box xMax] ? [lindex $sides 1] : "")}]
        if {"pe$k:$side" ni $receiver_pairs} {
          continue
        }
        set tap rx${k}_$side
      }
      set name [$inst getName]
      if {[info exists receiver_of($name)] && $receiver_of($name) ne $tap} {
        set receiver_of($name) ""
      } else {
        set receiver_of($name) $tap
      }
    }
    if {$receiver_pairs eq ""} {
      set pin [[$block findInst u_pe$k] findITerm clk]
      lassign [$pin getAvgXY] found x y
      set region_x(rx$k) $x
      lappend receiver_taps [list rx$k $x flops]
      lappend companions(pe$k) rx$k
      continue
    }
    foreach side $sides {
      if {"pe$k:$side" in $receiver_pairs} {
        set region_x(rx${k}_$side) $region_x($side)
        lappend receiver_taps [list rx${k}_$side $region_x($side) flops]
        lappend companions(pe$k) rx${k}_$side
      }
    }
  }
  if {$receiver_pairs ne "" && [llength $receiver_taps] != [llength $receiver_pairs]} {
    utl::error FLW 25 "STRIP_RECEIVER_TAPS names a PE and side that do not meet: $receiver_pairs"
  }
  puts "receiver taps: [llength $receiver_taps], [llength [lsearch -all -not [lmap {name tap} [array get receiver_of] {set tap}] {}]] registers"
}

# Legal free site nearest a point, searched row by row. The north channel is
# crowded along the PEs' edge, and the legalizer takes a trunk buffer tens of
# microns away from its pin.
proc free_site {master x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set reach 20000
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach || [$box xMin] > $x || [$box xMax] < $x} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    set found 0
    for {set step 0} {$step * $site < $reach && !$found} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set right [expr {$left + $width}]
        set cost [expr {abs($left + $width / 2 - $x) + abs([$box yMin] - $y)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          set found 1
          break
        }
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set free 1
        foreach other $taken {
          lassign $other x0 y0 x1 y1
          if {$left < $x1 && $right > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $cost $left [$box yMin] [$row getOrient]]
          set found 1
          break
        }
      }
    }
  }
  return [lrange $best 1 end]
}

proc place_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set spot [free_site $master $x $y]
  if {$spot eq ""} {
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  } else {
    lassign $spot left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
  }
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set before [strip_snapshot]
foreach tap [concat $taps $receiver_taps] {
  lassign $tap name x kind
  set y [expr {$kind eq "pe" ? $pe_top + 1080 : $trunk_y}]
  set buffer [place_buffer [expr {$kind eq "pe" ? $pe_tap_master : $trunk_master}] clk_tap_$name $x $y]
  set net [new_net clk_tap_${name}_out]
  [$buffer findITerm Y] connect $net
  set tap_buffer($name) $buffer
  set tap_net($name) $net
}

# Sinks move from the port's net to their taps
set clock_port_net [[$block findBTerm clk] getNet]
set flop_taps [lmap tap $taps {expr {[lindex $tap 2] eq "flops" ? [lindex $tap 0] : [continue]}}]
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set name [string map {u_ ""} [$inst getName]]
  } elseif {[info exists receiver_of([$inst getName])] && $receiver_of([$inst getName]) ne ""} {
    set name $receiver_of([$inst getName])
  } else {
    lassign [$iterm getAvgXY] found x y
    set name ""
    foreach candidate $flop_taps {
      set distance [expr {abs($region_x($candidate) - $x)}]
      if {$name eq "" || $distance < $best} {
        set name $candidate
        set best $distance
      }
    }
  }
  $iterm disconnect
  $iterm connect $tap_net($name)
  set tap_of([$inst getName]) $name
}

# Trunk
# A binary tree of equal depth over the taps, west to east, each node at the
# middle of the taps below it. A PE's tap hangs one level higher than the
# others, because its big clock pin makes it the slow branch at every corner.
set trunk_count 0
proc trunk {taps depth input} {
  global trunk_master trunk_y trunk_count tap_buffer companions
  set xs [lmap tap $taps {lindex $tap 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set buffer [place_buffer $trunk_master clk_trunk_$trunk_count $x $trunk_y]
  set net [new_net clk_trunk_${trunk_count}_out]
  incr trunk_count
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  if {$depth == 0} {
    foreach tap $taps {
      [$tap_buffer([lindex $tap 0]) findITerm A] connect $net
    }
    return
  }
  if {$depth == 1} {
    foreach tap $taps {
      if {[lindex $tap 2] eq "pe"} {
        [$tap_buffer([lindex $tap 0]) findITerm A] connect $net
        if {[info exists companions([lindex $tap 0])]} {
          foreach receivers $companions([lindex $tap 0]) {
            [$tap_buffer($receivers) findITerm A] connect $net
          }
        }
      }
    }
    set taps [lmap tap $taps {expr {[lindex $tap 2] eq "pe" ? [continue] : $tap}}]
  }
  set half [expr {([llength $taps] + 1) / 2}]
  trunk [lrange $taps 0 [expr {$half - 1}]] [expr {$depth - 1}] $net
  trunk [lrange $taps $half end] [expr {$depth - 1}] $net
}
trunk $taps 3 $clock_port_net
puts "clk trunk: $trunk_count buffers, [llength $taps] taps"
strip_legalize $before

# Leaf trees under the register taps, and the hclk and tck trees
set tree_nets [list hclk tck]
foreach name [concat $flop_taps [lmap tap $receiver_taps {lindex $tap 0}]] {
  lappend tree_nets [$tap_net($name) getName]
}
set before [strip_snapshot]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
strip_legalize $before

# Far clock pins
# The tree builder leaves a few registers on upper-level nets of the tree,
# and hangs the tck lockup latches at the end of a long leaf. Routed, their
# clock pins saw up to 86 ps of slew at SS. Every register clock pin on a net
# that also drives clock buffers, or with more than STRIP_CTS_CLOCK_SLEW_PS of
# slew at SS on the placement estimate, moves to a buffer of its own at the
# centroid of its net's such pins, fed from the same net.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_slew_limit $::env(STRIP_CTS_CLOCK_SLEW_PS)
set far_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set upper 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
      set upper 1
      break
    }
  }
  set slew [get_property $pin slew_max_rise]
  if {!$upper && ($slew eq "" || $slew < $clock_slew_limit)} {
    continue
  }
  dict lappend far_pins [$net getName] $iterm
  puts [format "far clock pin %s, slew %.1f ps%s" [get_full_name $pin] $slew [expr {$upper ? ", on an upper-level net" : ""}]]
}
set before [strip_snapshot]
set far_count 0
dict for {name iterms} $far_pins {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $iterms]
  set buffer [place_buffer $trunk_master clk_far_$far_count [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  set out [new_net clk_far_${far_count}_out]
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $out
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  incr far_count
}
puts "far clock pins: [dict size $far_pins] groups, $far_count buffers"
strip_legalize $before

# Balance
# Every register tap is padded with delay buffers ahead of its buffer, so that
# its registers' mean arrival meets one target at both corners. The target
# lies STRIP_PE_LEAD_PS after the latest PE, whose pin counts with its
# insertion delay, averaged over the two corners, or on the latest register
# tap where that is later. Every PE is padded to that lead ahead of the
# target, as near as the steps allow. With the routed PE's view the clock pin
# is a small load, and routing moved the PEs only 2 to 5 ps against the
# registers, so the lead is 0. A lead of 10, 20 and 45 ps gave 1,467, 2,946
# and 6,413 hold buffers at this stage, against 648.
set pe_lead $::env(STRIP_PE_LEAD_PS)

# PE tap delay
# STRIP_PE_TAP_DELAY_PS puts a PE that far after the registers' target at
# both corners, in place of the lead on the level. It takes one value, a
# value for each corner (SS 31 FF 18), or such values for named PEs
# (pe4 {SS 19 FF 13}), the others keeping the lead. A PE is then later than
# its gaps by what the derate takes on the unshared clock of a path from its
# outputs, and the paths into the PE give up the same.
set pe_delay_setting [expr {[info exists ::env(STRIP_PE_TAP_DELAY_PS)] ? $::env(STRIP_PE_TAP_DELAY_PS) : ""}]
if {[llength $pe_delay_setting] == 1 || [lindex $pe_delay_setting 0] in $corners} {
  set every {}
  for {set k 0} {$k < $strip_pe_count} {incr k} {
    lappend every pe$k $pe_delay_setting
  }
  set pe_delay_setting $every
}
dict for {name values} $pe_delay_setting {
  if {![regexp {^pe([0-9]+)$} $name -> k] || $k >= $strip_pe_count} {
    utl::error FLW 24 "STRIP_PE_TAP_DELAY_PS names $name, which is no PE"
  }
  foreach corner $corners {
    if {[llength $values] == 1} {
      set pe_delay($name,$corner) $values
    } elseif {[dict exists $values $corner]} {
      set pe_delay($name,$corner) [dict get $values $corner]
    } else {
      utl::error FLW 23 "STRIP_PE_TAP_DELAY_PS gives $name no value for $corner"
    }
  }
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers under each tap and their mean clk arrival in ps at each corner.
# A PE counts as its pin's arrival plus its insertion delay, with no registers.
proc tap_table {} {
  global tap_of pe_insertion strip_pe_count corners
  array set count {}
  array set sum {}
  dict for {pin arrivals} [dict get [::clock_arrival::latencies] clk] {
    # tap_of holds database names, whose bus bits are escaped (data_q\[0\])
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![info exists tap_of($name)]} {
      continue
    }
    set tap $tap_of($name)
    incr count($tap)
    foreach corner $corners {
      set time [expr {1e12 * [dict get $arrivals $corner]}]
      set sum($tap,$corner) [expr {[info exists sum($tap,$corner)] ? $sum($tap,$corner) + $time : $time}]
    }
  }
  set table {}
  foreach tap [lsort [array names count]] {
    dict set table $tap count $count($tap)
    foreach corner $corners {
      dict set table $tap $corner [expr {$sum($tap,$corner) / $count($tap)}]
    }
  }
  for {set k 0} {$k < $strip_pe_count} {incr k} {
    set pin [sta::find_pin u_pe$k/clk]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
    dict set table pe$k count 0
    foreach corner $corners {
      dict set table pe$k $corner [expr {1e12 * [dict get $arrivals $corner] + $pe_insertion($corner)}]
    }
  }
  return $table
}

# The registers' mean arrival at each corner
proc register_mean {table} {
  global corners
  set total 0
  foreach corner $corners {
    set sum($corner) 0.0
  }
  dict for {tap row} $table {
    set count [dict get $row count]
    incr total $count
    foreach corner $corners {
      set sum($corner) [expr {$sum($corner) + $count * [dict get $row $corner]}]
    }
  }
  set mean {}
  foreach corner $corners {
    dict set mean $corner [expr {$sum($corner) / $total}]
  }
  return $mean
}

proc average {row} {
  return [expr {([dict get $row SS] + [dict get $row FF]) / 2}]
}

proc report_taps {table {output stdout}} {
  set mean [register_mean $table]
  puts $output [format "%-8s %9s %7s %7s %8s %8s" tap registers SS FF "SS-mean" "FF-mean"]
  dict for {tap row} $table {
    puts $output [format "%-8s %9d %7.1f %7.1f %+8.1f %+8.1f" $tap [dict get $row count] [dict get $row SS] [dict get $row FF] \
      [expr {[dict get $row SS] - [dict get $mean SS]}] [expr {[dict get $row FF] - [dict get $mean FF]}]]
  }
  puts $output [format "%-8s %9s %7.1f %7.1f" mean "" [dict get $mean SS] [dict get $mean FF]]
}

# Delay buffers ahead of a tap's buffer, listed from the trunk down
set delay_count 0
foreach tap [concat $taps $receiver_taps] {
  set delay_buffers([lindex $tap 0]) {}
}
proc pad_tap {name count} {
  global tap_buffer delay_master delay_count delay_buffers
  set input [$tap_buffer($name) findITerm A]
  lassign [$input getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$input getNet]
    set buffer [place_buffer $delay_master clk_delay_$delay_count [expr {$x - 500}] $y]
    set out [new_net clk_delay_${delay_count}_out]
    incr delay_count
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $input connect $out
    lappend delay_buffers($name) $buffer
  }
}

# Delay steps
# A BUFx2 in RVT on a tap's input adds about 25 ps at SS and 12.5 at FF. Its
# LVT twin has the same footprint and adds about 5.5 and 2 ps less, which is
# the fine step: a tap takes the number of buffers, and of LVT ones among
# them, that comes nearest the target at both corners. A tap's own tree and
# wires split between the corners otherwise than a buffer does, so no single
# count meets both.
set fast_delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set step(SS) 25.0
set step(FF) 12.5
set fine(SS) 5.5
set fine(FF) 2.0
set step_average [expr {($step(SS) + $step(FF)) / 2}]

proc fast_count {name} {
  global delay_buffers fast_delay_master
  set count 0
  foreach buffer $delay_buffers($name) {
    if {[$buffer getMaster] eq $fast_delay_master} {
      incr count
    }
  }
  return $count
}

set table [tap_table]
puts "before balancing:"
report_taps $table

# Target level, averaged over the corners
set level -1e9
dict for {name row} $table {
  set lead [expr {[dict get $row count] == 0 ? $pe_lead : 0.0}]
  set level [expr {max($level, [average $row] + $lead)}]
}

for {set round 0} {$round < 3} {incr round} {
  # Register taps aim at the registers' mean moved to the level along a buffer's split
  set mean [register_mean $table]
  set shift [expr {($level - [average $mean]) / $step_average}]
  foreach corner $corners {
    set target($corner) [expr {[dict get $mean $corner] + $shift * $step($corner)}]
  }
  puts [format "balance round %d: target %.1f ps at SS, %.1f at FF" $round $target(SS) $target(FF)]

  # Buffers to add and LVT ones among them, nearest the target at both
  # corners for a register tap and pe_lead ahead of the level for a PE, or
  # nearest the target and the PE tap delay at both corners
  set changes 0
  set before [strip_snapshot]
  dict for {name row} $table {
    set is_pe [expr {[dict get $row count] == 0}]
    set buffers [llength $delay_buffers($name)]
    set fast [fast_count $name]
    set delayed [info exists pe_delay($name,SS)]
    set extra [expr {$delayed ? ($pe_delay($name,SS) + $pe_delay($name,FF)) / 2 : 0.0}]
    set reach [expr {max(0, int(ceil(($level + $extra - [average $row]) / $step_average)) + 2)}]
    set best ""
    for {set added 0} {$added <= $reach} {incr added} {
      for {set fast_new 0} {$fast_new <= $buffers + $added} {incr fast_new} {
        foreach corner $corners {
          set time($corner) [expr {[dict get $row $corner] + $added * $step($corner) - ($fast_new - $fast) * $fine($corner)}]
        }
        if {$delayed} {
          set cost [expr {($time(SS) - $target(SS) - $pe_delay($name,SS)) ** 2 + ($time(FF) - $target(FF) - $pe_delay($name,FF)) ** 2}]
        } elseif {$is_pe} {
          set cost [expr {abs($level - $pe_lead - ($time(SS) + $time(FF)) / 2)}]
        } else {
          set cost [expr {($time(SS) - $target(SS)) ** 2 + ($time(FF) - $target(FF)) ** 2}]
        }
        if {$best eq "" || $cost < [lindex $best 0] - 0.01} {
          set best [list $cost $added $fast_new]
        }
      }
    }
    lassign $best cost added fast_new
    if {$added > 0} {
      pad_tap $name $added
    }
    set index 0
    foreach buffer $delay_buffers($name) {
      set master [expr {$index < $fast_new ? $fast_delay_master : $delay_master}]
      if {[$buffer getMaster] ne $master} {
        $buffer swapMaster $master
        incr changes
      }
      incr index
    }
    incr changes $added
  }
  if {$changes == 0} {
    break
  }
  strip_legalize $before
  estimate_parasitics -placement
  set table [tap_table]
  puts "balance round $round: $changes delay buffers added or swapped"
}
puts "after balancing:"
report_taps $table
set delay_total 0
set fast_total 0
foreach name [array names delay_buffers] {
  incr delay_total [llength $delay_buffers($name)]
  incr fast_total [fast_count $name]
}
puts "delay buffers: $delay_total, $fast_total of them LVT"

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(STRIP_REPORTS)
file mkdir $reports
report_corners $reports/cts_pre_repair.txt
report_clock_skew -setup -digits 1

# Repair
set before [strip_snapshot]
repair_timing -setup -repair_tns 100 -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
strip_legalize $before
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corners $reports/cts_summary.txt
set tap_report [open $reports/cts_taps.txt w]
puts $tap_report "# mean clk arrival in ps at a tap's registers, or at a PE's pin plus its insertion delay"
report_taps [tap_table] $tap_report
close $tap_report
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
source $flow_dir/port_clocks.tcl
strip_report_port_clocks $reports/cts_port_clocks.txt $pe_insertion(SS)
report_design_area

write_db $::env(STRIP_OUT)
