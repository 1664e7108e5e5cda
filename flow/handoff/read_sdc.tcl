# An SDC read in sta with the hand-off netlist and one corner's views, and written back as sta holds it

# The kit's message suppressions are OpenROAD commands; sta has its own.
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}
source flow/common/asap7_lib.tcl
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

puts "read_sdc: $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "clocks: [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
write_sdc -no_timestamp $::env(HANDOFF_WRITTEN)
