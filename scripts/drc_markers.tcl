# Router markers of a routed database, read back from disk, listed by rule,
# layer and place.
#
#   MARKERS_DB=build/strip/eco.odb MARKERS_OUT=build/checks/markers/eco \
#   [MARKERS_ECO_CELLS=build/strip/reports/eco_cells.txt] [MARKERS_EXTRACT=1] \
#   openroad -no_init -no_splash -threads 4 -exit scripts/drc_markers.tcl
#
# Writes OUT.rpt (drt::check_drc's report) and OUT.tsv, one marker a line:
# rule, layer, box (um), place and sources. The place is the first that holds:
#   pe_pin      the box lies within 0.5 um of a pin shape of a macro (a PE copy)
#   pe_edge     the box lies within 1 um of a macro's outline
#   eco_cell    a source is, or the box lies within 0.5 um of, a cell that the
#               ECO added, resized or moved (MARKERS_ECO_CELLS)
#   clock       a source is a clock net
#   channel     any other place
# With MARKERS_EXTRACT=1 the database is extracted in the same session
# (extract_parasitics) and checked again into OUT_extracted.*, which shows
# whether extraction changes the routed wires.

set db_file $::env(MARKERS_DB)
set out $::env(MARKERS_OUT)
file mkdir [file dirname $out]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      lappend macro_pins [list [$iterm getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
  }
}
set eco_cells {}
set eco_boxes {}
if {[info exists ::env(MARKERS_ECO_CELLS)] && $::env(MARKERS_ECO_CELLS) ne ""} {
  set fd [open $::env(MARKERS_ECO_CELLS)]
  foreach name [split [string trim [read $fd]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    dict set eco_cells $name 1
    set box [$inst getBBox]
    lappend eco_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  close $fd
}
puts "drc_markers: [llength $macros] macros with [llength $macro_pins] connected pins, [dict size $eco_cells] ECO cells"

proc near {box others reach first} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign [lrange $other $first end] ox0 oy0 ox1 oy1
    if {$x0 <= $ox1 + $reach && $x1 >= $ox0 - $reach && $y0 <= $oy1 + $reach && $y1 >= $oy0 - $reach} {
      return 1
    }
  }
  return 0
}

proc near_edge {box macros reach} {
  lassign $box x0 y0 x1 y1
  foreach macro $macros {
    lassign [lrange $macro 1 end] mx0 my0 mx1 my1
    if {$x0 > $mx1 + $reach || $x1 < $mx0 - $reach || $y0 > $my1 + $reach || $y1 < $my0 - $reach} {
      continue
    }
    # inside the outer ring, and not deep inside the macro
    if {$x0 < $mx0 + $reach || $x1 > $mx1 - $reach || $y0 < $my0 + $reach || $y1 > $my1 - $reach} {
      return 1
    }
  }
  return 0
}

proc classify {report tsv} {
  global block dbu macros macro_pins eco_cells eco_boxes
  set fd [open $report]
  set lines [split [read $fd] "\n"]
  close $fd
  set rows {}
  set rule ""
  set srcs ""
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> rule]} {
      set srcs ""
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> srcs]} {
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      set place channel
      set clock 0
      set eco 0
      foreach src $srcs {
        if {[regexp {^net:(.*)$} $src -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
          }
        } elseif {[regexp {^inst:(.*)$} $src -> name] && [dict exists $eco_cells $name]} {
          set eco 1
        }
      }
      if {[near $box $macro_pins [expr {round(0.5 * $dbu)}] 1]} {
        set place pe_pin
      } elseif {[near_edge $box $macros [expr {round(1.0 * $dbu)}]]} {
        set place pe_edge
      } elseif {$eco || [near $box $eco_boxes [expr {round(0.5 * $dbu)}] 0]} {
        set place eco_cell
      } elseif {$clock} {
        set place clock
      }
      lappend rows [join [list $rule $layer $x0 $y0 $x1 $y1 $place $srcs] "\t"]
    } elseif {[string trim $line] ne "" && ![regexp {congestion information} $line]} {
      utl::error FLW 60 "drc_markers: unparsed line in $report: $line"
    }
  }
  set fd [open $tsv w]
  puts $fd "rule\tlayer\tx0\ty0\tx1\ty1\tplace\tsources"
  foreach row $rows {
    puts $fd $row
  }
  close $fd
  puts "drc_markers: [llength $rows] markers in $report"
  return [llength $rows]
}

drt::check_drc -output_file $out.rpt
classify $out.rpt $out.tsv

if {[info exists ::env(MARKERS_EXTRACT)] && $::env(MARKERS_EXTRACT) eq "1"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  drt::check_drc -output_file ${out}_extracted.rpt
  classify ${out}_extracted.rpt ${out}_extracted.tsv
}
