# Scan flop swap on the loaded database
#
# Every DFFHQNxN becomes SDFHxN of the same threshold voltage. Both give QN from D, so the function
# is unchanged while SE is low. SE goes to the scan enable port and SI stays open until the stitch.
# Set before sourcing, if needed: scan_enable_port (scan_en) and scan_keep, the flop masters that
# stay as they are (asynchronous-reset flops, which have no scan twin and sit behind a scan mux).
if {![info exists scan_enable_port]} {
    set scan_enable_port scan_en
}
if {![info exists scan_keep]} {
    set scan_keep {DFFASRHQNx1_ASAP7_75t_*}
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
set kept 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
        continue
    }
    set keep 0
    foreach pattern $scan_keep {
        if {[string match $pattern $master]} {
            set keep 1
        }
    }
    if {$keep} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        lappend refused "[$inst getName] ($master)"
        continue
    }

    set name [$inst getName]
    set module [$inst getModule]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name 0 $module]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}

if {[llength $refused] > 0} {
    error "scan swap: no scan twin for [llength $refused] flops, e.g. [lrange $refused 0 4]"
}
puts "scan swap: $swapped flops swapped, $kept kept"
