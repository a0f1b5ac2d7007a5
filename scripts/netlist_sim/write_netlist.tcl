# Netlist of a database

set database $::env(DATABASE)
set netlist $::env(NETLIST)
puts "checks: reading $database"
read_db $database

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "checks: wrote $netlist"
