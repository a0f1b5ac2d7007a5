# Netlist of a database

set database $::env(DATABASE)
set netlist $::env(NETLIST)
puts "checks: reading $database"
read_db $database

# Leave out taps, fill and decap, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "checks: wrote $netlist"
