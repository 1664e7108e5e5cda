# Scan chain stitch by placement on the loaded, globally placed database
#
# The scan flops are cut into chain_count bands of equal count from north to south, and each band
# is run in three sub-rows as a serpentine in its chain's direction. SDFH gives only QN, so every
# flop inverts the shifted bit; the map records the parity at each position.
# Set before sourcing: chain_count, chain_east (chains that run west to east, the others run east
# to west), chain_bands (chain of each band, north first), chain_in and chain_out (port name of
# chain c, with %d for c), and chain_map (output file).
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -real -decreasing -index 2 $flops]
set total [llength $flops]

# Bands and sub-rows
set chains {}
set start 0
for {set band 0} {$band < $chain_count} {incr band} {
    set chain [lindex $chain_bands $band]
    set size [expr {$total / $chain_count + ($band < $total % $chain_count ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]

    set order {}
    set eastward [expr {$chain in $chain_east}]
    for {set row 0} {$row < 3} {incr row} {
        set first [expr {$row * $size / 3}]
        set last [expr {($row + 1) * $size / 3 - 1}]
        set sorting [expr {$eastward == ($row % 2 == 0) ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real $sorting -index 1 [lrange $members $first $last]]
    }
    dict set chains $chain [lmap flop $order {lindex $flop 0}]
}

# Output net of a flop, made if the flop drives nothing
proc flop_output {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A chain must not end on a flop whose output is already a port, nor on the first stage of a
# synchronizer, so such a flop is moved back in the chain.
proc fit_for_end {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return 0
    }
    return [expr {![string match *first_stage* [$inst getName]]}]
}

proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

set map [open $chain_map w]
puts $map "# scan chains of [$block getName], written by flow/common/scan_stitch.tcl"
puts $map "# chain position instance inverted: inverted is 1 where the bit at scan in reaches the flop inverted"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [dict get $chains $chain]
    for {set index [expr {[llength $members] - 1}]} {![fit_for_end [lindex $members $index]]} {incr index -1} {}
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    set scan_in [$block findBTerm [format $chain_in $chain]]
    set net [$scan_in getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [flop_output $inst]
    }

    # The port leaves its tie cell, which goes with whatever else is then unloaded.
    set scan_out [$block findBTerm [format $chain_out $chain]]
    set old [$scan_out getNet]
    $scan_out connect $net
    remove_unloaded $old

    set position 0
    foreach inst $members {
        puts $map "$chain $position [$inst getName] [expr {$position % 2}]"
        incr position
    }
    puts "scan chain $chain: [llength $members] flops, [[$scan_in getNet] getName] to [$net getName]"
}
close $map
