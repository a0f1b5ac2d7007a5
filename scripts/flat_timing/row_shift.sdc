# Yumberry-KS row, scan shift mode

# Clocks
# Both clock ports of every copy carry the tester's shift clock, so the two
# clocks stay synchronous and the lockup latches are timed between them.
create_clock -name core_clk -period 10000 [get_ports unit*_core_clk]
create_clock -name apb_clk -period 10000 [get_ports unit*_pclk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]
set_propagated_clock [all_clocks]

# Hold scan enable high for the whole shift
set_case_analysis 1 [get_ports unit*_scan_en]

source scripts/flat_timing/row_common.sdc

# Port budgets, 30% of the shift period both ways
set core_inputs [get_ports {unit*_s_acc_tvalid unit*_s_acc_tdata[*] unit*_s_acc_tlast s_key_tvalid s_key_tdata[*] s_key_tlast unit*_m_lwe_tready unit*_scan_in[*]}]
set core_outputs [get_ports {unit*_s_acc_tready s_key_tready_* unit*_m_lwe_tvalid unit*_m_lwe_tdata[*] unit*_m_lwe_tid[*] unit*_m_lwe_tuser[*] unit*_m_lwe_tlast unit*_scan_out[*]}]
set_input_delay -clock core_clk -max [expr {$core_latency + 3000}] $core_inputs
set_input_delay -clock core_clk -min $core_latency $core_inputs
set_output_delay -clock core_clk -max [expr {3000 - $core_latency}] $core_outputs
set_output_delay -clock core_clk -min [expr {-$core_latency}] $core_outputs
set_input_delay -clock core_clk 0 [get_ports unit*_core_rst_n]

set apb_inputs [get_ports {unit*_apb_psel unit*_apb_penable unit*_apb_pwrite unit*_apb_paddr[*] unit*_apb_pwdata[*] unit*_apb_pstrb[*] unit*_apb_pprot[*]}]
set apb_outputs [get_ports {unit*_apb_pready unit*_apb_prdata[*] unit*_apb_pslverr}]
set_input_delay -clock apb_clk -max [expr {$apb_latency + 3000}] $apb_inputs
set_input_delay -clock apb_clk -min $apb_latency $apb_inputs
set_output_delay -clock apb_clk -max [expr {3000 - $apb_latency}] $apb_outputs
set_output_delay -clock apb_clk -min [expr {-$apb_latency}] $apb_outputs
set_input_delay -clock apb_clk 0 [get_ports unit*_presetn]

# Crossings
# Drop hold from apb_clk to core_clk. Scan enable holds every scan
# flip-flop on its scan input, and each chain that changes clock passes
# from core_clk to apb_clk through a lockup latch, so no shift path runs
# from apb_clk to core_clk. Setup stays timed at the shift period.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Chain outputs
# A chain that changes clock ends on an apb_clk register, so time every
# scan_out against apb_clk as well.
set_output_delay -clock apb_clk -max -add_delay [expr {3000 - $apb_latency}] [get_ports {unit*_scan_out[*]}]
set_output_delay -clock apb_clk -min -add_delay [expr {-$apb_latency}] [get_ports {unit*_scan_out[*]}]
