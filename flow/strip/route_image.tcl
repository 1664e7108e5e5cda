# Picture of the routed strip: signal wires by layer, clock nets highlighted

read_db $::env(STRIP_IN)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Clock nets in one color over the rest
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    gui::highlight_net [$net getName] 1
  }
}

# Headless, save_image needs the area spelled out
set die [[ord::get_db_block] getDieArea]
save_image -width 640 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::env(STRIP_OUT)
