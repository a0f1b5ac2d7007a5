include = "signoff/yumberry_ks_v2.limits.toml"
design = "$eco/design.json"
patience = 3

# release 1.1's patched sources in the ECO's src/, and release 2.0's own
# build folder
[vars]
run = "build/yumberry_ks_v2"
eco = "build/yumberry_ks_eco1"

[files]
synth = "$run/1_synth.v"
odb = "$run/final.odb"
gds = "$run/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# White-box check on the RTL that every clock gate runs in reset, and
# that with no pass every gate stays closed and every SRAM is idle
[[extra_bench]]
top = "yumberry_ks_gating_tb"
files = ["$eco/src/tb/yumberry_ks_gating_tb.sv"]
plusargs = ["+test=gating"]

# shift-mode budgets: 30% of the 10 ns tester period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# chain ports in functional mode, budgeted as LWE out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# own simulation models, since the kit's are stubs or have other ports
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the flow after placement"

# the only latches are the scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "constant_output"
names = ["apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the widest register, KEY_STALLS, has 21 bits, so the upper read data bits are 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word addressing, protection ignored, the transfer answered from the setup phase, and no register field above bit 11, as the interface specification states"

# crossings between apb_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
reason = "asynchronous reset pins, each synchronized into both domains by two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.start_req", "u_cdc.start_ack", "u_ingress.acc_last_error", "u_key_fifo.key_last_error", "u_sequencer.pass_busy"]
reason = "start request and acknowledge, core busy and the two TLAST error levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out*"]
reason = "a scan chain that ends on an APB register drives scan_out, which carries data only in shift mode, where both clock ports take the tester clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_*"]
reason = "configuration registers, stable from START to the end of the pass and captured by the core with the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.key_stalls*"]
reason = "the stall count is still from the fall of the core's busy until switching starts in the next pass, which takes at least the whole extraction phase; the APB copy is taken two pclk edges after the synchronized busy falls, inside that window"
