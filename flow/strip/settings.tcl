# Strip physical settings, read by the flow stages and by scripts/check_floorplan.py

# Outline (um, upper bounds, snapped down to the site and row grid)
set strip_west_um  12.0
set strip_gap_um   12.0
set strip_east_um  10.0
set strip_north_um 12.0
set strip_die_margin_um 0.54

# PEs
set strip_pe_master pe
set strip_pe_count  8
set strip_pe_orient R0
set strip_pe_halo_um 0.54

# Taps (the master is the PE's, flow/common/tap.tcl)
set strip_tap_pitch_um 25.0

# Bumps, VDD column first, and the band of M9 straps under each column
set strip_bump_x_um 25.0
set strip_bump_pitch_um 50.0
set strip_m9_straps 5

# Routing
set strip_min_layer M2
set strip_max_layer M7
set strip_pin_layers_h {M4 M6}
set strip_pin_layers_v {M5 M7}

# Placement
set strip_place_density 0.60

# Repair margin on slew and capacitance at global route (percent)
set strip_slew_margin 20
