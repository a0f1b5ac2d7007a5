# Yumberry-KS

Yumberry-KS is the sample-extraction and LWE key-switching unit of a TFHE
accelerator. It takes four GLWE accumulators from the blind-rotation unit,
extracts an LWE sample from coefficient 0 of each, and switches all four to
the output key in one pass over a key stream that the memory fabric
broadcasts to eight such units. It is hardened as one flat ASAP7 block at
943 ps (1.06 GHz) with eight SRAM macros, and eight copies stand in a row
along the fabric.

![Routed block](runs/r15_routed.png)

The picture is the routed block of runs R15 and R16, which built the same
database: mask banks in the north-west, key FIFO macros in the north-east
over the eight bit-sliced MAC columns (registers in orange).

## Release 1.0

Release 1.0 is commit 465b10a. Run R16 is `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit with an
empty build folder. It built the flow to GDS and views, and ran `signoff
run --release`, every own check, the integration check and flat timing of
eight copies. `signoff run --release` ended in **SIGNOFF PASS** (29
passed, nothing open), and every own check passed. Sign-off refuses to
record in a release run, so `runs/signoff.csv` was written by `signoff run
--record` on the clean build of run R15, whose databases R16 repeated byte
for byte. The RTL is frozen at commit eed7f80.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, FF and TT, both modes | 943 ps, WNS >= 0 | +2.8 ps (functional, SS), +396.5 ps (shift, SS) | sign-off `slack`, run R16 |
| Hold at SS, FF and TT, both modes | >= 0 | +2.2 ps (FF, both modes) | sign-off `slack`, run R16 |
| Scan enable, shift mode | timed at 10 ns | 6,249 SE pins, setup +3.9 ns at SS, hold +38 ps at FF | `report-scan-enable`, run R16 |
| Slew, capacitance, port buffers | Liberty's limits | met | sign-off `electrical`, run R16 |
| Pass at the mission point | <= 34,767 cycles | 33,809 | bench `workload`, run R16 |
| Switching at the mission point | <= 32,800 cycles | 32,783 | bench `workload`, run R16 |
| Standard cells as placed | about 48,000 | 48,744 (taps and fill left out) | flow report 10_eco, run R16 |
| Die area | <= 22,705 um2 | 22,704.6 um2 | sign-off `goals`, run R16 |
| SLVT share | <= 35% | 10.1% | `check-slvt`, run R16 |
| Starting utilization | 54% | 54.0% | `check-floorplan`, run R16 |
| Outline | 1.5:1 | 184.41 x 123.12 um die (1.498:1) | `check-floorplan`, run R16 |
| Global route overflow, routing | 0 | 0 overflow, 0 router markers, no open or short | run R16, sign-off `routing` |
| DRC and LVS | clean | 0 markers beyond the stock blocks' rules, LVS passes | sign-off `drc`, `lvs`, run R16 |
| Core clock skew | <= 80 ps | 59.4 ps at SS, 40.7 ps at FF | `check-clock-skew`, run R16 |
| Idle power | <= 15% of full load | 4.66% in both idle states, extracted parasitics | `check-idle-power`, run R16 |
| Static IR drop | <= 3% per rail | 1.83% VDD, 1.94% VSS | sign-off `ir`, run R16 |
| Power at the workload | | 82.8 mW (58.3 mW in the SRAM macros) | sign-off `power`, run R16 |
| Slice placement | every register within 2 um | 2,304 of 2,304 on their slots | `check-slices`, run R16 |
| Scan shift | every chain flushes | 8 of 8 chains | `check-scan-shift`, run R16 |
| Eight copies placed from the views | legal, on track and on the top M9 grid | 8 of 8 at a 216.0 um pitch | `integration`, run R16 |
| Timing models against flat timing | within 1% or 0.5 ps | 15,592 port checks within 0.001 ps | `flat-timing`, run R16 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, run R16 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 20 of 20 by the main bench | sign-off `mutants`, run R16 |

Run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the figures that sign-off's `record` check compares against. The SRAM
macros have a typical timing view only, so every figure that passes
through them is an estimate with a 10% derate.

## What is closed and what is open

Closed:
- specification, interface, integration guide and design review (`doc/`);
- reference model and self-checking testbench, eleven runs passing on the
  RTL and on the synthesized and final netlists from random and all-ones
  starts, with 100% line and branch coverage and the mutant bars met by
  the main bench alone;
- a gating bench on the RTL that checks every clock gate runs in reset,
  and that with no pass every gate stays closed and every SRAM enable is
  low;
- full RTL at 4 slots, frozen at commit eed7f80 (from then on an RTL change
  needs a reason from a report, a review or a failing test; none was made);
- constraints for the functional and shift modes, with `scan_en` timed in
  the shift mode at the tester's 3 ns budget (run R9);
- the flow from synthesis to GDS and hand-off views, repeatable byte for
  byte at a fixed thread count (runs R11, R15, R16);
- a setup, slew and hold ECO on the routed database (`flow/10_eco.tcl`),
  whose targets can be raised, with delay cells routed incrementally
  (run R10, and see Open);
- hand-off views: GDS, abstract LEF with the M8 and M9 straps as supply
  pins, SS and FF timing models each with a `_min` variant for hold, the
  netlist, SPEF at each corner and the SDC by mode;
- the row placement script (`integration/place_units.tcl`) and
  `make integration`, which places eight copies from the views alone
  (runs R13, R16);
- flat timing of eight copies against the block alone and against the
  timing models (runs R12, R16);
- sign-off: `signoff run --release` passes every check that applies on
  run R16, and `signoff/pending` is empty;
- own checks, each seen failing on a bad input: floorplan and scan
  targets, slice placement, scan shift through all eight chains, four-state
  reset, idle power, SLVT share, clock skew, the integration checks and
  flat timing.

Open:
- The routed ECO's delay-cell path, used only when a hold target above the
  default 3 ps needs delay cells, has no clean run from start to end. On
  a copy of R8's route at a 12 ps target it reached 0 router markers in a
  third attempt run on the stage's output (run R10). Run from start to end
  on the release's route, the stage stopped after four attempts on 19
  router markers that sign-off's routing and DRC checks did not find in
  the written database (run R10). The release needs no delay cell.

Known weaknesses:
- The detailed router works over the whole die whatever an ECO routes,
  about 15 to 20 minutes and 18 GB an attempt at 6 threads.
- Setup at SS is met by 2.8 ps, which is the ECO's 3 ps target less the
  difference to sign-off's extraction. The worst paths run from
  `m_lwe_tready` to the 256 output register enables and through the +1
  carry of the negation in `ks_extract`.
- The `scan_en` tree is a chain of about 90 buffers from placement's slew
  repair, not a balanced tree. It reaches its last SE pin 3.0 ns after the
  port at SS, which the 10 ns shift period holds with 3.9 ns to spare.
- The timing models' input pins carry about 10.6 fF, where the block's
  port nets hold about 0.14 fF of wire ahead of a BUFx4 input. The outside
  10 fF load of the block's constraints appears to be counted in. The
  models' clock-to-output delays were matched to the layout at a 10 fF
  load only.
- No top power grid was built over the placed row and nothing was routed
  at the top. The key broadcast's wire delays in the integration guide are
  estimates from Liberty and the kit's wire data, not from a layout.
- Sign-off's DRC runs its deck on 50 of the die's 247 windows a run.
- `write_timing_model` writes the two setup arcs of each reset input in
  an order that does not repeat, so two builds give timing models that
  differ in that order alone (runs R15 and R16).
- The main bench alone leaves four mutants alive, each holding a clock gate
  or an SRAM enable at 1, which changes power and nothing at the ports.
  The gating bench (`tb/yumberry_ks_gating_tb.sv`) catches all four, but
  it reads the clock gates and SRAM pins from inside, so sign-off counts
  it for coverage and mutants and not at a release.

## Use

You need the tools installed on the project machine: Yosys (with
read_slang), OpenROAD, OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, then the flow through scan stitching with the floorplan, scan and constraint checks and sign-off's early checks |
| `make place`, `make route`, `make eco`, `make gds`, `make views` | The flow stage by stage in `build/yumberry_ks/` |
| `make signoff` | The whole flow to GDS and views, `signoff run`, and every own check. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars against the committed record (sign-off refuses both in one run) |
| `make check-floorplan`, `make check-slices` | Floorplan, scan and slice-placement checks on the placed database |
| `make report-scan-enable` | The scan enable tree, and the arrival, slew and load at every SE pin, by mode and corner |
| `make integration`, `make test-integration` | Eight copies placed in a trial top from the views, with the row, abstract and row GDS checks, and their bad cases |
| `make flat-timing`, `make test-flat-timing` | Eight copies timed flat and through the timing models, and the bad case |
| `make picture` | Layout picture of a database |

Set `SLOTS` (3 to 5, default 4) and `THREADS` (default 8) on the make
command line, and `ECO_SETUP_TARGET_PS` and `ECO_HOLD_TARGET_PS` (default
3.0) to raise the routed ECO's targets. A stage reruns when the content of
its inputs changes.

`build/` may be a link to a cache folder. It is never committed.
