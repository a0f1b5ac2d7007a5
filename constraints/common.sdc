# Yumberry-KS constraints common to both modes

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate both SRAM macros by 10%, because only a typical view exists.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# Resets
# Bound the asynchronous reset inputs by one core period to the
# synchronizer registers. They assert without a clock relation.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n presetn}] 943
# Drop hold from the reset inputs, for the same reason.
set_false_path -hold -from [get_ports {core_rst_n presetn}]
