# Global route estimate
source flow/setup.tcl
load_design $::env(DATABASE)
read_constraints
set_wire_parasitics
set_signal_layers
set_global_routing_layer_adjustment M2-M7 0.25

puts "route: global routing for an estimate"
global_route -allow_congestion -verbose \
    -congestion_report_file $reports/route_estimate_congestion.rpt

estimate_parasitics -global_routing
report_stage route_estimate
report_worst_paths route_estimate
