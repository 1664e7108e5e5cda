# Picture of the strip's clk tree: trunk and delay buffers, PE taps, register taps, receiver taps
read_db $::env(STRIP_IN)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {$name eq "clk" || [string match clk_trunk_*_out $name] || [string match clk_delay_*_out $name]
      || ([string match wire* $name] && [$net getSigType] eq "CLOCK")} {
    gui::highlight_net $name 0
  } elseif {[string match clk_tap_rx*_out $name]} {
    gui::highlight_net $name 4
  } elseif {[string match clk_tap_pe*_out $name]} {
    gui::highlight_net $name 1
  } elseif {[string match clk_tap_*_out $name]} {
    gui::highlight_net $name 2
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_delay_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 3
  }
}

set die [[ord::get_db_block] getDieArea]
save_image -width $::env(STRIP_IMAGE_WIDTH) -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::env(STRIP_OUT)
