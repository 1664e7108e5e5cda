# Hand-off inliner case, a comment that names the sign-off installation
set sdc_mode func
source [file join [file dirname [info script]] handoff_sdc_common.sdc]
# Port budgets as /opt/signoff defines them
