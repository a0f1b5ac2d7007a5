# Yumberry-KS scan shift mode

# Clocks
# Both clock ports carry the tester's shift clock, so the two clocks are
# kept synchronous and the lockup latches are timed between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

source constraints/common.sdc

# Port budgets
# Give every port 30% of the shift period (3 ns) both ways. The tester
# drives and samples the ports with that margin.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {s_acc_tvalid s_acc_tdata[*] s_acc_tlast s_key_tvalid s_key_tdata[*] s_key_tlast m_lwe_tready scan_in[*]}]
set core_outputs [get_ports {s_acc_tready s_key_tready m_lwe_tvalid m_lwe_tdata[*] m_lwe_tid[*] m_lwe_tuser[*] m_lwe_tlast scan_out[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$core 0 [get_ports core_rst_n]

# Scan enable
# Leave scan_en free and give it the tester's 3 ns, so that its tree to
# about 6,250 SE pins is timed at the shift period into the first shift
# edge after it rises and the capture edge after it falls, at every corner,
# and its slew and load are held to Liberty's limits.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$apb 0 [get_ports presetn]

# Crossings
# Drop hold from apb_clk to core_clk. While scan_en is high every scan
# flip-flop takes its scan input, and the stitching puts each chain's
# core_clk registers first, so no shift path runs from apb_clk to core_clk.
# While scan_en is low the tester pulses one clock at a time, because the
# two domains are asynchronous in function, so no apb_clk register
# launches into a core_clk register on the edge that captures. Setup stays
# timed at the shift period.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Chain outputs
# A chain that changes clock ends on an apb_clk register, so time every
# scan_out against apb_clk as well. The check against core_clk above
# leaves the hold of such a chain end to this one.
set_output_delay {*}$apb -max 3000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$apb -min 0 -add_delay [get_ports {scan_out[*]}]
