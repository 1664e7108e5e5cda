# Parallel arcs between the same two pins of a block view, in sta or openroad.
# OpenSTA keeps only the first of two timing groups that agree in pins, type and conditions,
# so the early arc needs an sdf_cond of its own to survive.
if {[info commands read_lef] ne ""} {
    read_lef tests/cases/parallel_arcs.lef
}
read_liberty tests/cases/parallel_arcs.lib
read_verilog tests/cases/parallel_arcs.v
link_design parallel_arcs
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d_in]
set_output_delay -clock clk 0 [get_ports {q_out merged_q thru_q}]

set failures 0
proc expect_arrival {label path_delay to expected} {
    set path [lindex [find_timing_paths -path_delay $path_delay -to $to] 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set verdict ok
    if {abs($arrival - $expected) > 0.01} {
        set verdict FAIL
        incr ::failures
    }
    puts [format "%-4s %s, %s: %.2f ps, expected %.2f" $verdict $label $path_delay $arrival $expected]
}

# Clock to out, 100 ps late and 60 ps early
expect_arrival "clk to out" max [get_pins u_capture/D] 100.0
expect_arrival "clk to out" min [get_pins u_capture/D] 60.0

# The same arcs without sdf_cond
expect_arrival "clk to out_merged" max [get_pins u_merged_capture/D] 100.0
expect_arrival "clk to out_merged" min [get_pins u_merged_capture/D] 100.0

# Through the block after a 30 ps flop, 80 ps late and 30 ps early
expect_arrival "thru_in to thru_out" max [get_pins u_thru_capture/D] 110.0
expect_arrival "thru_in to thru_out" min [get_pins u_thru_capture/D] 60.0

report_checks -path_delay min -to [get_pins u_capture/D] -digits 2
if {$failures > 0} {
    error "parallel_arcs: $failures arrivals differ"
}
