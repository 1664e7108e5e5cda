# ASAP7 timing views of several corners in one session (FLOW_CORNERS, default SS FF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS FF"}]

define_corners {*}$corners
foreach corner $corners {
    set lib_dir $platform_dir/lib/NLDM
    foreach vt $::env(FLOW_VT) {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }

    # The fakeram views are typical only, so every corner reads the same file.
    foreach macro {fakeram_256x64 fakeram_32x46} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Slack of each corner, in ps, to the log and to a summary file
proc report_corners {summary} {
    set output [open $summary w]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach {name value} [list \
                setup_wns [sta::worst_slack_scene $scene max] \
                setup_tns [sta::total_negative_slack_scene_cmd $scene max] \
                hold_wns [sta::worst_slack_scene $scene min] \
                hold_tns [sta::total_negative_slack_scene_cmd $scene min]] {
            set line [format "%s %s_ps %.1f" $corner $name [expr {1e12 * $value}]]
            puts $output $line
            puts $line
        }
    }

    # Cells without taps and fill, and their area with the taps, as the placement summary counts them
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master getType] ne "CORE_WELLTAP"} {
            incr cells
        }
    }
    foreach line [list "cells $cells" [format "cell_area_um2 %.1f" $area]] {
        puts $output $line
        puts $line
    }
    close $output
}
