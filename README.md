# Yumberry-KS

Yumberry-KS is the sample-extraction and LWE key-switching unit of a TFHE
accelerator. It takes four GLWE accumulators from the blind-rotation unit,
extracts an LWE sample from coefficient 0 of each, and switches all four to
the output key in one pass over a key stream that the memory fabric
broadcasts to eight such units. It is hardened as one flat ASAP7 block at
943 ps (1.06 GHz) with eight SRAM macros, and eight copies stand in a row
along the fabric.

![Routed block](runs/r05_routed.png)

The picture is the routed block of run R5: mask banks in the north-west,
key FIFO macros in the north-east over the eight bit-sliced MAC columns
(registers in orange).

## Status

The design is **not signed off**. The RTL (frozen at commit eed7f80),
testbench, constraints and the flow to a routed block and its GDS are
complete at full size, and CI passes. Sign-off's layout and timing groups
were run on the routed block (run R5). No complete `signoff run` exists
yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS and FF, both modes | 943 ps, WNS >= 0 | met | sign-off `slack`, run R5 |
| APB clock, setup at SS | 5 ns | WNS +1,823 ps placed | run R3 |
| Hold at SS and FF | >= 0 | func -0.25 ps at FF (one scan input), shift -336 ps (synchronizer inputs) | sign-off `slack`, run R6 |
| Pass at the mission point | <= 34,767 cycles | 33,809 | bench `workload`, commit eed7f80 |
| Switching at the mission point | <= 32,800 cycles | 32,783 | bench `workload`, commit eed7f80 |
| Standard cells as placed | about 48,000 | 48,235 routed | run R5 |
| SLVT share | <= 35% | 10.0% | `check-slvt`, run R5 |
| Starting utilization | 54% | 54.0% | run R3 |
| Outline | 1.5:1 | 184.41 x 123.12 um die | run R4 |
| Global route overflow, routing | 0 | 0 overflow, 0 router markers, no open or short | run R4, sign-off `routing` on R5 |
| Core clock skew | <= 80 ps | 58.9 ps at SS, 39.5 ps at FF | `check-clock-skew`, run R6 |
| Idle power | <= 15% of full load | 4.77% in both idle states, after the tree, estimated parasitics | `check-idle-power` on 8_cts.odb |
| Static IR drop | <= 3% per rail | not measured | |
| Slice placement | every register within 2 um | 2,304 of 2,304 on their slots, routed | `check-slices`, run R5 |
| Coverage | 90% of lines and branches | 100% and 100% | CI, commit ffa147d |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | CI, commit ffa147d |

The figures come from the commits and runs named in the table. Run
records are in [runs/](runs/README.rst). The SRAM macros have a typical
timing view only, so every figure that passes through them is an estimate
with a 10% derate.

## What is closed and what is open

Closed:
- specification, interface, integration notes and design review (`doc/`);
- reference model and self-checking testbench, eleven runs passing on the
  RTL and on the synthesized netlist from random and all-ones starts, with
  100% line and branch coverage and the mutant bars met;
- full RTL at 4 slots, every unit of the plan at full size, frozen at
  commit eed7f80 (from then on an RTL change needs a reason from a report,
  a review or a failing test);
- constraints for the functional and shift modes;
- the flow through global route: floorplan, macro, pin, power grid, scan,
  slice-placement, clock tree and hold repair scripts, with sign-off's
  early checks and the structure and crossing checks passing;
- own checks, each seen failing on a bad input: floorplan and scan
  targets, slice placement, scan shift through all eight chains, four-state
  reset, idle power, SLVT share, clock skew.

Open (listed in `signoff/pending`):
- the full sign-off run (`make signoff`): gate-level simulation of the
  final netlist, equivalence, power, IR drop, DRC, LVS and the hand-off
  views were not run on the routed block yet;
- hold in shift mode at the synchronizer inputs (-336 ps), and one scan
  input hold path in functional mode (-0.25 ps at FF, run R6); setup is met
  by only 0.1 ps at SS;
- the locked limits give `cells = 96000`, twice the 48,000 standard cells
  that the customer's requirements state.

Sign-off on runs R5 and R6 passed (electrical too on R6) size, structure, crossings, placement, grid,
macros, parasitics, corners, routing, clocks, constrained, exceptions and
sdc.

## Use

You need the tools installed on the project machine: Yosys (with
read_slang), OpenROAD, OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, then the flow through scan stitching with the floorplan, scan and constraint checks and sign-off's early checks |
| `make place`, `make route`, `make gds`, `make views` | The flow stage by stage in `build/yumberry_ks/` |
| `make signoff` | The whole flow to GDS and views, `signoff run`, and every own check |
| `make check-floorplan`, `make check-slices` | Floorplan, scan and slice-placement checks on the placed database |
| `make picture` | Layout picture of a database |

Set `SLOTS` (3 to 5, default 4) and `THREADS` (default 8) on the make
command line. A stage reruns when the content of its inputs changes.

`build/` may be a link to a cache folder. It is never committed.
