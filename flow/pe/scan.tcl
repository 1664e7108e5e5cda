# PE scan flop swap
read_db $::env(PE_BUILD)/floorplan.odb

source flow/common/scan_swap.tcl

write_db $::env(PE_BUILD)/scan.odb
