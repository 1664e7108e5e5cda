# Picture of the placed PE
read_db $::env(PE_BUILD)/place.odb

save_image -width 320 $::env(PE_IMAGE)
