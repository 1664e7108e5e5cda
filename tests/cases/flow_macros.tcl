# Setup of the flow macro and supply cases: the macros at the west and east ends, facing each other
source flow/common/asap7_lef.tcl
source flow/common/asap7_lib.tcl
source flow/common/flow_checks.tcl

read_verilog tests/cases/flow_macros.v
link_design flow_macros
initialize_floorplan -site asap7sc7p5t -die_area {0 0 40 30} -core_area {1.08 1.08 38.92 28.92}
source $platform_dir/openRoad/make_tracks.tcl

place_macro -macro_name u_left -location {2 2} -orientation MY
place_macro -macro_name u_right -location {30 2} -orientation R0
set block [ord::get_db_block]
foreach name {u_left u_right} {
    [$block findInst $name] setPlacementStatus FIRM
}
set planned {u_left MY u_right R0}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
