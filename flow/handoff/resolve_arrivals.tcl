# A mode SDC read on the final layout at every corner at once, recording what each call into the sign-off installation returned

# Abstracts. at_mean_arrival leaves out the clock pins of block macros only where it finds their LEF in the
# database, as in sign-off's own sessions, so the netlist is read in OpenROAD and not in plain sta.
source flow/common/asap7_lef.tcl
foreach lef $::env(HANDOFF_MACRO_LEFS) {
    read_lef $lef
}

# Timing views of every corner
# asap7_lib.tcl reads the views of FLOW_CORNER alone, so each pass through it is pointed at its own corner.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
rename read_liberty read_corner_liberty
foreach corner $corners {
    set ::env(FLOW_CORNER) $corner
    proc read_liberty {file} "read_corner_liberty -corner $corner \$file"
    source flow/common/asap7_lib.tcl
    foreach lib $::env(HANDOFF_MACRO_LIBS) {
        read_liberty [string map [list % [string tolower $corner]] $lib]
    }
}
rename read_liberty {}
rename read_corner_liberty read_liberty
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Procedures that a source of the sign-off installation defines
set signoff_home [file normalize $::env(HANDOFF_SIGNOFF_HOME)]
set signoff_procs {}
set procs_before {}
proc enter_source {command operation} {
    lappend ::procs_before [info procs ::*]
}
proc leave_source {command code result operation} {
    set before [lindex $::procs_before end]
    set ::procs_before [lrange $::procs_before 0 end-1]
    set file [file normalize [lindex $command end]]
    if {![string match $::signoff_home/* $file]} {
        return
    }
    foreach name [info procs ::*] {
        set name [string trimleft $name :]
        if {"::$name" ni $before && $name ni $::signoff_procs} {
            lappend ::signoff_procs $name
        }
    }
    foreach name $::signoff_procs {
        if {[trace info execution $name] eq ""} {
            trace add execution $name enter read_parasitics
            trace add execution $name leave record_call
        }
    }
}
trace add execution source enter enter_source
trace add execution source leave leave_source

# The parasitics are read at the first call, once the SDC has set its loads, since a load set after
# read_spef is timed wrongly until the SPEF is read again.
set parasitics_read 0
proc read_parasitics {command operation} {
    if {$::parasitics_read} {
        return
    }
    foreach corner $::corners {
        read_spef -corner $corner [string map [list % [string tolower $corner]] $::env(HANDOFF_SPEF)]
    }
    set ::parasitics_read 1
}

# Each call's result as a Tcl word that gives the same value, objects by their names
set calls {}
proc record_call {command code result operation} {
    if {$code != 0} {
        return
    }
    if {[llength $result] == 1 && ![string match *_p_* $result]} {
        lappend ::calls [list $command [list $result]]
        return
    }
    set words {}
    foreach word $result {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
            lappend words [list $word]
        } elseif {$type eq "Pin"} {
            lappend words "\[get_pins [list [get_full_name $word]]\]"
        } elseif {$type eq "Port"} {
            lappend words "\[get_ports [list [get_full_name $word]]\]"
        } else {
            error "record_call: '$command' returned a $type object"
        }
    }
    set value "\[list [join $words]\]"
    lappend ::calls [list $command $value]
}

# Constraints, with clocks propagated as after the clock tree
set ::clock_tree_built 1
puts "resolve_arrivals: $::env(HANDOFF_SDC) at $corners"
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_WRITTEN)

set record [open $::env(HANDOFF_ARRIVALS) w]
puts $record "sdc\t$::env(HANDOFF_SDC)"
puts $record "corners\t$corners"
puts $record "procs\t$signoff_procs"
foreach call $calls {
    puts $record "call\t[lindex $call 0]\t[lindex $call 1]"
    puts "resolve_arrivals: [lindex $call 0] = [lindex $call 1]"
}
close $record
