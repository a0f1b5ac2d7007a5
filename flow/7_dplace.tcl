# Detailed placement
source flow/setup.tcl
source flow/mirror_cells.tcl
load_design $build/6_2_repair.odb
read_constraints
set_wire_parasitics
set_signal_layers

puts "dplace: legalizing"
detailed_placement
mirror_cells
check_placement -verbose

# Put any moved MAC array register back on its slot, then check them all
source flow/slices.tcl
place_slices
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {[check_slices] != 0} {
    error "dplace: MAC array registers are off their slots"
}

estimate_parasitics -placement
report_stage 7_dplace
report_worst_paths 7_dplace
write_db $build/7_dplace.odb
puts "dplace: wrote $build/7_dplace.odb"
