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
# The Liberty view gives it as max_clock_tree_path, but a view written with
# ideal clocks has none in its arcs, and STRIP_PE_INSERTION_PS says so.
foreach corner $corners {
  if {[info exists ::env(STRIP_PE_INSERTION_PS)] && $::env(STRIP_PE_INSERTION_PS) ne ""} {
    set pe_insertion($corner) $::env(STRIP_PE_INSERTION_PS)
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
foreach tap $taps {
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
  global trunk_master trunk_y trunk_count tap_buffer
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
foreach name $flop_taps {
  lappend tree_nets [$tap_net($name) getName]
}
set before [strip_snapshot]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
strip_legalize $before

# Balance
# Each tap's mean arrival, over the slow and the fast corner, is padded with
# delay buffers ahead of its buffer up to the latest one. A PE's pin counts
# with its insertion delay and pe_lead more, so that it is clocked ahead of
# the registers. About 22 ps of the lead cover the vias down to the PE's
# clock pin, which the placement estimate leaves out and which made the PEs
# that much later against the registers once routed. The rest is for the
# ports that feed a PE with no register in between, whose hold check counts
# from the registers' mean arrival.
set pe_lead 45.0
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tap_arrivals {{corners {SS FF}} {lead 0.0}} {
  global tap_of pe_insertion strip_pe_count
  set sums {}
  dict for {pin arrivals} [dict get [::clock_arrival::latencies] clk] {
    set name [sta::get_full_name [$pin instance]]
    if {![info exists tap_of($name)]} {
      continue
    }
    set times [lmap corner $corners {dict get $arrivals $corner}]
    dict lappend sums $tap_of($name) [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  for {set k 0} {$k < $strip_pe_count} {incr k} {
    set pin [sta::find_pin u_pe$k/clk]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
    set times [lmap corner $corners {expr {[dict get $arrivals $corner] + 1e-12 * $pe_insertion($corner)}}]
    dict set sums pe$k [list [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times] + $lead}]]
  }
  set means {}
  dict for {name values} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc report_taps {means} {
  dict for {name mean} $means {
    puts [format "tap %-6s %7.1f ps" $name $mean]
  }
}

set means [tap_arrivals {SS FF} $pe_lead]
foreach corner {SS FF} {
  puts "at $corner:"
  report_taps [tap_arrivals $corner]
}

# Delay buffers ahead of a tap's buffer
set delay_count 0
proc pad_tap {name count} {
  global tap_buffer delay_master delay_count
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
  }
}

# A BUFx2 on a tap's input adds about 25 ps at SS and 11 at FF. Only whole
# steps are added, so that no tap overtakes the latest one.
set delay_step 18.0
for {set round 0} {$round < 3} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  set before [strip_snapshot]
  dict for {name mean} $means {
    set count [expr {int(($latest - $mean) / $delay_step)}]
    if {$count > 0} {
      pad_tap $name $count
      incr padded $count
    }
  }
  if {$padded == 0} {
    break
  }
  strip_legalize $before
  estimate_parasitics -placement
  set means [tap_arrivals {SS FF} $pe_lead]
  puts "balance round $round: $padded delay buffers"
}
foreach corner {SS FF} {
  puts "at $corner:"
  report_taps [tap_arrivals $corner]
}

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
puts $tap_report "# tap, mean clk arrival at its registers or PE pin in ps, SS and FF"
set fast [tap_arrivals FF]
dict for {name mean} [tap_arrivals SS] {
  puts $tap_report [format "%-6s %7.1f %7.1f" $name $mean [dict get $fast $name]]
}
close $tap_report
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area

write_db $::env(STRIP_OUT)
