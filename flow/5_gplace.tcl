# Global placement
source flow/setup.tcl
load_design $build/4_scan.odb
read_constraints
set_wire_parasitics
set_signal_layers

# Hold the MAC array registers on their slots
source flow/slices.tcl
place_slices

# Place the remaining cells around them
puts "gplace: global placement"
global_placement -density 0.65 -timing_driven -routability_driven

estimate_parasitics -placement
report_stage 5_gplace
write_db $build/5_gplace.odb
puts "gplace: wrote $build/5_gplace.odb"
