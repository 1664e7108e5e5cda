# Parasitics of the routed strip, in a session of their own
#
# extract_parasitics rewrites the routed wires of the database that it runs
# in (on the closing run's route.odb, 656,196 wire entries fell to 123,042;
# runs/signoff_1.rst). The ECO stage reads this SPEF instead, so the wires
# that its incremental route keeps are still the router's.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
read_db $::env(STRIP_IN)
source $flow_dir/corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STRIP_OUT)
