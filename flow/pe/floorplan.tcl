# PE floorplan: outline, SRAM placement, rows and taps, pins
source flow/common/asap7_lef.tcl
source flow/common/asap7_lib.tcl
source flow/common/flow_checks.tcl

read_verilog $::env(PE_BUILD)/synth.v
link_design pe
read_sdc_checked $::env(PE_SDC)

# Outline
# The outline gives 54% utilization of the placed scan netlist and keeps the strip near 5:1
# (runs/pe_floorplan.rst).
set die_width 75.0
set die_height 129.5
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]

# SRAMs by master and hierarchy
set scratchpad {}
set field {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {u_lsu.u_bank([01])} $name -> bank]} {
        dict set scratchpad $bank $inst
    } elseif {$master eq "fakeram_32x46" && [regexp {u_field([01])} $name -> word]} {
        dict set field $word $inst
    }
}
if {[dict size $scratchpad] != 2 || [dict size $field] != 2} {
    error "floorplan: expected two scratchpad banks and two field SRAMs, found [dict keys $scratchpad] and [dict keys $field]"
}

# Scratchpad banks
# Both stand flush in the south corners. The west bank is mirrored, so the pin edges of both face
# the load/store unit between them.
set bank0 [dict get $scratchpad 0]
set bank1 [dict get $scratchpad 1]
set bank_width [ord::dbu_to_microns [[$bank1 getMaster] getWidth]]
place_macro -macro_name [$bank0 getName] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [$bank1 getName] -location [list [expr {$core_right - $bank_width}] $core_bottom] -orientation R0

# Field SRAMs
# They sit side by side at mid-height under the scheduler, pins facing a shared 10 um channel that
# carries the pick index to both and their fields down to the lanes.
set field0 [dict get $field 0]
set field1 [dict get $field 1]
set field_width [ord::dbu_to_microns [[$field1 getMaster] getWidth]]
set field_height [ord::dbu_to_microns [[$field1 getMaster] getHeight]]
set field_channel 10.0
set field_bottom [expr {0.27 * round(($core_bottom + $core_top - $field_height) / 2 / 0.27)}]
place_macro -macro_name [$field0 getName] \
    -location [list [expr {$core_middle - $field_channel / 2 - $field_width}] $field_bottom] -orientation MY
place_macro -macro_name [$field1 getName] \
    -location [list [expr {$core_middle + $field_channel / 2}] $field_bottom] -orientation R0

foreach inst [list $bank0 $bank1 $field0 $field1] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-28s %-3s %7.2f %7.2f %7.2f %7.2f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
check_macros [dict create [$bank0 getName] MY [$bank1 getName] R0 [$field0 getName] MY [$field1 getName] R0]

# Rows and taps
# A 2 um halo keeps cells off the SRAM pin edges, where hold buffers will go.
source flow/common/tap.tcl
set tap_master $flow_tap_master
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 2.0 -halo_width_y 2.0

# Pins
# Queue ports sit on M4 along the west and east edges above the banks, by lane, so that a link
# runs straight across the gap: west in0 faces east out1 of the PE to the west, and so on.
# Every group keeps the order valid, data from bit 0, credit, up.
proc place_pin_row {pins layer edge start step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set position $start
    foreach pin $pins {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
            north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
        }
        set size [expr {$edge eq "north" ? {0.024 0.24} : {0.24 0.024}}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

proc queue_pins {queue} {
    set pins [list ${queue}_valid]
    for {set bit 0} {$bit < 66} {incr bit} {
        lappend pins ${queue}_data\[$bit\]
    }
    lappend pins ${queue}_credit ${queue}_up
    return [lmap pin $pins {get_name [get_ports $pin]}]
}

# The groups spread over the edge from 4 um above the banks to 8 um below the north edge.
set track 0.048
set bank_top [ord::dbu_to_microns [[$bank0 getBBox] yMax]]
set span [expr {$die_height - 8.0 - ($bank_top + 4.0)}]
set step [expr {$track * floor($span / (4 * 69 + 3 * 4) / $track)}]
set group_gap [expr {4 * $step}]
set y [expr {0.012 + $track * ceil(($bank_top + 4.0) / $track)}]
foreach {west east} {in0 out1 out0 in1 in2 out3 out2 in3} {
    place_pin_row [queue_pins $west] M4 west $y $step
    set y [place_pin_row [queue_pins $east] M4 east $y $step]
    set y [expr {$y + $group_gap}]
}

# North edge, from west to east
# Chains 0 to 3 run east through the strip and 4 to 7 back west, so their ends face the next PE.
# The clock pin sits at the middle, under the strip's trunk tap.
set north {}
foreach pattern {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                 cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_error cfg_rdata* cfg_halted
                 rst_n scan_en test_mode
                 mbist_en mbist_write mbist_addr* mbist_data mbist_check mbist_clear mbist_fail*
                 scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
        lappend north $port
    }
}
set north [linsert $north [expr {[llength $north] / 2}] clk]
set north_step [expr {10 * $track}]
set x [expr {0.012 + round(($core_middle - [llength $north] * $north_step / 2) / $track) * $track}]
place_pin_row $north M5 north $x $north_step

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
    error "floorplan: pins without a place: $unplaced"
}

report_design_area
write_db $::env(PE_BUILD)/floorplan.odb
