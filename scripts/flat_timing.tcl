# Flat timing of the strip through every PE copy, in sta.
# Sign-off times each level alone, with the PE as a Liberty view at the top,
# so this run reads both final netlists and every copy's own parasitics.
# Environment: FLOW_CORNER (SS or FF), FLAT_MODE (func, shift, capture or
# mbist), PE_OUT and STRIP_OUT (sign-off output folders of the two levels)
# and PE_SDC (the PE's constraints, for its library-cell derates).
# The last lines read 'flat MODE CORNER setup|hold SCOPE SLACK_PS START END',
# which scripts/flat_summary.py collects.

set corner $::env(FLOW_CORNER)
set ::env(FLOW_VT) "LVT RVT SLVT"

# The kit's message suppressions are OpenROAD commands that sta lacks.
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}
source flow/common/asap7_lib.tcl

set pe_out $::env(PE_OUT)
set strip_out $::env(STRIP_OUT)
foreach netlist [list $pe_out/layout/final.v $strip_out/layout/final.v] {
    if {![file exists $netlist]} {
        error "flat_timing: $netlist is missing"
    }
}
read_verilog $pe_out/layout/final.v
read_verilog $strip_out/layout/final.v
link_design strip

# Parasitics, the top's and one copy of the PE's for each instance
read_spef $strip_out/parasitics/$corner.spef
foreach pe [get_cells u_pe*] {
    read_spef -path [get_full_name $pe] $pe_out/parasitics/$corner.spef
}

# Constraints of the mode, with the clock tree built
set sdc_mode $::env(FLAT_MODE)
if {$sdc_mode ni {func shift capture mbist}} {
    error "flat_timing: unknown mode $sdc_mode"
}
set ::clock_tree_built 1

# Port budgets against the strip's own registers
# The strip's sign-off takes the mean clock arrival over the strip's own
# registers, with each PE a macro. Flat, the same constraints would take in
# every PE register too, so at_mean_arrival is replaced once the constraints
# have loaded it: the reference is the strip register nearest the mean of
# the strip's registers, and the mean over all registers is printed beside it.
proc flat_reference {clock} {
    set_propagated_clock [get_clocks $clock]
    set own {}
    set all_sum 0.0
    set all_count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        set all_sum [expr {$all_sum + $arrival}]
        incr all_count
        if {![string match u_pe* [get_full_name $pin]]} {
            lappend own [list $pin $arrival]
        }
    }
    if {[llength $own] == 0} {
        error "flat_timing: no strip register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $own {lindex $item 1}]] / [llength $own]}]
    set best [lindex [lsort -real -index 1 [lmap item $own {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] 0]
    puts [format "port reference %s %s: strip register mean %.1f ps over %d, all registers %.1f ps over %d" $clock \
        [get_full_name [lindex $best 0]] $mean [llength $own] [expr {$all_sum / $all_count}] $all_count]
    return [list -clock $clock -reference_pin [lindex $best 0]]
}

rename source flat_source
proc source {args} {
    uplevel 1 [list flat_source {*}$args]
    if {[string match */sdc.tcl [lindex $args end]] && [info procs ::at_mean_arrival] ne ""} {
        proc ::at_mean_arrival {clock} {
            return [flat_reference $clock]
        }
    }
}
source sdc/strip.sdc
rename source {}
rename flat_source source
if {![info exists core_outside] || [lsearch $core_outside -reference_pin] < 0} {
    error "flat_timing: the port budgets have no reference pin"
}
set_propagated_clock [all_clocks]

# Library-cell derates of the PE
# The strip's constraints derate every cell by 5%, while the PE's sign-off
# derates the SRAM macros, which have a typical view only, by 10%. Those
# lines are taken from the PE's own constraints, so that the macros of every
# copy are timed as in the PE's sign-off. A derate that reaches no instance
# stops the run.
set pe_sdc $::env(PE_SDC)
set constraints [open $pe_sdc]
set pe_lines [split [read $constraints] "\n"]
close $constraints
set derated {}
foreach line $pe_lines {
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s+\[get_lib_cells\s+([^]\s]+)\]\s*$} \
            $line -> side factor pattern]} {
        if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
            error "flat_timing: unreadable library-cell derate in $pe_sdc: $line"
        }
        continue
    }
    set lib_cells [get_lib_cells -quiet $pattern]
    if {[llength $lib_cells] == 0} {
        error "flat_timing: no library cell $pattern for the derate in $pe_sdc"
    }
    set_timing_derate -$side $factor -cell_delay $lib_cells
    foreach lib_cell $lib_cells {
        dict set derated [get_name $lib_cell] $side $factor
    }
}
if {[dict size $derated] == 0} {
    error "flat_timing: no library-cell derate in $pe_sdc"
}
dict for {name factors} $derated {
    if {[dict size $factors] != 2} {
        error "flat_timing: $name has only a [dict keys $factors] derate in $pe_sdc"
    }
    set instances [llength [get_cells -quiet -hierarchical -filter "ref_name == $name" *]]
    if {$instances == 0} {
        error "flat_timing: the derate of $name reaches no instance"
    }
    puts [format "derate %s %s %s early %s late %s instances %d" $sdc_mode $corner $name \
        [dict get $factors early] [dict get $factors late] $instances]
}

# Reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_tns -digits 1

proc worst_path {label side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        error "flat_timing: no path for $label"
    }
    return [lindex $paths 0]
}

# One summary line, and the path in full above the summary
proc summary_line {check scope path} {
    puts "\nWorst $check path, $scope"
    sta::set_report_path_format full_clock_expanded
    sta::report_path_end $path
    return [format "flat %s %s %s %s %.1f %s %s" $::sdc_mode $::corner $check $scope [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# All paths and paths between registers
# Setup is judged at SS and hold at every corner. The port budgets count from
# the mean clock arrival of every register that the session sees, and flat
# that mean takes in the PEs' registers too, so port paths read differently
# here than at the strip alone. Paths between registers carry no such
# reference.
set registers [all_registers]
set checks {hold min}
if {$corner eq "SS"} {
    set checks {setup max hold min}
}
set lines {}
foreach {check side} $checks {
    lappend lines [summary_line $check all [worst_path "$check, all" $side]]
    set path [worst_path "$check between registers" $side -from $registers -to $registers]
    lappend lines [summary_line $check registers $path]
}

# Hold inside the PE copies
foreach register $registers {
    if {[regexp {^(u_pe\d+)/} [get_full_name $register] -> pe]} {
        lappend pe_registers($pe) $register
    }
}
set copies [llength [get_cells u_pe*]]
if {$copies == 0 || [array size pe_registers] != $copies} {
    error "flat_timing: registers found in [array size pe_registers] of $copies PE copies"
}
set pe_all {}
foreach pe [array names pe_registers] {
    lappend pe_all {*}$pe_registers($pe)
}
set internal [worst_path "hold between PE registers" min -from $pe_all -to $pe_all]
regexp {^(u_pe\d+)/} [get_full_name [get_property $internal startpoint]] -> start_pe
regexp {^(u_pe\d+)/} [get_full_name [get_property $internal endpoint]] -> end_pe
# The worst path between PE registers may run from one copy to another, and
# then each copy is searched on its own.
if {$start_pe ne $end_pe} {
    set internal ""
    foreach pe [lsort [array names pe_registers]] {
        set path [worst_path "hold inside $pe" min -from $pe_registers($pe) -to $pe_registers($pe)]
        if {$internal eq "" || [get_property $path slack] < [get_property $internal slack]} {
            set internal $path
        }
    }
}
lappend lines [summary_line hold pe-internal $internal]

# Hold across a PE boundary, between registers
set boundary [worst_path "hold across a PE boundary" min -from $registers -to $registers -through [get_pins u_pe*/*]]
lappend lines [summary_line hold pe-boundary $boundary]

puts ""
foreach line $lines {
    puts $line
}
