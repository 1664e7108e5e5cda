# PE placement: scan stitch, global placement, repair, detailed placement
read_db $::env(PE_BUILD)/pdn.odb

# Scan chains
# A wirelength-driven placement gives the flops' places for the stitch. The stitch edits the
# database directly, so it runs before timing is loaded. Chains 0 to 3 enter at the west end of
# the north edge and run east, 4 to 7 run back west.
global_placement -density 0.60
set chain_count 8
set chain_east {0 1 2 3}
set chain_bands {0 4 1 5 2 6 3 7}
set chain_in {scan_in[%d]}
set chain_out {scan_out[%d]}
set chain_map $::env(PE_BUILD)/scan_chains.txt
source flow/common/scan_stitch.tcl

source flow/common/asap7_lib.tcl
source flow/common/flow_checks.tcl
read_sdc_checked $::env(PE_SDC)
check_constrained
source flow/common/asap7_rc.tcl

# Cells kept from repair as in synthesis. The scan flops may change drive, never back to DFF.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}]

# Global placement
global_placement -density 0.60 -timing_driven -routability_driven

# Repair
# Every port that switches gets its own buffer, so the strip sees one pin load and one driver.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies
# Port and repair buffers come without supply connections, so the rules run again.
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
set reports $::env(PE_BUILD)/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area 0.0
set cells 0
set slvt 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
puts $summary "tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $summary "hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f [expr {$area - $macro_area}]]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * $area / $core_area}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "scan_flops [llength [get_cells -filter {ref_name =~ SDF*} *]]"
close $summary
puts [exec cat $reports/place_summary.txt]

source flow/common/net_names.tcl
write_db $::env(PE_BUILD)/place.odb
write_verilog $::env(PE_BUILD)/place.v
