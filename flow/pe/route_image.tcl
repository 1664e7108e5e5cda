# Picture of the routed PE
read_db $::env(PE_BUILD)/final.odb

save_image -width 320 $::env(PE_IMAGE)
