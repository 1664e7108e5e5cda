# Picture of ECO 1 on the routed strip: the cells that the ECO added (both steps)
# highlighted over the signal wires. The picture shows the part of the die that holds the
# added cells, with a margin.
#
# ECO1_DB      final database of the ECO'd strip
# ECO1_REPORTS the ECO's reports folder (eco1_cells_added.txt, eco1_hold_cells_added.txt)
# ECO1_IMAGE   PNG to write

read_db $::env(ECO1_DB)
set block [ord::get_db_block]

proc eco1_image_names {path} {
  if {![file exists $path]} {
    error "eco1 image: $path is missing"
  }
  set names {}
  set f [open $path]
  while {[gets $f line] >= 0} {
    if {[string trim $line] eq ""} continue
    lappend names [lindex [regexp -inline {\S+} $line] 0]
  }
  close $f
  return $names
}

set reports $::env(ECO1_REPORTS)
set cells [concat [eco1_image_names $reports/eco1_cells_added.txt] \
               [eco1_image_names $reports/eco1_hold_cells_added.txt]]

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set dbu [$block getDbUnitsPerMicron]
set xmin 1e12; set ymin 1e12; set xmax -1e12; set ymax -1e12
set found 0
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1 image: added cell $name is not in the database"
  }
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  set xmin [expr {min($xmin, [$box xMin])}]
  set ymin [expr {min($ymin, [$box yMin])}]
  set xmax [expr {max($xmax, [$box xMax])}]
  set ymax [expr {max($ymax, [$box yMax])}]
  incr found
}
if {$found == 0} {
  error "eco1 image: no added cell"
}

# The added cells' area with a margin of 10 um, within the die, over the die's full height
set die [$block getDieArea]
set margin [expr {10 * $dbu}]
set x0 [expr {max([$die xMin], $xmin - $margin) / double($dbu)}]
set x1 [expr {min([$die xMax], $xmax + $margin) / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
puts [format "eco1 image: %d added cells, area %.1f %.1f %.1f %.1f um" $found $x0 $y0 $x1 $y1]
save_image -width 400 -area [list $x0 $y0 $x1 $y1] $::env(ECO1_IMAGE)
