# ECO 1 on the signed-off strip: new fan-in cones in place of the changed ones, legalized, repaired and routed incrementally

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
set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco1_

# Released parasitics, then the constraints, whose port budgets count from the
# clock arrivals that these parasitics give
foreach corner $corners {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
report_corners $reports/eco1_before.txt

# Cones from eco/eco1/cones.py
source $::env(ECO1_CONES)
puts "eco1: [llength $eco_endpoints] endpoints changed, [llength $eco_cells] cells in their new cones"

# Fill
# The finish stage places FILLER_* and FILLERxp5_* again; taps stay.
set fill_masters {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT ""} $vt]
  lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    if {[$master getName] ni $fill_masters} {
      utl::error FLW 60 "[$inst getName] is a spacer of [$master getName], which the finish stage does not place again"
    }
    incr fill
  }
}
remove_fillers
puts "eco1: $fill filler cells removed"

# Snapshot
global_route -start_incremental
set before [strip_snapshot]
set pins_before [eco_net_pins]

# Cone leaves in the database
proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 61 "no instance $name in the database"
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 62 "$name/$pin is not connected in the database"
  }
  return [$iterm getNet]
}

proc is_buffer {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

# The flow buffers every input port, some behind a hold buffer, so a port's
# signal is taken after the buffers that are its net's only load.
proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 63 "no connected port $name in the database"
  }
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer [$inst getMaster]]} {
      return $net
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return $net
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
  }
}

# Constants get a tie cell of their own next to the pin.
set ties 0
proc eco_tie {value} {
  global db block prefix ties
  if {$value eq "1"} {
    set master [$db findMaster TIEHIx1_ASAP7_75t_L]
    set pin H
  } elseif {$value eq "0"} {
    set master [$db findMaster TIELOx1_ASAP7_75t_L]
    set pin L
  } else {
    utl::error FLW 64 "constant '$value'"
  }
  incr ties
  set inst [odb::dbInst_create $block $master ${prefix}tie_$ties]
  set net [odb::dbNet_create $block ${prefix}tie_${ties}_net]
  [$inst findITerm $pin] connect $net
  return $net
}

proc eco_net {reference} {
  global block
  set kind [lindex $reference 0]
  switch $kind {
    net {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
      return $net
    }
    register - cell - macro {
      return [eco_pin_net [lindex $reference 1] [lindex $reference 2]]
    }
    port {
      return [eco_port_net [lindex $reference 1]]
    }
    const {
      return [eco_tie [lindex $reference 1]]
    }
  }
  utl::error FLW 65 "unknown cone reference '$reference'"
}

# New cells
foreach cell $eco_cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 66 "no master [dict get $cell master] for [dict get $cell name]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  if {$inst eq "NULL"} {
    utl::error FLW 67 "instance [dict get $cell name] exists already"
  }
}
foreach cell $eco_cells {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 68 "[dict get $cell master] has no pin $pin"
    }
    $iterm connect [eco_net $reference]
  }
}

# The scan stitch put a scan mux (scan_mux_*, functional data on B2) in front
# of D of every flop that has no scan twin, so B2 is the endpoint there.
proc functional_input {iterm} {
  set inst [$iterm getInst]
  if {[$inst findITerm SI] ne "NULL" || [[$iterm getMTerm] getName] ne "D"} {
    return $iterm
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match scan_mux_* [$driver getName]]} {
      return [$driver findITerm B2]
    }
    if {![is_buffer [$driver getMaster]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 77 "[$inst getName] has neither a scan input nor a scan mux"
}

# Endpoints move to their new cones. An output port moves its output buffer's input.
set released_nets {}
set endpoint_pins {}
set endpoint_iterms {}
foreach endpoint $eco_endpoints {
  set source [eco_net [dict get $endpoint source]]
  if {[dict get $endpoint kind] eq "port"} {
    set bterm [$block findBTerm [dict get $endpoint instance]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 69 "no connected port [dict get $endpoint instance]"
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    set buffer [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![is_buffer [$buffer getMaster]]
        || [llength [[$bterm getNet] getITerms]] != 1} {
      utl::error FLW 70 "port [dict get $endpoint instance] has no output buffer of its own"
    }
    set iterm [$buffer findITerm A]
  } else {
    set iterm [[eco_instance [dict get $endpoint instance]] findITerm [dict get $endpoint pin]]
    if {$iterm eq "NULL"} {
      utl::error FLW 71 "no pin [dict get $endpoint pin] on [dict get $endpoint instance]"
    }
  }
  lappend endpoint_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set iterm [functional_input $iterm]
  if {[$iterm getNet] ne "NULL"} {
    dict set released_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $source
  lappend endpoint_iterms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Dead logic
# Gates left driving nothing are removed, back through the old cones, their
# repair and hold buffers included. Registers, clock-tree cells, macros, taps
# and ports stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc is_removable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] ni {SIGNAL}} {
      if {[$net getSigType] eq "CLOCK"} {
        return 0
      }
      continue
    }
    if {[$iterm isOutputSignal] && [has_loads $net]} {
      return 0
    }
  }
  return 1
}

set removed {}
set work [dict keys $released_nets]
while {[llength $work] > 0} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_removable $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" && [$other getNet] ne $net} {
        lappend work [[$other getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach name [dict keys $released_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $removed] dead cells removed"

# Placement
# Each new cell starts at the mean of the placed drivers of its inputs and
# loads of its outputs, and the strip's legalization joins it to a region.
set unplaced {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]] && ![$inst isPlaced]} {
    lappend unplaced $inst
  }
}
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  set located {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst || ![$neighbor isPlaced]
            || !([$iterm isInputSignal] && [$other isOutputSignal] || [$iterm isOutputSignal] && [$other isInputSignal])} {
          continue
        }
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lappend located $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - $height / 2}]
  }
  foreach {inst x y} $located {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $located] == 0} {
    break
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  utl::error FLW 72 "[llength $unplaced] new cells have no placed neighbor, such as [[lindex $unplaced 0] getName]"
}
global_connect
strip_legalize $before

# Parasitics from placement
# The resizer refuses a mix of the released parasitics and estimates
# (EST-0104), so every net is estimated while the new cells are repaired.
# stage_hold.tcl reports the changed endpoints on extracted parasitics.
proc eco_nets {} {
  global block prefix endpoint_iterms
  set iterms {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend iterms {*}[$inst getITerms]
    }
  }
  foreach pin $endpoint_iterms {
    lappend iterms [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
  }
  set nets {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# Timing objects are found by pin: names of nets with escaped brackets and a
# hierarchy separator are not found by get_nets.
proc sta_net {name} {
  set net [[ord::get_db_block] findNet $name]
  set iterm [lindex [$net getITerms] 0]
  return [get_nets -of_objects [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

estimate_parasitics -placement
report_corners $reports/eco1_placed.txt

proc sta_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins [get_pins $name]
  }
  return $pins
}

proc worst_slack {pins delay scene} {
  set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc endpoint_slacks {label} {
  global endpoint_pins
  set pins [sta_pins $endpoint_pins]
  set setup [worst_slack $pins max SS]
  set hold [worst_slack $pins min FF]
  if {$setup eq "" || $hold eq ""} {
    utl::error FLW 76 "no timed path to the changed endpoints"
  }
  set line [format "%s: changed endpoints, worst setup at SS %.1f ps, worst hold at FF %.1f ps" $label $setup $hold]
  puts "eco1: $line"
  return $line
}
set slack_lines [list [endpoint_slacks "placed"]]

# Slew and capacitance of the new and changed nets
set nets [eco_nets]
foreach name $nets {
  rsz::repair_net_cmd [sta_net $name] 0 $::env(STRIP_ECO_SLEW_MARGIN) $::env(STRIP_ECO_SLEW_MARGIN)
}
puts "eco1: slew, capacitance and fanout repaired on [llength $nets] new and changed nets"

# Hold at the changed endpoints only
set hold_fixed {}
set untimed {}
foreach pin [sta_pins $endpoint_pins] {
  set slack [worst_slack $pin min FF]
  if {$slack eq ""} {
    lappend untimed [get_full_name $pin]
  } elseif {$slack < $::env(STRIP_ECO_HOLD_MARGIN_PS)} {
    eco_hold_buffers $pin $::env(STRIP_ECO_HOLD_MARGIN_PS)
    lappend hold_fixed [get_full_name $pin]
  }
}
puts "eco1: hold repaired at [llength $hold_fixed] changed endpoints; [llength $untimed] have no hold check: $untimed"
strip_legalize $before
estimate_parasitics -placement
lappend slack_lines [endpoint_slacks "repaired"]
report_corners $reports/eco1_repaired.txt

# Route
set route [eco_route $before $pins_before $reports eco1]

# Cell lists. The frozen check prints a removed cell's name with '.' between
# the levels of hierarchy and without the database's escapes.
set changes [eco_cell_changes $before]
write_lines $reports/eco1_cells_added.txt [dict get $changes added]
write_lines $reports/eco1_cells_removed.txt [dict get $changes removed]
write_lines $reports/eco1_cells_resized.txt [dict get $changes resized]
set frozen {}
foreach cell [dict get $changes removed] {
  lappend frozen [list [string map {\\ "" / .} [lindex $cell 0]]]
}
write_lines $reports/eco1_frozen_except.txt $frozen
set summary [list \
  "endpoints_changed [llength $eco_endpoints]" \
  "cells_added [llength [dict get $changes added]]" \
  "cells_removed [llength [dict get $changes removed]]" \
  "cells_resized [llength [dict get $changes resized]]" \
  "cells_moved [llength [dict get $changes moved]]" \
  "hold_repaired_endpoints [llength $hold_fixed]" \
  "nets_touched [dict get $route touched]" \
  "nets_beside_changed [dict get $route neighbors]" \
  "nets_rerouted [dict get $route rerouted]" \
  "nets_kept [dict get $route kept]" \
  "nets_kept_wires_changed [dict get $route wires_changed]" \
  {*}$slack_lines]
write_lines $reports/eco1_summary.txt $summary
foreach line $summary {
  puts "eco1: $line"
}
if {[llength [dict get $changes moved]] > 0} {
  utl::error FLW 75 "[llength [dict get $changes moved]] start cells moved, such as [lindex [dict get $changes moved] 0]"
}

write_db $::env(STRIP_OUT)
