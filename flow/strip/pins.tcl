# Strip pin sides, from the PEs' places; sourced by the floorplan and again after the first placement

proc pin_span {x0 x1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return "[expr {$x0 / double($dbu)}]-[expr {$x1 / double($dbu)}]"
}

set pin_block [ord::get_db_block]
set pin_die [$pin_block getDieArea]
for {set k 0} {$k < $strip_pe_count} {incr k} {
  set pin_pe($k) [[$pin_block findInst u_pe$k] getBBox]
}

# Streams and AHB at the west end of the north edge, above the west column and PE0
set_io_pin_constraint -pin_names [get_ports {mem_* ahb_*}] -region top:[pin_span 0 [$pin_pe(0) xMax]]

# South links under gaps 0, 2, 4 and 6
for {set s 0} {$s < 4} {incr s} {
  set k [expr {2 * $s}]
  set_io_pin_constraint -pin_names [get_ports "south_rx${s}_* south_tx${s}_*"] \
    -region bottom:[pin_span [$pin_pe($k) xMax] [$pin_pe([expr {$k + 1}]) xMin]]
}

set_io_pin_constraint -pin_names [get_ports {east_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {tck tms tdi tdo trst_n scan_* test_mode rst_n hclk hresetn}] \
  -region left:*

# clk at the middle of the north edge, above the trunk
set pin_dbu [$pin_block getDbUnitsPerMicron]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.5} -force_to_die_boundary \
  -location [list [expr {([$pin_die xMin] + [$pin_die xMax]) / 2.0 / $pin_dbu}] [expr {[$pin_die yMax] / double($pin_dbu)}]]

place_pins -hor_layers $strip_pin_layers_h -ver_layers $strip_pin_layers_v
