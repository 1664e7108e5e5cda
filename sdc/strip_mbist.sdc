# Strip, mbist mode
set sdc_mode mbist
source [file join [file dirname [info script]] strip.sdc]
