# PE global route, repair on its parasitics, antennas, detailed route
read_db $::env(PE_BUILD)/cts.odb
source flow/pe/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(PE_SDC)
source flow/common/asap7_rc.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}]
set reports $::env(PE_BUILD)/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

# Layers
# Signals route on M2 to M6 and the tree on M4 to M6. M1 carries only the cells' own pins.
# Global route reserves more of M2 and M3, where the pins are reached, and leaves M4 to M6
# mostly free, so that less of the detailed router's work piles up on the lower layers.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15

# Global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners $reports/grt_pre_repair.txt

# Repair on global-route parasitics
# Each repair is legalized and its nets routed again before the next one is judged.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# The rerouted nets can break a slew limit again, so the electrical repair runs once more.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt
check_placement -verbose
save_image -width 320 $reports/grt_layout.png

# Gate before detailed routing
# Global route stops on its own at any overflow. Setup and hold must be within PE_ROUTE_SLACK_PS
# of met at both corners.
estimate_parasitics -global_routing
report_corners $reports/grt_summary.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
write_db $::env(PE_BUILD)/grt.odb
set floor [expr {-1e-12 * $::env(PE_ROUTE_SLACK_PS)}]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        if {[sta::worst_slack_scene $scene $side] < $floor} {
            error "route: $corner $side slack [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene $side]}]] ps at global route, detailed routing not started"
        }
    }
}

# Antennas
# The ASAP7 technology LEF states no antenna rules, so this finds nothing unless the kit changes.
if {[check_antennas -report_file $reports/grt_antennas.txt] > 0} {
    repair_antennas -iterations 5 -jumper_only
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(PE_BUILD)/logs/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
    error "route: nets left unrouted"
}

report_design_area
write_db $::env(PE_BUILD)/route.odb
