# Final netlist of one level without its physical-only cells
read_db $::env(HANDOFF_DB)

# Taps, fill and decap have no signal pin; tie cells have one and stay.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set used [$inst getMaster] 1
}
set physical {}
foreach master [dict keys $used] {
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
set physical [lsort $physical]
puts "left out: $physical"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
