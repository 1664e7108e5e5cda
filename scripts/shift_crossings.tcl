# Shift-mode slack between the strip's clocks, in sta, on the sign-off netlists and parasitics.
# The tester pulses clk, hclk and tck in phase in shift, so a phase error at the strip's pins
# comes out of these slacks (doc/integration.rst, Clocks).
#
#   FLOW_CORNER=SS|FF PE_OUT=build/signoff/pe STRIP_OUT=build/signoff/strip PE_SDC=sdc/pe.sdc \
#   sta -no_init -exit scripts/shift_crossings.tcl
#
# Loads the design as scripts/flat_timing.tcl does in shift mode (and prints its report), then:
#   at SS, the worst setup path from the registers (flops and lockup latches) of each clock to
#   those of each other clock;
#   at FF, the worst hold path from scan_en into the registers of hclk and of tck.
# Last lines: 'crossing shift CORNER setup|hold FROM-to-TO SLACK_PS START END'. A pair with no
# path prints 'none'; a session that loads nothing stops with an error.
set ::env(FLAT_MODE) shift
source scripts/flat_timing.tcl

proc crossing_line {check label path} {
    sta::set_report_path_format full_clock_expanded
    puts "\nWorst $check path, $label"
    sta::report_path_end $path
    return [format "crossing shift %s %s %s %.1f %s %s" $::corner $check $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set crossings {}
if {$corner eq "SS"} {
    foreach from {clk hclk tck} {
        foreach to {clk hclk tck} {
            if {$from eq $to} {
                continue
            }
            set paths [find_timing_paths -path_delay max -from [all_registers -clock $from] -to [get_clocks $to] \
                -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                lappend crossings "crossing shift $corner setup $from-to-$to none"
            } else {
                lappend crossings [crossing_line setup $from-to-$to [lindex $paths 0]]
            }
        }
    }
} else {
    foreach to {hclk tck} {
        set paths [find_timing_paths -path_delay min -from [get_ports scan_en] -to [get_clocks $to] \
            -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            lappend crossings "crossing shift $corner hold scan_en-to-$to none"
        } else {
            lappend crossings [crossing_line hold scan_en-to-$to [lindex $paths 0]]
        }
    }
}
puts ""
foreach line $crossings {
    puts $line
}
