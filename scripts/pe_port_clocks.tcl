# Clock arrival at the routed PE's port registers, one corner a session
#
#   FLOW_VT="LVT RVT SLVT" FLOW_CORNER=FF PORT_DB=build/pe/final.odb PORT_SPEF=build/pe/final.spef \
#   PORT_SDC=build/pe/final_views_ff.sdc PORT_OUT=build/hold/pe_port_clocks_FF.txt \
#   openroad -no_init -no_splash -exit scripts/pe_port_clocks.tcl
#
# A register counts at the mid of its early and late derated arrival, as the
# strip's tap table counts its registers. The input queues' clock gates are
# listed but left out of the mean.

read_db $::env(PORT_DB)
source [file dirname [file normalize [info script]]]/../flow/common/asap7_lib.tcl
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Registers behind each group of ports
set seen {}
foreach {group direction patterns} {
  out_data  output {out*_valid out*_data*}
  in_credit output {in*_credit}
  in_data   input  {in*_valid in*_data*}
  out_in    input  {out*_credit out*_up in*_up}
} {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] ne $direction} {
      continue
    }
    if {$direction eq "output"} {
      set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
      set pins [lmap path $paths {get_property $path startpoint}]
    } else {
      set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
      set pins [lmap path $paths {get_property $path endpoint}]
    }
    foreach pin [lsort -unique $pins] {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      if {$clock_pin eq ""} {
        continue
      }
      dict set seen $group [get_full_name $port] [get_full_name $clock_pin] \
        [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
    }
  }
}
if {[dict size $seen] != 4} {
  utl::error FLW 80 "port registers found for [dict size $seen] of 4 groups"
}

# Table, with nominal arrivals in the last two columns
set derated $seen
unset_timing_derate
set output [open $::env(PORT_OUT) w]
puts $output "# $corner: group port clock_pin late early nominal_late nominal_early (ps)"
set registers {}
dict for {group ports} $derated {
  dict for {port pins} $ports {
    dict for {clock_pin range} $pins {
      set pin [get_pins $clock_pin]
      puts $output [join [list $group $port $clock_pin {*}[lmap time $range {format %.1f $time}] \
        [format %.1f [get_property $pin arrival_max_rise]] [format %.1f [get_property $pin arrival_min_rise]]] "\t"]
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set registers $clock_pin [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
      }
    }
  }
}
set values [dict values $registers]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set summary [format "%s port registers: %d, mean %.1f ps, from %.1f to %.1f" $corner [llength $values] $mean \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
puts $output "# $summary"
close $output
puts $summary
