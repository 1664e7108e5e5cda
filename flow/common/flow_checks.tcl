# Checks that stop a flow stage: constraints, macros, supplies

# SDC with every object query held to a match
# OpenSTA only warns when a get_* call finds nothing, and the constraint then silently covers less.
# Each pattern of a call is looked up alone, so that one stale name in a list is caught too.
proc read_sdc_checked {file} {
    set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    set ::sdc_unmatched {}
    foreach getter $getters {
        rename ::$getter ::unchecked_$getter
        interp alias {} ::$getter {} sdc_query $getter
    }
    set status [catch {read_sdc $file} message options]
    foreach getter $getters {
        interp alias {} ::$getter {}
        rename ::unchecked_$getter ::$getter
    }
    if {$status} {
        return -options $options $message
    }
    if {[llength $::sdc_unmatched] > 0} {
        puts [join $::sdc_unmatched "\n"]
        error "constraints: [llength $::sdc_unmatched] queries in $file match nothing, first: [lindex $::sdc_unmatched 0]"
    }
}

proc sdc_query {getter args} {
    set result [::sta::$getter {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args} {
        return $result
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {[llength [::sta::$getter {*}$options -quiet $pattern]] == 0} {
            lappend ::sdc_unmatched "[file tail [info script]] line $::sta::include_line: $getter $pattern matches nothing"
        }
    }
    return $result
}

# Every endpoint constrained
# Register data pins and output ports need a clock and a required time, and every input a delay.
# check_setup takes a port delay given only for hold (or only for setup) as a constraint, so a port
# that is timed for one check and not the other is caught by its slacks. A port with a hold-only
# false path would show up there too, and the PE has none.
proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]} {
        error "constraints: unconstrained endpoints, unclocked registers or ports without a delay (listed above)"
    }
    set one_sided {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        if {($setup eq "INF") != ($hold eq "INF")} {
            lappend one_sided "[get_full_name $port] ([expr {$setup eq "INF" ? "no setup" : "no hold"}])"
        }
    }
    if {[llength $one_sided] > 0} {
        puts [join $one_sided "\n"]
        error "constraints: [llength $one_sided] ports timed for only one of setup and hold, first: [lindex $one_sided 0]"
    }
    puts "constraints: every endpoint constrained"
}

# Macros inside the core, on grid, apart and in their planned orientation
# orientations maps each macro instance to the orientation of the floorplan. A macro is on grid when
# its origin is on the manufacturing grid and each signal pin lies on a track of its layer.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set problems {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![dict exists $orientations $name]} {
            lappend problems "$name is not in the floorplan"
        } elseif {[$inst getOrient] ne [dict get $orientations $name]} {
            lappend problems "$name is [$inst getOrient], planned [dict get $orientations $name]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] reaches outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend problems "$name origin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] is off the manufacturing grid"
        }
        set off_track {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            set tracks [$block findTrackGrid $layer]
            set pin [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set grid_lines [$tracks getGridY]
            } else {
                set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set grid_lines [$tracks getGridX]
            }
            if {[lsearch -exact -integer -sorted $grid_lines $centre] < 0} {
                lappend off_track [$mterm getName]
            }
        }
        if {[llength $off_track] > 0} {
            lappend problems "$name has [llength $off_track] pins off their routing tracks, e.g. [lindex $off_track 0]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    foreach name [dict keys $orientations] {
        if {[$block findInst $name] eq "NULL"} {
            lappend problems "$name is missing"
        }
    }
    if {[llength $problems] > 0} {
        puts [join $problems "\n"]
        error "macros: [llength $problems] illegal, first: [lindex $problems 0]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] inside the core, on grid, apart and as planned"
}

# Supply pins on VDD and VSS
# Run after global_connect. A cell that the repair adds later needs another global_connect.
proc check_supplies {} {
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            set net [$iterm getNet]
            set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$found ne $expected} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on $found, not $expected"
            }
        }
    }
    if {[llength $problems] > 0} {
        puts [join [lrange $problems 0 49] "\n"]
        error "supplies: [llength $problems] supply pins not on VDD or VSS, first: [lindex $problems 0]"
    }
    puts "supplies: every supply pin on VDD or VSS"
}
