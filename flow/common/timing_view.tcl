# Liberty view of a hardened block, with early as well as late arcs
set ::timing_view_helper [file normalize [file join [file dirname [info script]] ../../scripts/liberty_early_arcs.py]]

# write_timing_view LIBRARY_NAME LIB_PATH runs in a session with one corner, the linked block, its
# parasitics and constraints without set_driving_cell and set_load. write_timing_model gives each output
# one late arc and takes setup and hold from nominal delays; the measurements below add an early arc to
# every output arc and derate the checks. The session's constraints are changed on return.
proc write_timing_view {library_name lib_path} {
    set stem [file rootname $lib_path]
    file delete -force $lib_path

    # write_timing_model puts the arrival at the constraints' port load where its table reads the
    # driver's own net, so the parent would count that load twice. A later set_load 0 does not reach
    # parasitics already reduced, so the constraints must come without it.
    foreach port [all_outputs] {
        foreach side {min max} {
            if {[sta::port_ext_pin_cap $port $side] != 0 || [sta::port_ext_wire_cap $port $side] != 0} {
                error "write_timing_view: output [get_full_name $port] carries a load from the constraints"
            }
        }
    }
    write_timing_model -library_name $library_name ${stem}_late.lib

    # Inputs launched by a clock of their own with no latency, as write_timing_model launches them.
    # Port delays against the mean clock arrival carry a reference pin, so OpenSTA can't replace them:
    # their paths are cut instead.
    set clocks [all_clocks]
    if {[llength $clocks] == 0} {
        error "write_timing_view: no clock"
    }
    # The longest period launches on an edge of every clock, so each check keeps its own clock's period.
    set periods [lsort -real [lmap clock $clocks {get_property $clock period}]]
    create_clock -name timing_view_launch -period [lindex $periods end]
    set inputs [all_inputs -no_clocks]
    set_input_delay 0 -clock timing_view_launch -add_delay $inputs
    set_false_path -from $clocks -through $inputs

    # Checks with the block's own derates, which the parent does not apply to a check arc
    set derated [timing_view_inputs]

    # Delay arcs nominal, since the parent derates them like any cell
    unset_timing_derate
    set nominal [timing_view_inputs]
    set clocked [timing_view_clocked_outputs]

    set records [open ${stem}_arcs.tsv w]
    puts $records "# measured by write_timing_view for $library_name, in ps"
    puts $records "# check pin related_pin timing_type transition nominal derated"
    puts $records "# delay pin related_pin timing_type transition early late"
    foreach port [dict get $nominal unchecked] {
        puts $records [join [list unchecked $port] \t]
    }
    dict for {key margin} [dict get $nominal checks] {
        if {![dict exists $derated checks $key]} {
            error "write_timing_view: no derated check for [join $key { }]"
        }
        puts $records [join [list check {*}$key [timing_view_ps $margin] [timing_view_ps [dict get $derated checks $key]]] \t]
    }
    foreach delays [list [dict get $nominal delays] $clocked] {
        dict for {key range} $delays {
            puts $records [join [list delay {*}$key {*}[lmap time $range {timing_view_ps $time}]] \t]
        }
    }
    close $records

    if {[catch {exec python3 $::timing_view_helper ${stem}_late.lib ${stem}_arcs.tsv $lib_path 2>@1} output]} {
        puts $output
        error "write_timing_view: $lib_path not written"
    }
    puts $output
}

proc timing_view_ps {seconds} {
    format %.5f [expr {$seconds * 1e12}]
}

# Name of the port that a clock enters by
proc timing_view_clock_port {clock} {
    set sources [$clock sources]
    if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
        error "write_timing_view: clock [get_full_name $clock] does not enter by one port"
    }
    get_full_name [lindex $sources 0]
}

# Worst setup and hold margin of each input against each clock edge (checks), and the delay range of
# each path from an input to an output (delays), in seconds. A margin is the data delay less the clock
# latency plus the library setup, or the clock latency less the data delay plus the library hold.
proc timing_view_inputs {} {
    set checks {}
    set delays {}
    set unchecked {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${transition}_from $port -path_delay $side -unconstrained \
                    -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    set path [$end path]
                    set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                    set endpoint [$path pin]
                    if {[$end is_check]} {
                        set edge [$end target_clk_edge]
                        set latency [$end target_clk_delay]
                        if {$side eq "max"} {
                            set margin [expr {$data - $latency + [$end margin]}]
                            set type setup
                        } else {
                            set margin [expr {$latency - $data + [$end margin]}]
                            set type hold
                        }
                        append type [expr {[$edge transition] eq "^" ? "_rising" : "_falling"}]
                        set key [list $name [timing_view_clock_port [$edge clock]] $type $transition]
                        if {![dict exists $checks $key] || $margin > [dict get $checks $key]} {
                            dict set checks $key $margin
                        }
                    } elseif {[$endpoint is_top_level_port]} {
                        set key [list [get_full_name $endpoint] $name combinational [expr {[$path edge] eq "^" ? "rise" : "fall"}]]
                        dict set delays $key [timing_view_range $delays $key $side $data]
                    } elseif {[$end is_path_delay] && $name ni $unchecked} {
                        lappend unchecked $name
                    }
                }
            }
        }
    }
    dict create checks $checks delays $delays unchecked $unchecked
}

# {early late} with one more time merged in on the given side
proc timing_view_range {ranges key side time} {
    if {![dict exists $ranges $key]} {
        return [list $time $time]
    }
    lassign [dict get $ranges $key] early late
    if {$side eq "max"} {
        return [list $early [expr {max($late, $time)}]]
    }
    list [expr {min($early, $time)}] $late
}

# Earliest and latest arrival at each output after each clock edge, in seconds, from the arrivals
# that the search keeps at the port. Inputs run on timing_view_launch alone, so their paths drop out.
proc timing_view_clocked_outputs {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set delays {}
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] ni {output tristate}} continue
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set fields [split [$path tag]]
                    if {[llength $fields] < 6} {
                        error "write_timing_view: unexpected tag '[$path tag]' at [get_full_name $pin]"
                    }
                    lassign [lrange $fields 3 5] clock_name edge source
                    if {$clock_name eq "timing_view_launch" || $source ne "clk_src"} continue
                    set clock [sta::find_clock $clock_name]
                    if {$clock eq "NULL" || $edge ni {^ v}} {
                        error "write_timing_view: unexpected tag '[$path tag]' at [get_full_name $pin]"
                    }
                    set clock_edge [expr {$edge eq "^" ? "rise" : "fall"}]
                    set type [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
                    set time [expr {[$path arrival] - [$clock time $clock_edge]}]
                    set key [list [get_full_name $pin] [timing_view_clock_port $clock] $type $transition]
                    dict set delays $key [timing_view_range $delays $key $side $time]
                }
                $paths finish
            }
        }
    }
    $pins finish
    return $delays
}
