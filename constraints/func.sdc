# Yumberry-KS functional mode

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Hold scan enable low. The flow sets flow_scan_free to leave it free, so
# that repair also sees the shift paths; sign-off never sets it.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc

# Accumulator stream
set core [at_mean_arrival core_clk]
set acc_inputs [get_ports {s_acc_tvalid s_acc_tdata[*] s_acc_tlast}]
set_input_delay {*}$core -max 380 $acc_inputs
set_input_delay {*}$core -min 0 $acc_inputs
set_output_delay {*}$core -max 380 [get_ports s_acc_tready]
set_output_delay {*}$core -min 0 [get_ports s_acc_tready]

# Key stream
set key_inputs [get_ports {s_key_tvalid s_key_tdata[*] s_key_tlast}]
set_input_delay {*}$core -max 520 $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_output_delay {*}$core -max 520 [get_ports s_key_tready]
set_output_delay {*}$core -min 0 [get_ports s_key_tready]

# LWE output stream
set lwe_outputs [get_ports {m_lwe_tvalid m_lwe_tdata[*] m_lwe_tid[*] m_lwe_tuser[*] m_lwe_tlast}]
set_output_delay {*}$core -max 470 $lwe_outputs
set_output_delay {*}$core -min 0 $lwe_outputs
set_input_delay {*}$core -max 470 [get_ports m_lwe_tready]
set_input_delay {*}$core -min 0 [get_ports m_lwe_tready]

# Scan ports
# Give the chain ports the LWE stream's budget, since the chains start and
# end at core registers near the south edge. Their values are unused here.
set_input_delay {*}$core -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay {*}$core -max 470 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    # Time only hold from the free scan enable in the flow. It settles over
    # several shift cycles before a capture, and its 6,000 loads cannot
    # meet a core cycle.
    set_false_path -setup -from [get_ports scan_en]
}
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Reset inputs, bounded in common.sdc
set_input_delay {*}$core 0 [get_ports core_rst_n]

# APB
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$apb 0 [get_ports presetn]

# Crossings
# Bound the apb_clk to core_clk crossings by one core period instead of
# timing them as synchronous paths, since the clocks are asynchronous.
# The synchronizers and the start handshake absorb any arrival within it.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 943
# Drop hold on the same crossings, because the receiving register samples
# them without a phase relation to the launching clock.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Bound the core_clk to apb_clk crossings by one core period, for the same
# reason as the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 943
# Drop hold on the core_clk to apb_clk crossings, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
