# Hand-off inliner case, a constraint that reads a file of the build folder
set sdc_mode func
source [file join [file dirname [info script]] handoff_sdc_common.sdc]
set port_budgets [open build/pe/port_budgets.txt]
