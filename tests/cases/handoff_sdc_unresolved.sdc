# Hand-off inliner case, source of a path that only the reading session knows
set sdc_mode func
source $constraint_dir/handoff_sdc_common.sdc
