# Incremental route and cell lists of an ECO step, shared by stage.tcl and stage_hold.tcl

proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
  }
  return $pins
}

proc wire_signature {wire} {
  set signature {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend signature [$wire getOpcode $i] [$wire getData $i]
  }
  return [join $signature ,]
}

proc write_lines {path lines} {
  set output [open $path w]
  foreach line $lines {
    puts $output [join $line " "]
  }
  close $output
}

# Hold buffers in front of one endpoint, up to the margin at FF. They are
# inserted one at a time, since rsz::repair_hold_pin stops here with a floating
# point exception.
proc eco_hold_buffers {pin margin} {
  for {set count 0} {$count < 6} {incr count} {
    set worst [lindex [find_timing_paths -to $pin -path_delay min -scenes FF] 0]
    if {[get_property $worst slack] >= $margin} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco1_hold -net_name eco1_hold_net
  }
  set slack [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes FF] 0] slack]
  puts [format "eco1: %d hold buffers at %s, hold at FF %.1f ps" $count [get_full_name $pin] $slack]
  return $count
}

# Cells new, resized or moved since the snapshot, and the cells of the snapshot that are gone
proc eco_cell_changes {before} {
  set added {}
  set resized {}
  set moved {}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend added [list $name $master]
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      lappend resized [list $name [lindex [dict get $before $name] 0] $master]
    } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name entry} $before {
    if {![dict exists $present $name]} {
      lappend removed [list $name [lindex $entry 0]]
    }
  }
  return [dict create added $added resized $resized moved $moved removed $removed]
}

# Route of the changed nets
# A net is touched if it is on a new, resized or moved cell, or has a pin
# more or fewer than before. A kept wire on a pin next to a new cell can leave
# the pin without access (DRT-1231), so every signal net with a pin within
# half a micron across and one row up or down of a changed cell is routed
# again as well. Clock nets keep their wires: routed again beside the new
# cells in a trial, the trunks moved the clock arrival at the west column by
# 15 ps and FF hold to -1.5 ps.
proc eco_route {before pins_before reports tag} {
  set block [ord::get_db_block]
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
  dict for {name count} [eco_net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $count} {
      dict set touched $name 1
    }
  }

  # Pins of the other cells in bins of 2 um
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {round(0.5 * $dbu)}]
  set reach_y [expr {round(0.27 * $dbu)}]
  set bin [expr {2 * $dbu}]
  set changed_names {}
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  array set pin_bins {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed_names [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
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
  set neighbors {}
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
            dict set neighbors $name 1
          }
        }
      }
    }
  }

  global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt

  # The wires are destroyed after the incremental global route, which would
  # otherwise route the neighbors again. Every other net keeps its wires, and a
  # signature of each shows afterwards whether the router left it as it was.
  set kept {}
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $touched $name] || [dict exists $neighbors $name]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    } elseif {$wire ne "NULL"} {
      dict set kept $name [wire_signature $wire]
    }
  }
  puts "$tag: [llength $changed] cells new, resized or moved; [dict size $touched] nets touched,\
    [dict size $neighbors] beside a changed cell; [llength $rerouted] nets to route, [dict size $kept] kept"

  detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set moved_wires {}
  dict for {name signature} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_signature $wire] ne $signature} {
      lappend moved_wires [list $name [[$block findNet $name] getSigType]]
    }
  }
  write_lines $reports/${tag}_nets_rerouted.txt $rerouted
  write_lines $reports/${tag}_wires_changed.txt $moved_wires
  puts "$tag: $violations router violations; the router changed the wires of [llength $moved_wires] of\
    [dict size $kept] kept nets"
  if {![design_is_routed]} {
    utl::error FLW 73 "nets left unrouted after $tag"
  }
  if {$violations > 0} {
    utl::error FLW 74 "$violations router violations after $tag ($reports/${tag}_drc.rpt)"
  }
  return [dict create touched [dict size $touched] neighbors [dict size $neighbors] \
    rerouted [llength $rerouted] kept [dict size $kept] wires_changed [llength $moved_wires]]
}
