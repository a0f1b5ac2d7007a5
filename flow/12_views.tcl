# Hand-off views, one corner a session
source flow/corners.tcl
load_design $build/final.odb
set views $build/views
file mkdir $views
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    error "views: load exactly one corner (CORNERS=ss or CORNERS=ff)"
}

set_wire_parasitics
puts "views: extracting parasitics at $corner"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Drop the port driving cells while the constraints are read. The timing
# model would otherwise count the clock port's driver into every arc, and
# the top would read hold about 25 ps better than it is.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::flow_scan_free 0
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

puts "views: writing the $corner timing model"
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Corner-free views, from the slow session
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    foreach mode {func shift common} {
        file copy -force constraints/$mode.sdc $views/$mode.sdc
    }
}
puts "views: wrote the $corner views in $views"
