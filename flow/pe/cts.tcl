# PE clock tree, timing repair at the slow and fast corners, detailed placement
read_db $::env(PE_BUILD)/place.odb
source flow/pe/corners.tcl
read_sdc $::env(PE_SDC)
source flow/common/asap7_rc.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers, so their clock pins come off the clock net now and join the register tree below.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Tree
# With two corners loaded the builder stops on its dummy loads (CTS-0118), so it runs without them.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Each SRAM takes the leaf net of the ungated tree whose buffer stands nearest its clock pin.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0} {
        continue
    }
    set ungated 1
    set stage $driver
    while {$stage ne "NULL"} {
        if {![string match BUF* [[$stage getMaster] getName]]} {
            set ungated 0
            break
        }
        set stage [[[$stage findITerm A] getNet] getFirstOutput]
        if {$stage ne "NULL"} {
            set stage [$stage getInst]
        }
    }
    if {$ungated} {
        lappend leaves [list $net {*}[$driver getLocation]]
    }
}
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen $net
        }
    }
    $pin connect $chosen
    puts "[[$pin getInst] getName]/clk on [$chosen getName], [format %.1f [ord::dbu_to_microns $best]] um from its buffer"
}

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(PE_BUILD)/reports
file mkdir $reports
report_corners $reports/cts_pre_repair.txt

# Repair
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corners $reports/cts_summary.txt
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area

write_db $::env(PE_BUILD)/cts.odb
