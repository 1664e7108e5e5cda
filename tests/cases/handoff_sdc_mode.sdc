# Hand-off inliner case, mode file
set sdc_mode func
source [file join [file dirname [info script]] handoff_sdc_common.sdc]
