# Clock trunk routed ahead of the signal nets, on a rule of its own (STRIP_CLOCK_ROUTE)

# Trunk nets: the clk port, the trunk, the delay buffers ahead of the taps
# and the taps' outputs, the PEs' clk pins among them
proc strip_trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {$name eq "clk" || [regexp {^clk_(trunk|delay|tap)_[a-z0-9]+_out$} $name]} {
      lappend nets $net
    }
  }
  return $nets
}

# Rule
# Double spacing on M4 and above halves the coupling to the buses beside the
# trunk. The width stays at the default: with double width on M4 as well, a
# tck leaf net in the west column came out of global route 355 um longer and
# 194 ps short of hold at FF.
create_ndr -name CLK_TRUNK -spacing {M4:M7 *2}
set trunk_rule [[ord::get_db_block] findNonDefaultRule CLK_TRUNK]
foreach net [strip_trunk_nets] {
  $net setNonDefaultRule $trunk_rule
}
puts "clock route: [llength [strip_trunk_nets]] trunk nets on CLK_TRUNK"

proc strip_wire_signature {wire} {
  set signature {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend signature [$wire getOpcode $i] [$wire getData $i]
  }
  return [join $signature ,]
}

# Detailed route of the trunk alone, on its guides from the last global
# route, then a global route of every other net around it. The router takes
# only nets that have guides, and the global router's net list stays set for
# the rest of the session, so this runs after the last full global route.
proc strip_route_trunk {reports} {
  global strip_trunk_signatures
  set block [ord::get_db_block]
  set trunk {}
  foreach net [strip_trunk_nets] {
    dict set trunk [$net getName] 1
  }
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $trunk [$net getName]]} {
      $net clearGuides
      lappend others $net
    }
  }
  detailed_route -output_drc $reports/clock_route_drc.rpt -verbose 1
  set unrouted 0
  set strip_trunk_signatures {}
  foreach net [strip_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
    } else {
      dict set strip_trunk_signatures [$net getName] [strip_wire_signature $wire]
    }
  }
  if {$unrouted > 0} {
    utl::error FLW 35 "$unrouted trunk nets left unrouted by the clock route"
  }
  puts "clock route: [dict size $strip_trunk_signatures] trunk nets routed, [detailed_route_num_drvs] violations left"

  foreach net $others {
    grt::add_net_to_route $net
  }
  global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion_clock.rpt
}

# Trunk nets whose wires the full detailed route changed
proc strip_check_trunk {reports} {
  global strip_trunk_signatures
  set changed {}
  foreach net [strip_trunk_nets] {
    set wire [$net getWire]
    set name [$net getName]
    if {$wire eq "NULL" || [strip_wire_signature $wire] ne [dict get $strip_trunk_signatures $name]} {
      lappend changed $name
    }
  }
  set output [open $reports/clock_route.txt w]
  puts $output "trunk_nets [dict size $strip_trunk_signatures]"
  puts $output "trunk_nets_changed [llength $changed]"
  foreach name $changed {
    puts $output "changed $name"
  }
  close $output
  puts "clock route: the detailed route changed the wires of [llength $changed] of [dict size $strip_trunk_signatures] trunk nets"
}
