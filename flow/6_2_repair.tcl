# Placement timing repair
source flow/setup.tcl
set start $build/6_1_stitch.odb
if {[info exists ::env(REPAIR_START)] && $::env(REPAIR_START) ne ""} {
    set start $::env(REPAIR_START)
}
load_design $start
read_constraints
set_wire_parasitics
set_signal_layers
estimate_parasitics -placement

# Keep the kit's fractional-strength cells out, as in synthesis
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}]

puts "repair: design rules"
repair_design
puts "repair: setup"
repair_timing -setup -repair_tns 100 -max_passes 10

estimate_parasitics -placement
report_stage 6_2_repair
write_db $build/6_2_repair.odb
puts "repair: wrote $build/6_2_repair.odb"
