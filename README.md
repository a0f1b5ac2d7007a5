# Yumberry-KS

Yumberry-KS is the sample-extraction and LWE key-switching unit of a TFHE
accelerator. It takes four GLWE accumulators from the blind-rotation unit,
extracts an LWE sample from coefficient 0 of each, and switches all four to
the output key in one pass over a key stream that the memory fabric
broadcasts to eight such units. It is hardened as one flat ASAP7 block at
943 ps (1.06 GHz) with eight SRAM macros, and eight copies stand in a row
along the fabric.

![Placed block](runs/r03_placed.png)

The picture is the placed block of run R3: mask banks in the north-west,
key FIFO macros in the north-east over the eight bit-sliced MAC columns
(registers in orange).

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
flow through detailed placement are complete at full size. The clock tree,
routing, GDS, the hand-off views and a full `signoff run` are not done yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, WNS >= 0 | WNS -4.1 ps placed, ideal clock | run R3 |
| APB clock, setup at SS | 5 ns | WNS +1,823 ps placed | run R3 |
| Hold at SS and FF | >= 0 | not measured (no clock tree yet) | |
| Pass at the mission point | <= 34,767 cycles | 33,809 | bench `workload`, commit eed7f80 |
| Switching at the mission point | <= 32,800 cycles | 32,783 | bench `workload`, commit eed7f80 |
| Standard cells as placed | about 48,000 | 42,226 before tree and hold repair | run R3 |
| SLVT share | <= 35% | 10.8% | run R3 |
| Starting utilization | 54% | 54.0% | run R3 |
| Outline | 1.5:1 | 182.25 x 120.96 um core | run R3 |
| Core clock skew | <= 80 ps | not measured | |
| Idle power | <= 15% of full load | not measured | |
| Static IR drop | <= 3% per rail | not measured | |
| Slice placement | every register within 2 um | 2,304 of 2,304 on their slots, placed | run R2 |

The figures come from commit eed7f80. Run records are in [runs/](runs/README.rst).

## What is closed and what is open

Closed:
- specification, interface and design review (`doc/`);
- reference model and self-checking testbench, eleven runs passing on the RTL;
- full RTL at 4 slots, every unit of the plan at full size;
- constraints for the functional and shift modes;
- flow through detailed placement, with the floorplan, macro, pin, power
  grid, scan and slice-placement scripts, and sign-off's early checks
  passing on the placed database.

Open (each is listed in `signoff/pending`):
- clock tree, routing, GDS and hand-off views;
- the full sign-off run in both modes;
- mutants: 25 of 30 caught over all modules against a bar of 26;
- the locked limits give `cells = 96000`, twice the 48,000 standard cells
  that the customer's requirements state.

## Use

You need the tools installed on the project machine: Yosys (with
read_slang), OpenROAD, OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, then the flow through scan stitching with the floorplan, scan and constraint checks and sign-off's early checks |
| `make place` | Synthesis to detailed placement in `build/yumberry_ks/` |
| `make check-floorplan`, `make check-slices` | Floorplan, scan and slice-placement checks on the placed database |
| `make picture` | Layout picture of a database |

Set `SLOTS` (3 to 5, default 4) and `THREADS` (default 8) on the make
command line. A stage reruns when the content of its inputs changes.

`build/` may be a link to a cache folder. It is never committed.
