# Picture of the placed strip, cells colored by region

read_db $::env(STRIP_IN)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# West column, gaps, north channel and east column in four colors
foreach group [[ord::get_db_block] getGroups] {
  regexp {^[a-z]+} [$group getName] kind
  set color [lsearch {west gap north east} $kind]
  foreach inst [$group getInsts] {
    gui::highlight_inst [$inst getName] $color
  }
}

# Headless, save_image needs the area spelled out
set die [[ord::get_db_block] getDieArea]
save_image -width 640 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::env(STRIP_OUT)
