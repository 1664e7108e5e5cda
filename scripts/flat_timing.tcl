# Flat timing of the strip through every PE copy, in sta.
# Sign-off times each level alone, with the PE as a Liberty view at the top,
# so this run reads both final netlists and every copy's own parasitics.
# Environment: FLOW_CORNER (SS or FF), FLAT_MODE (func, shift, capture or
# mbist), PE_OUT and STRIP_OUT (sign-off output folders of the two levels).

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
set ::clock_tree_built 1
source sdc/strip.sdc
set_propagated_clock [all_clocks]

# Results
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
puts "flat $sdc_mode $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Between registers
# The port budgets count from the mean clock arrival of every register that
# the session sees, and flat that mean takes in the PEs' registers too, so
# port paths read differently here than at the strip alone. Paths between
# registers, across the PE boundary among them, carry no such reference.
set registers [all_registers]
foreach side {max min} {
    set paths [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "flat_timing: no $side path between registers"
    }
    set path [lindex $paths 0]
    puts [format "flat $sdc_mode $corner between registers %s %.1f ps, %s to %s" $side \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay min -from $registers -to $registers -group_path_count 3 -format full_clock_expanded
