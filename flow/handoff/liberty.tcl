# Timing view of one level at one corner (FLOW_CORNER), from the final database and its extracted parasitics
read_db $::env(HANDOFF_DB)
source flow/common/asap7_lib.tcl
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# write_timing_model adds the driving cell's delay to every arc and counts the output load twice, so the
# view is written from a copy of the SDC without set_driving_cell and set_load.
set constraints [open $::env(HANDOFF_SDC)]
set text [read $constraints]
close $constraints
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(set_driving_cell|set_load)\s}]
if {[lsearch -regexp $lines {set_driving_cell|set_load}] >= 0} {
    error "set_driving_cell or set_load is left in $::env(HANDOFF_SDC) where it can't be taken out line by line"
}
set model_sdc $::env(HANDOFF_MODEL_SDC)
set output [open $model_sdc w]
puts $output [join $lines "\n"]
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

source $::env(HANDOFF_TIMING_VIEW)
write_timing_view $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
