include = "signoff/yumberry_ks.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/yumberry_ks/1_synth.v"
odb = "build/yumberry_ks/final.odb"
gds = "build/yumberry_ks/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
