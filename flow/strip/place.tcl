# Strip placement, port buffers and electrical repair, with slow-corner timing at the end

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/regions.tcl
read_db $::env(STRIP_IN)
source $flow_dir/../common/asap7_lib.tcl
read_liberty $::env(STRIP_PE_LIB)
read_sdc $::env(STRIP_SDC)

source $flow_dir/../common/asap7_rc.tcl
# The platform gives M8 and M9, which carry only the grid, no resistance, and
# the drop analysis stops on that (PSM-0021). These are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $strip_min_layer-$strip_max_layer -clock M4-$strip_max_layer

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Cells first, then the pins beside them, then cells again
strip_join_regions
global_placement -skip_io -density $strip_place_density -pad_left 1 -pad_right 1
source $flow_dir/pins.tcl
# Not timing-driven: its buffers join no region and would be dropped anywhere
global_placement -density $strip_place_density -pad_left 1 -pad_right 1

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

strip_join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# Slow-corner setup repair, and the slews that it leaves
# The 30 ps margin covers what legalization takes from the scan enable tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 30
repair_design
strip_join_regions
detailed_placement
check_placement -verbose

# Reports
set reports $::env(STRIP_REPORTS)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]

# Cells without taps, as sign-off counts them, and the core's utilization with taps and PEs
set cells 0
set cell_area 0.0
set taps 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "taps %d" $taps]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]]

# Channel use: cells and taps over the row area of each region
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set row_area 0.0
  foreach row [$block getRows] {
    set r [$row getBBox]
    set w [expr {min([$r xMax], [$box xMax]) - max([$r xMin], [$box xMin])}]
    set h [expr {min([$r yMax], [$box yMax]) - max([$r yMin], [$box yMin])}]
    if {$w > 0 && $h > 0} {
      set row_area [expr {$row_area + double($w) * $h}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set b [$inst getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2}]
    set y [expr {([$b yMin] + [$b yMax]) / 2}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set used [expr {$used + [$master getArea]}]
    }
  }
  puts $summary [format "utilization_%s_pct %.1f (%.3f x %.3f um)" [$region getName] \
    [expr {100.0 * $used / $row_area}] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
    [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
}
close $summary
puts [exec cat $reports/place_summary.txt]

write_db $::env(STRIP_OUT)
