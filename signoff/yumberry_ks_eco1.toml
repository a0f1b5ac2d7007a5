include = "signoff/yumberry_ks_eco1.limits.toml"
design = "$eco/design.json"
patience = 3

# the ECO's build folder, with the patched sources in src/
[vars]
run = "build/yumberry_ks"
eco = "build/yumberry_ks_eco1"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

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

# the release's routed database is the start: its ports, pins and
# outline stay, and no start cell moves
[frozen]
start = "$run/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds the key stall count to release 1.0's routed database"
# the ECO removes the old read path's gates, whose outputs only the old
# read data and refusal logic used, and the tie cells of the read data bits
# that now carry the count
except = [
    "_63728_", "_63729_", "_63734_", "_63735_", "_63737_", "_63738_",
    "_63739_", "_63740_", "_63741_", "_63742_", "_63743_", "_63745_",
    "_63746_", "_63750_", "_63751_", "_63752_", "_63754_", "_63756_",
    "_63757_", "_63758_", "_63761_", "_63762_", "_63763_", "_63764_",
    "_63765_", "_63766_", "_63767_", "_63768_", "_63769_", "_63770_",
    "_63771_", "_63772_", "_63773_", "_63774_", "_63775_", "_63776_",
    "_64352_", "_64353_", "_64434_", "_64436_", "_64437_", "_64438_",
    "_64466_", "_64467_", "_64468_",
    "_64485__14488", "_64486__14489", "_64487__14490", "_64488__14491",
    "_64489__14492", "_64490__14493", "_64491__14494", "_64492__14495",
    "_64493__14496"
]

# targets of the ECO, set from the plan and the patched netlist's cones
# before the run: 53 registers, 320 gates, up to 8 lockup latches and a
# few timing cells added; the old read path's gates and the tie-offs of the
# read data bits that now carry the count removed
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

# the release's margins, which the ECO may not spend: setup +2.8 ps at SS
# and hold +2.214 ps at FF in release 1.0's sign-off
[[goal]]
figure = "setup_slack_ns"
min = 0.0028

[[goal]]
figure = "hold_slack_ns"
min = 0.002214
