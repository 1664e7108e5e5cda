# Hand-off inliner case, source of a file that is not there
set sdc_mode func
source [file join [file dirname [info script]] handoff_sdc_none.sdc]
