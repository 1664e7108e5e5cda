# Nets named like a port bit
# After buffer_ports the port sits on a new net, and the old internal net can
# keep the port's name. write_verilog writes that name unescaped, so it would
# alias the port and give it two drivers, and sign-off reads the same netlist.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename "${name}_internal"
        puts "net_names: renamed internal net $name"
    }
}
