# Yumberry-KS row, functional mode

# Clocks
create_clock -name core_clk -period 943 [get_ports unit*_core_clk]
create_clock -name apb_clk -period 5000 [get_ports unit*_pclk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]
set_propagated_clock [all_clocks]

# Hold scan enable low
set_case_analysis 0 [get_ports unit*_scan_en]

source scripts/flat_timing/row_common.sdc

# Accumulator stream
set acc_inputs [get_ports {unit*_s_acc_tvalid unit*_s_acc_tdata[*] unit*_s_acc_tlast}]
set_input_delay -clock core_clk -max [expr {$core_latency + 380}] $acc_inputs
set_input_delay -clock core_clk -min $core_latency $acc_inputs
set_output_delay -clock core_clk -max [expr {380 - $core_latency}] [get_ports unit*_s_acc_tready]
set_output_delay -clock core_clk -min [expr {-$core_latency}] [get_ports unit*_s_acc_tready]

# Key stream, broadcast to every copy
set key_inputs [get_ports {s_key_tvalid s_key_tdata[*] s_key_tlast}]
set_input_delay -clock core_clk -max [expr {$core_latency + 520}] $key_inputs
set_input_delay -clock core_clk -min $core_latency $key_inputs
set_output_delay -clock core_clk -max [expr {520 - $core_latency}] [get_ports s_key_tready_*]
set_output_delay -clock core_clk -min [expr {-$core_latency}] [get_ports s_key_tready_*]

# LWE output stream
set lwe_outputs [get_ports {unit*_m_lwe_tvalid unit*_m_lwe_tdata[*] unit*_m_lwe_tid[*] unit*_m_lwe_tuser[*] unit*_m_lwe_tlast}]
set_output_delay -clock core_clk -max [expr {470 - $core_latency}] $lwe_outputs
set_output_delay -clock core_clk -min [expr {-$core_latency}] $lwe_outputs
set_input_delay -clock core_clk -max [expr {$core_latency + 470}] [get_ports unit*_m_lwe_tready]
set_input_delay -clock core_clk -min $core_latency [get_ports unit*_m_lwe_tready]

# Scan ports, budgeted as LWE out
set_input_delay -clock core_clk -max [expr {$core_latency + 470}] [get_ports {unit*_scan_in[*]}]
set_input_delay -clock core_clk -min $core_latency [get_ports {unit*_scan_in[*]}]
set_output_delay -clock core_clk -max [expr {470 - $core_latency}] [get_ports {unit*_scan_out[*]}]
set_output_delay -clock core_clk -min [expr {-$core_latency}] [get_ports {unit*_scan_out[*]}]

# Reset inputs, bounded in row_common.sdc
set_input_delay -clock core_clk 0 [get_ports unit*_core_rst_n]

# APB
set apb_inputs [get_ports {unit*_apb_psel unit*_apb_penable unit*_apb_pwrite unit*_apb_paddr[*] unit*_apb_pwdata[*] unit*_apb_pstrb[*] unit*_apb_pprot[*]}]
set apb_outputs [get_ports {unit*_apb_pready unit*_apb_prdata[*] unit*_apb_pslverr}]
set_input_delay -clock apb_clk -max [expr {$apb_latency + 2500}] $apb_inputs
set_input_delay -clock apb_clk -min $apb_latency $apb_inputs
set_output_delay -clock apb_clk -max [expr {2500 - $apb_latency}] $apb_outputs
set_output_delay -clock apb_clk -min [expr {-$apb_latency}] $apb_outputs
set_input_delay -clock apb_clk 0 [get_ports unit*_presetn]

# Crossings
# Bound the apb_clk to core_clk crossings by one core period instead of
# timing them as synchronous paths, since the clocks are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 943
# Drop hold on the same crossings, because the receiving register samples
# them without a phase relation to the launching clock.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Bound the core_clk to apb_clk crossings the same way.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 943
# Drop hold on the core_clk to apb_clk crossings, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
