# Trial: the detailed router's own violation count against drt::check_drc in the same session.
# Routes the PE's global-route database as flow/pe/route.tcl does, then runs drt::check_drc before
# writing the database, so that a marker seen here does not come from reading the database back.
#
#   TRIAL_DB=build/pe/grt.odb TRIAL_OUT=build/trials/route_markers \
#   openroad -no_init -no_splash -threads 6 -exit flow/pe/trial_route_markers.tcl
#
# Writes OUT/route_drc.rpt (the router's), OUT/insession.rpt (drt::check_drc's) and OUT/route.odb.
# Check the written database again with scripts/drc_markers.tcl (MARKERS_DB=OUT/route.odb).
set out $::env(TRIAL_OUT)
file mkdir $out
read_db $::env(TRIAL_DB)
set_routing_layers -signal M2-M6 -clock M4-M6
set_thread_count [expr {[info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : 6}]
detailed_route -output_drc $out/route_drc.rpt -verbose 1
puts "trial: router's own count [detailed_route_num_drvs]"
drt::check_drc -output_file $out/insession.rpt
set fd [open $out/insession.rpt]
set count [regexp -all -line {^violation type:} [read $fd]]
close $fd
puts "trial: drt::check_drc in the same session $count"
write_db $out/route.odb
