# Abstract of one level, as the next level's floorplan places it
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
