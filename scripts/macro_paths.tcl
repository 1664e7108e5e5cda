# Worst paths launched by an SRAM macro in flat timing, with the derate on the macro's read arc.
#
#   FLOW_CORNER=SS|FF FLAT_MODE=func PE_OUT=build/signoff/pe STRIP_OUT=build/signoff/strip PE_SDC=sdc/pe.sdc \
#   sta -no_init -exit scripts/macro_paths.tcl
#
# Loads the design as scripts/flat_timing.tcl does (and prints its report), then prints the worst hold
# path that starts at a macro and, at SS, the worst setup path. For the macro's clock-to-output arc on
# each path it gives the delay that the path uses and the delay with the macro's derate set to 1, whose
# ratio is the derate of the run. The macro keeps the derate of 1 on that side, and the hold path that
# follows the setup path at SS reads the other side. Last lines:
# 'macro MODE CORNER setup|hold SLACK_PS CLOCK_PIN OUTPUT_PIN path DELAY_PS library DELAY_PS ratio R'.
source scripts/flat_timing.tcl

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *]
if {[llength $macros] == 0} {
    error "macro_paths: no SRAM macro in the design"
}

# Clock-to-output delay of one macro pin, from the pins' arrivals (the macro has one clock)
proc arc_delay {clock_pin output_pin side} {
    set launch [get_property $clock_pin arrival_${side}_rise]
    return [list [expr {[get_property $output_pin arrival_${side}_rise] - $launch}] \
        [expr {[get_property $output_pin arrival_${side}_fall] - $launch}]]
}

proc macro_line {check side path} {
    sta::set_report_path_format full_clock_expanded
    puts "\nWorst $check path from an SRAM macro"
    sta::report_path_end $path
    set output [lindex [get_property $path points] 0]
    set output_pin [get_property $output pin]
    set macro [get_cells -of_objects $output_pin]
    set clock_pin [get_pins [get_full_name $macro]/clk]

    # The transition of the path, and the same arc with the macro's derate set to 1
    set launch [get_property $clock_pin arrival_${side}_rise]
    set path_delay [expr {[get_property $output arrival] - $launch}]
    set derated [arc_delay $clock_pin $output_pin $side]
    set edge [expr {abs([lindex $derated 0] - $path_delay) < abs([lindex $derated 1] - $path_delay) ? 0 : 1}]
    set lib_cell [get_lib_cells -of_objects $macro]
    set derate_side [expr {$side eq "min" ? "early" : "late"}]
    set_timing_derate -$derate_side 1.0 -cell_delay $lib_cell
    set library [lindex [arc_delay $clock_pin $output_pin $side] $edge]
    return [list [get_full_name $clock_pin] [get_full_name $output_pin] $path_delay $library]
}

set checks {hold min}
if {$corner eq "SS"} {
    set checks {setup max hold min}
}
set lines {}
foreach {check side} $checks {
    set paths [find_timing_paths -path_delay $side -from $macros -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "macro_paths: no $check path from a macro"
    }
    # A derate change frees the path, so its slack is read first.
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lassign [macro_line $check $side $path] from to path_delay library
    lappend lines [format "macro %s %s %s %.1f %s %s path %.2f library %.2f ratio %.3f" $sdc_mode $corner $check \
        $slack $from $to $path_delay $library [expr {$path_delay / $library}]]
}
puts ""
foreach line $lines {
    puts $line
}
