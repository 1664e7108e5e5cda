# Hand-off inliner case, a source inside a condition, which stays in the file
set sdc_mode func
source [file join [file dirname [info script]] handoff_sdc_common.sdc]
if {$sdc_mode eq "func"} { source /opt/signoff/sdc.tcl }
