# Yumberry-KS row constraints common to both modes

# Port slews and loads
# Set at every top port the input slew that the timing models were written
# with, in place of a driving cell. A model's check arcs are single numbers
# for that slew, so a driver whose slew changes with its load (the key
# stream's one driver for every copy) would give flat and model rows
# different slews at the same pin. Keep these figures equal to those of
# flow/12_views.tcl.
set port_slews {
    ss {clock {19.6 19.5} data {13.4 15.0}}
    ff {clock {10.0 9.5} data {6.7 6.7}}
}
set clock_ports [get_ports {unit*_core_clk unit*_pclk}]
set data_ports [all_inputs -no_clocks]
lassign [dict get $port_slews $::row_corner clock] rise fall
set_input_transition -rise $rise $clock_ports
set_input_transition -fall $fall $clock_ports
lassign [dict get $port_slews $::row_corner data] rise fall
set_input_transition -rise $rise $data_ports
set_input_transition -fall $fall $data_ports
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate both SRAM macros by 10%, because only a typical view exists.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]

# Clock latency at the copies' registers
# Port budgets count from the mean clock arrival at the copies' registers,
# as in the block's own constraints. A flat session measures it. A session
# on the timing models, which hold no registers, is given the flat figure
# in row_latency, so that both time the ports against the same numbers.
source /opt/signoff/sdc.tcl
foreach clock {core_clk apb_clk} {
    if {![info exists ::row_latency($clock)]} {
        set ::row_latency($clock) [mean_clock_arrival $clock]
    }
}
set core_latency $::row_latency(core_clk)
set apb_latency $::row_latency(apb_clk)

# Resets
# Bound the asynchronous reset inputs by one core period to the
# synchronizer registers. They assert without a clock relation.
set reset_ports [get_ports {unit*_core_rst_n unit*_presetn}]
set_max_delay -ignore_clock_latency -from $reset_ports 943
# Drop hold from the reset inputs, for the same reason.
set_false_path -hold -from $reset_ports
