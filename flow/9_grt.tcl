# Global route
source flow/corners.tcl
load_design $build/8_cts.odb
set_wire_parasitics
set_signal_layers
set block [ord::get_db_block]

# Keep a quarter of every layer's tracks free for the detailed router
set_global_routing_layer_adjustment M2-M7 0.25

# A route that overflows stops the stage here
puts "grt: global routing"
global_route -verbose -congestion_report_file $reports/9_grt_congestion.rpt

# Check antennas. The kit's technology LEF defines no antenna rules and the
# library has no diode, so a clean check is expected and nothing is repaired.
check_antennas -report_file $reports/9_grt_antenna.txt

# Read the constraints once the routes give parasitics, since the port
# budgets count from the mean clock arrival that they give
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
report_stage 9_grt_routed
report_worst_paths 9_grt_routed

# Repair timing on the routed estimate, then route the changed nets again
set_repair_cells
puts "grt: repairing on the global routes"
global_route -start_incremental
# Keep 10% slew margin, which the extracted wires of the port nets take up
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_grt_congestion_incremental.rpt
check_placement -verbose
source flow/slices.tcl
if {[check_slices] != 0} {
    error "grt: MAC array registers are off their slots"
}

estimate_parasitics -global_routing
report_stage 9_grt
report_worst_paths 9_grt
write_db $build/9_grt.odb
puts "grt: wrote $build/9_grt.odb"
