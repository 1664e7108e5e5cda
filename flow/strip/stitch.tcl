# Strip scan stitch on the placed database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/regions.tcl
source $flow_dir/legalize.tcl
read_db $::env(STRIP_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set before [strip_snapshot]
set chain_count 4
set pe_chains 8
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
# The TAP's scan muxes take the scan enable after its port buffer, which
# placement's buffer_ports puts between every input port and its logic, so
# that the port meets nothing but that buffer.
set scan_enable_port_net [[$block findBTerm scan_en] getNet]
set scan_enable_loads [$scan_enable_port_net getITerms]
if {[llength $scan_enable_loads] != 1
    || ![string match BUF* [[[[lindex $scan_enable_loads 0] getInst] getMaster] getName]]} {
  utl::error FLW 90 "port scan_en does not drive one buffer alone: [llength $scan_enable_loads] pins on its net"
}
set scan_enable ""
foreach iterm [[[lindex $scan_enable_loads 0] getInst] getITerms] {
  if {[$iterm isOutputSignal]} {
    set scan_enable [$iterm getNet]
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  utl::error FLW 91 "scan_en's port buffer drives no net"
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port behind a register's clock pin, through buffers and inverters
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    return ""
  }
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [clock_port [$iterm getNet]]
    }
  }
  return ""
}

# Nearest-neighbor walk from a point through a list of {instances x y}
proc walk {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order {*}[lindex $flop 0]
    lassign [lrange $flop 1 2] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Near-equal slices of a list, the larger ones last
proc slices {items count} {
  set result {}
  set start 0
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set size [expr {$total / $count + ($part >= $count - $total % $count ? 1 : 0)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# Flop whose D a flop's output reaches through buffers and inverters
proc next_stage {inst {depth 0}} {
  set pin [expr {$depth == 0 ? "QN" : "Y"}]
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    set sink [$iterm getInst]
    set master [[$sink getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^(SDF|DFFASR)} $master]} {
      return $sink
    }
    if {$depth < 2 && [regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
      set found [next_stage $sink [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# A first stage that has no second stage behind it in the run moves off the
# end, so that a run never ends on one.
proc keep_synchronizers {order} {
  set last [lindex $order end]
  if {[llength $order] > 1 && [string match *first_stage* [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }
  return $order
}

# Flops by clock domain and place
set pe_x0 {}
for {set k 0} {$k < $strip_pe_count} {incr k} {
  set box [[$block findInst u_pe$k] getBBox]
  lappend pe_x0 [$box xMin]
  set pe_width [$box getDX]
}
set split_x {}
foreach x $pe_x0 {
  lappend split_x [expr {$x + $pe_width / 2}]
}

# A synchronizer's two stages stay together on a chain, first stage first,
# so that the first stage's output reaches no other flop.
foreach inst [$block getInsts] {
  if {[string match *first_stage* [$inst getName]]} {
    set second [next_stage $inst]
    if {$second ne "" && [$second getGroup] eq [$inst getGroup]} {
      set first_stage($inst) $second
      set second_stage($second) $inst
    }
  }
}
puts "synchronizers kept in pairs: [array size first_stage]"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFFASR* $master]} {
    continue
  }
  lassign [center [$inst getBBox]] x y
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {[info exists second_stage($inst)]} {
    continue
  }
  set members [list $inst]
  if {[info exists first_stage($inst)]} {
    lappend members $first_stage($inst)
  }
  set group [[$inst getGroup] getName]
  set segment [expr {$group eq "west" ? -1 : $group eq "east" ? $strip_pe_count - 1 : -1}]
  if {[regexp {^gap(\d+)$} $group -> k]} {
    set segment $k
  } elseif {[string match north* $group]} {
    set segment -1
    foreach split $split_x {
      if {$x >= $split} {
        incr segment
      }
    }
  }
  lappend flops($segment,$domain) [list $members $x $y]
}

# Links of the RTL chains: the PE scan input that each run of top flops
# precedes, and the net that now feeds it
proc pe_input {k index} {
  return [[[ord::get_db_block] findInst u_pe$k] findITerm "scan_in\[$index\]"]
}

set latch_count 0
proc add_latch {clock_net x y} {
  global block latch_master latch_count
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latch_count"]
  incr latch_count
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock_net
  return $latch
}

# TAP flops with asynchronous reset get a scan mux in front of D
set scan_enable_n [odb::dbNet_create $block scan_en_n_tap]
set mux_count 0
proc scan_input {inst} {
  global block mux_master inverter_master scan_enable scan_enable_n mux_count
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    return $si
  }
  lassign [$inst getLocation] x y
  if {[llength [$scan_enable_n getITerms]] == 0} {
    set inverter [odb::dbInst_create $block $inverter_master scan_en_n_tap_inv]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $scan_enable_n
  }
  set mux [odb::dbInst_create $block $mux_master "scan_mux_$mux_count"]
  incr mux_count
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  set d [$inst findITerm D]
  set functional [$d getNet]
  $d disconnect
  set mux_out [odb::dbNet_create $block "[$mux getName]_y"]
  [$mux findITerm Y] connect $mux_out
  $d connect $mux_out
  [$mux findITerm A1] connect $scan_enable
  [$mux findITerm B1] connect $scan_enable_n
  [$mux findITerm B2] connect $functional
  return [$mux findITerm A2]
}

proc flop_output {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Threads a run of flops from the net that now feeds a PE scan input to that
# input. Each run of one clock domain is closed by a lockup latch on that
# domain's clock, and a run that leaves a PE opens with one on clk.
set map_lines {}
proc thread {chain from_pe runs input} {
  global block clock_net parity position map_lines
  set net [$input getNet]
  $input disconnect
  lassign [center [$input getBBox]] x_in y_in
  if {$from_pe} {
    lassign [center [[driver $net] getBBox]] x y
    set latch [add_latch $clock_net(clk) $x $y]
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block "[$latch getName]_q"]
    [$latch findITerm Q] connect $net
  }
  set last_run ""
  foreach {domain order} $runs {
    if {[llength $order] > 0} {
      set last_run $domain
    }
  }
  foreach {domain order} $runs {
    if {[llength $order] == 0} {
      continue
    }
    foreach inst $order {
      [scan_input $inst] connect $net
      lappend map_lines [list $chain $position [$inst getName] $parity]
      incr position
      set parity [expr {1 - $parity}]
      set net [flop_output $inst]
    }
    lassign [center [[lindex $order end] getBBox]] x y
    if {$domain eq $last_run} {
      lassign [list $x_in $y_in] x y
    }
    set latch [add_latch $clock_net($domain) $x $y]
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block "[$latch getName]_q"]
    [$latch findITerm Q] connect $net
  }
  $input connect $net
}

proc pass_pe {chain k index} {
  global parity position map_lines pe_map
  foreach {name inverted} [dict get $pe_map $index] {
    lappend map_lines [list $chain $position u_pe$k/$name [expr {$parity ^ $inverted}]]
    incr position
  }
  set parity [expr {$parity ^ ([llength [dict get $pe_map $index]] / 2 % 2)}]
}

foreach domain {clk hclk tck} {
  set clock_net($domain) [[$block findBTerm $domain] getNet]
}

# PE chain map: instance and parity by position
set pe_map {}
set map_file [open $::env(STRIP_PE_CHAINS)]
foreach line [split [read $map_file] "\n"] {
  if {[string match #* $line] || [llength $line] < 4} {
    continue
  }
  lassign $line index position name inverted
  dict lappend pe_map $index $name $inverted
}
close $map_file
for {set index 0} {$index < $pe_chains} {incr index} {
  puts "PE chain $index: [expr {[llength [dict get $pe_map $index]] / 2}] flops"
}

# Shares: a quarter of each segment for every chain, split between the
# eastward and the westward pass in the gaps
# The chains enter on clk, since a scan input is timed against clk.
set domains {clk hclk tck}
foreach key [array names flops] {
  lassign [split $key ,] segment domain
  set members [lsort -integer -decreasing -index 2 $flops($key)]
  set parts [expr {$segment < 0 || $segment == $strip_pe_count - 1 ? $chain_count : 2 * $chain_count}]
  set part 0
  foreach slice [slices $members $parts] {
    set share($segment,$domain,$part) $slice
    incr part
  }
}

proc runs {segment part x y} {
  global share domains
  set result {}
  foreach domain $domains {
    if {[info exists share($segment,$domain,$part)]} {
      set order [keep_synchronizers [walk $share($segment,$domain,$part) $x $y]]
      lappend result $domain $order
      if {[llength $order] > 0} {
        lassign [center [[lindex $order end] getBBox]] x y
      }
    }
  }
  return $result
}

# A chain leaves PE0 straight for its scan output, as the RTL wires it. A
# lockup latch there would launch on the falling edge, half a shift cycle
# into the output budget.
set last [expr {$strip_pe_count - 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  set parity 0
  set back [expr {$chain + $chain_count}]

  # West column, then PE0 to PE7 eastward
  set input [pe_input 0 $chain]
  lassign [center [[$block findBTerm "scan_in\[$chain\]"] getBBox]] x y
  thread $chain 0 [runs -1 $chain $x $y] $input
  pass_pe $chain 0 $chain
  for {set k 0} {$k < $last} {incr k} {
    set input [pe_input [expr {$k + 1}] $chain]
    lassign [center [[[$block findInst u_pe$k] findITerm "scan_out\[$chain\]"] getBBox]] x y
    thread $chain 1 [runs $k [expr {2 * $chain}] $x $y] $input
    pass_pe $chain [expr {$k + 1}] $chain
  }

  # East column, then PE7 to PE0 westward
  set input [pe_input $last $back]
  lassign [center [[[$block findInst u_pe$last] findITerm "scan_out\[$chain\]"] getBBox]] x y
  thread $chain 1 [runs $last $chain $x $y] $input
  pass_pe $chain $last $back
  for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
    set input [pe_input $k $back]
    lassign [center [[[$block findInst u_pe[expr {$k + 1}]] findITerm "scan_out\[$back\]"] getBBox]] x y
    thread $chain 1 [runs $k [expr {2 * $chain + 1}] $x $y] $input
    pass_pe $chain $k $back
  }
  puts "strip chain $chain: $position flops"
}
puts "lockup latches $latch_count, scan muxes $mux_count"

# Every top flop must be on a chain
set mapped {}
foreach line $map_lines {
  dict set mapped [lindex $line 2] 1
}
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDF* $master] || [string match DFFASR* $master]) && ![dict exists $mapped [$inst getName]]} {
    incr missing
  }
}
if {$missing > 0} {
  utl::error FLW 10 "$missing flops on no chain"
}

set map [open $::env(STRIP_CHAINS) w]
puts $map "# strip scan chains, written by flow/strip/stitch.tcl"
puts $map "# chain position instance inverted: inverted is 1 where the bit at scan_in reaches the flop inverted"
foreach line $map_lines {
  puts $map [join $line " "]
}
close $map

strip_legalize $before
check_placement -verbose

write_db $::env(STRIP_OUT)
