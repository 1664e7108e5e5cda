# Strip fill, final checks, hand-off files and parasitics

set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(STRIP_IN)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
set reports $::env(STRIP_REPORTS)
file mkdir $reports

# Fill
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# Checks
if {![design_is_routed]} {
  utl::error FLW 40 "nets left unrouted"
}
set antennas [check_antennas -report_file $reports/final_antennas.txt]
if {$antennas > 0} {
  utl::error FLW 41 "$antennas nets break the antenna rules"
}
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

# Hand-off files
# The database and the DEF are written ahead of extraction, which drops the router's patches.
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
set out [file rootname $::env(STRIP_OUT)]
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [lsort -unique $physical] $out.v

# Extraction and timing
# The kit has one set of extraction rules, so both corners read the same file.
source $flow_dir/../common/asap7_rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef
foreach corner $corners {
  read_spef -corner $corner $out.spef
}
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
report_corners $reports/final_summary.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -setup -digits 1 > $reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/final_skew.txt
source $flow_dir/port_clocks.tcl
strip_report_port_clocks $reports/final_port_clocks.txt [strip_pe_insertion $pe_lib(SS)]
