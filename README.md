# Yumberry-KS

Yumberry-KS is the sample-extraction and LWE key-switching unit of a TFHE
accelerator. It takes four GLWE accumulators from the blind-rotation unit,
extracts an LWE sample from coefficient 0 of each, and switches all four to
the output key in one pass over a key stream that the memory fabric
broadcasts to eight such units. It is hardened as one flat ASAP7 block at
943 ps (1.06 GHz) with eight SRAM macros, and eight copies stand in a row
along the fabric.

![Release 2.0](runs/r23_v2.png)

The picture is release 2.0's `final.odb` (runs R23, R24 and R25, the
same database byte for byte): mask banks in the north-west, key FIFO macros in
the north-east over the eight bit-sliced MAC columns (registers in
orange), the 34 spare clusters in magenta and the scan enable tree in
blue, each buffer joined to its driver.

## Release 2.0 (spare cells and a scan enable tree): SIGNOFF PASS

Release 2.0 is the next base. It is release 1.1's function (the frozen
RTL and testbench with ECO 1's patches, as `make eco1-src` prepares them)
re-implemented from synthesis in release 1.0's die, with every pin and
macro where release 1.0 has them, 544 spare cells in 34 clusters for
metal-only changes, and a four-level buffer tree on `scan_en` in place of
release 1.0's chain. `make v2-views` builds it in `build/yumberry_ks_v2/`,
and `signoff/yumberry_ks_v2.toml` is its sign-off configuration.

Release 2.0 is commit **39f759a**, signed off by run R25. (Its stage
scripts, settings, constraints, RTL and configurations are those of
442462d, which R24 signed off; the commits between change the order of
`make signoff`'s build steps, its tests and documents.) R25 is one uninterrupted `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder: it
built all three configurations from the empty folder and ran the three
sign-offs with every own check, ending `signoff: the three releases
passed every check` with exit 0 after 11,662 s (3 h 14 min). All three
ended in **SIGNOFF PASS** with `--release` (`yumberry_ks_v2`: 29 passed,
record 21 of 21; `yumberry_ks`: 29; `yumberry_ks_eco1`: 30, with `frozen`
and `goals`), every own check and bad case passed on each, and the three
`final.odb` files are release 1.0's (`ae48086b`), release 1.1's
(`17483eb5`) and release 2.0's (`b240473b`, R23's and R24's), byte for
byte. R24, the first release run, built the same three databases but ran
as two invocations around a fix of the sign-off dispatch (442462d). The
figures below are R24's; R25's sign-off logs equal R24's line for line
but for run times and the order in which checks finished.

| Figure | Release 1.1 (R20) | Release 2.0 (R24, R25) |
|---|---|---|
| Standard cells (sign-off's count) | 49,279 | 49,360: 48,816 and 544 spares |
| Spares | none | 544 in 34 clusters (1.11%), farthest cell 20.64 um from a centre (limit 25) |
| Setup, functional, SS | +7.3 ps | +6.96 ps (`g_lane[3].product_first_q` to `g_slot[0].acc_q[30]`) |
| Setup, shift, SS | +396.2 ps | +396.6 ps |
| Hold, FF, both modes | +3.021 ps | +0.491 ps (`s_acc_tvalid` to `u_ingress.wake_q`, as release 1.0's worst; see Open) |
| Power at the workload | 82.91 mW | 82.62 mW |
| Static IR drop, VDD / VSS | 1.83% / 1.94% | 2.46% / 1.99% (limit 3%) |
| Idle power, both idle states | 4.72% | 4.57% |
| Core clock skew, SS / FF | 71.7 / 45.8 ps | 55.5 / 33.5 ps |
| SLVT share | 10.26% | 9.32% |
| Scan chains | 8 of 785 | 8 of 785, 68 spare flip-flops in none |
| Scan enable levels, latest arrival after the port at SS | 45 levels, 2,969 ps (release 1.0's chain) | 4 levels, 430 ps (limits 6 and 1,000 ps) |
| Router violations (sign-off `routing`) | 0 | 0 |
| Abstract against release 1.0's | equal | equal (770 pins, 808 shapes) |
| Flat timing of eight copies against the models | 7,892 port checks a corner within 0.001 ps | 7,940 port checks a corner within 0.001 ps |

Records: [runs/r25_release.rst](runs/r25_release.rst) (the uninterrupted
release run, with stage times and peak memory),
[runs/r24_release.rst](runs/r24_release.rst) (the first release run, with
the before-and-after table, worst paths and the tool's lines),
[runs/r22_v2_first_build.rst](runs/r22_v2_first_build.rst) and
[runs/r23_v2_second_build.rst](runs/r23_v2_second_build.rst) (the
development builds), and [runs/r21_route_markers.rst](runs/r21_route_markers.rst)
for the router's bare check markers. Release 2.0's record in
`runs/signoff.csv` was written by `signoff run --record` on R23's build
and written again on R24's, which left it unchanged byte for byte. CI (`.ci/run`, which calls `make
ci`) passed in a fresh clone of 442462d with an empty HOME in 817 s, with
two sign-offs beside it, and in a fresh clone of 0cc6be1 (the build order
and its test) in 859 s, and in a fresh clone of e24d7c2 (R25's record)
in 541 s. Commits after 0cc6be1 change only documents and run records,
apart from 218c299, which restores CI's unconstrained-endpoint check in
the shift mode (below).

Since 39f759a (no stage script, setting, constraint, RTL or configuration
changed, so R25's databases and figures stand):
- 03452cd states thirteen cases in the interface specification, the
  specification and the integration guide, in release 1.0's text and in
  ECO 1's document patch, so that release 2.0's documents as `make
  eco1-src` builds them now state them: a read of CTRL; ACC_LAST,
  KEY_LAST, CORE_BUSY and STATUS.ERROR across an APB reset alone; KEY_STALLS
  when a pass ends inside an APB reset; what a core reset alone keeps; a
  START whose access phase meets an APB reset; when a pass ends;
  `switch_cycles` inclusive; the latency of a group's outputs;
  `s_key_tready` after the pass's last key beat; every cycle in which each
  stream's `tready` can be low within a pass; key beats before STARTED;
  the `pclk` period bounds (more than two and, from release 1.1, at most
  150 core periods); and how the shift mode times `scan_en`. These are
  document changes alone; no test or run checked them.
- 218c299 runs CI's `check_setup` (unconstrained endpoints, unclocked
  registers, loops, clocks) in the shift mode as well as the functional
  one, with a bad case that leaves `scan_out[0]` without a shift-mode
  output delay; it passed the old check and fails the new one. The
  restored check finds nothing on release 2.0's or release 1.0's placed
  database (run R26), so the shift constraints are unchanged and no
  release was signed off again.

CI (`.ci/run`, which calls `make ci`) passed with an empty HOME in a fresh
clone of 218c299 in 583 s and of dc8ecef in 648 s; in both the new bad case
failed as expected. Later commits change only the README.

To rebuild release 2.0, run `make v2-views` (it prepares release 1.1's
patched sources first). `make signoff` builds and signs off all three
releases.

## Release 1.1 (ECO 1, key stall count): SIGNOFF PASS

Release 1.1 adds the read-only register `KEY_STALLS` (0x01C), the number
of core cycles of the last ended pass in which the MAC array waited for a
key beat. It is made as an ECO on release 1.0's routed database: the RTL,
testbench and document changes are patches in `eco/eco1/`, and
`eco/eco1/stage.tcl` copies the changed cones into release 1.0's
`final.odb`. Release 1.0's RTL, constraints and flow scripts are
unchanged, so `make` still rebuilds its database.

Release 1.1 is commit **75f096a**. Run R20 is `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit with an
empty build folder, for both configurations. It rebuilt release 1.0 byte
for byte (`final.odb` sha256 `ae48086b`, as R16's), ran ECO 1's stage from
start to end in one scripted run (2,641 s), and then both sign-offs and
every own check side by side. Both ended in **SIGNOFF PASS**
(`yumberry_ks`: 29 passed; `yumberry_ks_eco1`: 30 passed, among them
`frozen`, `goals` and `record`, 21 of 21 figures), every own check passed
on both, and the
run ended `signoff: both releases passed every check` after 10,101 s. The
record in `runs/signoff.csv` was then renewed for both configurations by
`signoff run --record` on R20's build.

| Figure | Release 1.0 (R20, as R16) | Release 1.1 (R20) |
|---|---|---|
| Cells added / removed / moved | | 303 / 54 / 0 (sign-off `frozen` and `goals`, limits 400 / 80 / 0) |
| Nets rerouted | | 605 (limit 700) |
| Setup, functional, SS | +2.8 ps | +7.3 ps (goal: at least the release's +2.8 ps) |
| Hold, FF, both modes | +2.214 ps | +3.021 ps (goal: at least the release's +2.214 ps) |
| Power at the workload | 82.85 mW | 82.91 mW |
| Static IR drop, VDD / VSS | 1.83% / 1.94% | 1.83% / 1.94% |
| Idle power, both idle states | 4.66% | 4.72% |
| Core clock skew, SS / FF | 59.4 / 40.7 ps | 71.7 / 45.8 ps |
| Cell area | 6,877.5 um2 | 6,915.6 um2 |
| SLVT share | 10.13% | 10.26% |
| Scan chains | 8 of 778 to 779 | 8 of 785 |
| Flat timing of eight copies against the models | 7,796 port checks a corner within 0.000 ps | 7,892 port checks a corner within 0.001 ps |
| Coverage, mutants (main bench alone, as a release counts them) | 100%, 26 of 30 and 20 of 20 | 100%, 26 of 30 and 20 of 20 |

Figures are sign-off's and the own checks' from run R20
([runs/r20_release.rst](runs/r20_release.rst)), which has the route
attempts, the worst paths before and after, and the tool's lines. ECO 1's
first scripted run, R17, is [runs/r17_eco1.rst](runs/r17_eco1.rst).

CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of 75f096a
with an empty HOME in 734 s, with ECO 1's lock, design and bench on the
patched copy. Later commits change only run records, the record and
documents.

To rebuild release 1.0, run `make views` (its database in
`build/yumberry_ks/`). To rebuild release 1.1, run `make eco1-views`,
which builds release 1.0 first if needed and then the ECO in
`build/yumberry_ks_eco1/`. `make signoff` does both and runs both sign-offs
with every own check.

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

Figures below are from run R16 for release 1.0, run R20 for releases 1.0
and 1.1, and runs R21 to R25 for release 2.0 (R24 and R25 also rebuilt
releases 1.0 and 1.1 byte for byte); run R26 is CI's shift-mode check on
the placed databases.

Closed after release 2.0:
- the thirteen document cases listed above (03452cd), in the interface
  specification, the specification and the integration guide of releases
  1.0 to 2.0; the interface specification now states what `KEY_STALLS`
  reads after a pass that ends while an APB reset is asserted;
- CI's unconstrained-endpoint check in the shift mode, with its bad case
  (218c299, run R26).

Closed, release 2.0:
- the release run R25: one uninterrupted `make signoff THREADS=8
  SIGNOFF_FLAGS=--release` in a fresh clone of 39f759a with an empty build
  folder, 11,662 s (3 h 14 min, under the five hours asked), SIGNOFF PASS
  with `--release` for `yumberry_ks_v2`, `yumberry_ks` and
  `yumberry_ks_eco1`, every own check and bad case passing on each,
  releases 1.0 and 1.1 byte for byte (`ae48086b`, `17483eb5`) and release
  2.0 equal to R23's and R24's (`b240473b`); stage times and peak memory
  in its record. It was the first full run of the build order in which
  ECO 1's stage starts after release 2.0's route: the two routes peaked at
  35.4 GB used, ECO 1's router check alone at 44.2 GB of 47 GB, the
  sign-offs two at a time at 38.7 GB;
- the first release run R24 (two invocations around the dispatch fix,
  below), whose record holds the before-and-after table against release
  1.1 and the worst paths;
- the flow from release 1.1's patched sources, in release 1.0's core
  (`FLOORPLAN_CORE_UM`), with two stages of its own after the stitch:
  `flow/6_1_spares.tcl` and `flow/6_1_scan_enable.tcl`. The settings that
  the shared stages read from the environment (`FLOORPLAN_CORE_UM`,
  `REPAIR_START`, `CTS_TRUNK_SINK_BUFFER`) leave release 1.0's stages as
  they were when unset; R24 and R25 rebuilt release 1.0 and ECO 1 with
  them byte for byte;
- spares: 34 clusters of 16 (six SLVT gates, two scan flip-flops, a tie-high
  and a tie-low each), on a 7 by 4 grid with a cluster over each control
  unit, fixed on free sites off the slice slots, gates and ties
  `dont_touch`. On R23's final database the farthest cell is 20.6 um from a
  centre (R23, R24, R25). `make check-spares` reports counts by kind and threshold and the
  reach, and writes the listing for the integration guide;
- the scan enable tree: four levels of buffers at the centres of their
  sinks, 6,302 SE pins, latest arrival 430 ps after the port at SS (R23,
  R24, R25),
  kept as built by `dont_touch`. `make check-scan-enable` fails past six
  levels or 1.0 ns, and fails on release 1.0's chain;
- the abstract: outline, 770 pins and 808 pin shapes equal release 1.0's
  (`make check-abstract`);
- chain checks that skip spares by name and say so (the stitch, the
  floorplan and scan check, scan shift and the new four-state run on the
  netlist), each seen failing on a spare left unnamed;
- sign-off's `routing` as the route baseline: the 610 bare-check markers on
  release 1.0 are the check's tile-edge artifacts (R21);
- the sign-off configuration `signoff/yumberry_ks_v2.toml` with release
  1.1's crossings, allowances and benches; no entry was needed for the
  spares; its record in `runs/signoff.csv`;
- the core clock skew: 55.5 ps at SS and 33.5 ps at FF in R23 to R25, after R22's
  80.9 ps, by a clock buffer for each register that the tree builder hangs
  on a trunk net (`CTS_TRUNK_SINK_BUFFER`, set for release 2.0 only);
- DR14 to DR19 in the design review, the spares in the integration guide,
  and CI on release 2.0's flow through the tree stage;
- `make signoff`'s dispatch of the three sign-offs: R24's first
  invocation stopped there (`xargs -I BRANCH` also replaced the word in
  `BRANCH=BRANCH`); the placeholder is now `{}`, and `make ci` runs
  `test-signoff-dispatch`, which checks that each branch reaches its
  sign-off once and fails on the old line.

Closed, release 1.0:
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
  whose targets can be raised (run R10, and see Open);
- hand-off views: GDS, abstract LEF with the M8 and M9 straps as supply
  pins, SS and FF timing models each with a `_min` variant for hold, the
  netlist, SPEF at each corner and the SDC by mode. The models are now
  written without the constraints' outside port loads, so each input pin
  carries its port wire and first cell pin (0.6 to 4 fF at SS) instead of
  10.6 to 14 fF; `check-view-pin-caps` compares every model pin with the
  layout and fails on R16's views. Rewritten on R16's database, the views
  keep every table, flat timing agrees on all 15,592 port checks, and
  integration passes;
- the row placement script (`integration/place_units.tcl`) and
  `make integration`, which places eight copies from the views alone
  (runs R13, R16);
- flat timing of eight copies against the block alone and against the
  timing models (runs R12, R16);
- sign-off: `signoff run --release` passes every check that applies on
  run R16;
- own checks, each seen failing on a bad input: floorplan and scan
  targets, slice placement, scan shift through all eight chains, four-state
  reset, idle power, SLVT share, clock skew, model pin capacitance, the
  integration checks and flat timing.

Closed, ECO 1:
- the function, in RTL, specification, interface and integration guide,
  as patches in `eco/eco1/`; DR10 to DR13 are in the design review;
- the bench's new `key_stalls` run (exact counts of two passes back to
  back, reads during a pass and in the capture cycle, both resets alone at
  their minimum lengths, DR13's two outcomes, saturation at 2^21 - 1, the
  write refusal), and a replay of every pass's count from the key port in
  every run; 12 runs pass, coverage 100%, and all 32 hand-written mutants
  of the new logic are caught (`make check-eco1-mutants`, which fails on a
  mutant that changes nothing);
- the scripted ECO stage (`make eco1`), which proves 7,713 endpoints
  unchanged, copies the 76 new and changed endpoints' cones, reuses 63
  release nets, buffers the release's hold endpoints under 3 ps (read one
  corner a session), keeps every start cell in place and judges each route
  attempt on the saved wires; it ran from start to end in one scripted run
  in R17 and again in the release run R20 (3 attempts, 2,641 s);
- the release's margins: the ECO no longer spends release 1.0's hold
  margin at FF (+3.021 ps against +2.214 ps; R17 without the hold buffers
  had +1.98 ps), and setup at SS is +7.3 ps against +2.8 ps; sign-off's
  `goals` check holds the ECO to both;
- ECO 1's sign-off configuration, with `[frozen]` on release 1.0's
  database and its own targets; `runs/signoff.csv` renewed for both
  configurations from R20's build;
- the release run R20 from a clean checkout: SIGNOFF PASS for both
  configurations with `--release`, release 1.0's database unchanged, and
  every own check on both: floorplan and scan (8 chains of 785), slice
  placement (2,304 of 2,304), clock skew (71.7 ps at SS, 45.8 ps at FF),
  scan enable, scan shift through all 8 chains, four-state reset, idle
  power (4.72% in both idle states), SLVT share (10.26%), model pin
  capacitance, the integration check, flat timing of eight copies (7,892
  port checks a corner within 0.001 ps, internal hold at FF +3.04 ps), and
  the 32 hand-written mutants;
- `make signoff` builds ECO 1's database before its two branches part,
  since the ECO's route and router check (about 30 GB together) beside
  another route ran the machine out of memory.

Open, release 2.0:
- Hold margin at FF: +0.491 ps in R23, R24 and R25 (+0.58 ps in R22), smaller than
  release 1.0's +2.214 ps, at the same endpoint, `s_acc_tvalid` into
  `u_ingress.wake_q`. That register has the latest core clock pin at FF
  (281.0 ps against an earliest of 247.6 ps), and the port's hold budget
  counts from the mean clock arrival. Every cell on the path is at the
  slowest threshold, so threshold swaps cannot help, and delay cells
  through the routed ECO did not converge (R22: three attempts in 33
  minutes, DRT-1231 twice, then 4 markers). The margin is listed here and
  is not a goal; the block's limit (hold >= 0) is met. Flat timing of
  eight copies in R24, with the row's own port drivers in place of the
  block's input budget, reads that input at +5.70 ps hold at FF. Setup at
  SS is +6.96 ps, 4.2 ps above release 1.0's.

Open, release 1.0:
- Release 1.0's delay-cell path of `flow/10_eco.tcl` (used only above the
  default 3 ps hold target) still has no clean run from start to end
  (run R10, and again on release 2.0's database in R22). That script is
  frozen with release 1.0; ECO 1's own stage, which judges each attempt
  on the saved wires, is the one with clean runs (R17, R20).

Known weaknesses:
- The detailed router works over the whole die whatever an ECO routes,
  about 9 to 15 minutes and 17 GB an attempt at 8 threads (R20), and every
  ECO attempt on this block first stops on DRT-1231 at
  `u_drain.m_lwe_tdata[191]/SE`, which costs one attempt.
- The router's bare check (`drt::check_drc`) marks 610 spots on release
  1.0's wires, which sign-off's routing and DRC checks pass. Run R21 found
  every one of them within 0.036 um of the bare check's 3.99 um tile edges
  (7 by 7 GCells): with the GCell grid shifted by half a tile none of them
  came back and 184 others appeared at the new edges, and with the clock
  tree's double-spacing rules taken off the report was the same byte for
  byte. They are artifacts of the bare check's tiles, not of the wires or
  the clock rule. ECO 1's 34 further markers (R20) are of the same class.
  `make check-route-markers` classifies both reports in release 1.1's
  sign-off, and sign-off's `routing` (`router_violations` = 0) is the
  route baseline from release 2.0 on. The bare check took about 27 GB at
  4 threads in R21.
- The stage reads the hold endpoints that it buffers on release 1.0's
  wires, before the ECO. An endpoint that the ECO itself takes under its
  3 ps target gets only threshold swaps; sign-off's `goals` check then
  judges the release's margins.
- The flow's own timing reports load SS and FF in one session, and there
  read the port paths' hold up to 0.5 ps better than sign-off, which
  reads one corner at a time (R17: +2.43 against +1.98 ps). The hold list
  and the views are read one corner a session.
- Setup at SS is met by 2.8 ps in release 1.0, which is the ECO's 3 ps
  target less the difference to sign-off's extraction. The worst paths run
  from `m_lwe_tready` to the 256 output register enables and through the
  +1 carry of the negation in `ks_extract`.
- In releases 1.0 and 1.1 `scan_en` is a chain from placement's slew
  repair (up to 45 buffers deep, 249 in all), not a balanced tree. It
  reaches its last SE pin 2,969 ps after the port at SS, which the 10 ns
  shift period holds with 3.9 ns to spare. Release 2.0 replaces it with a
  four-level tree. Release 2.0's `scan_en` port drives the tree's root
  directly, with no port buffer, so its input pin in the views carries
  the wire to the root.
- The models' clock-to-output delays were matched to the layout at a 10
  fF load only.
- No top power grid was built over the placed row and nothing was routed
  at the top. The key broadcast's wire delays in the integration guide are
  estimates from Liberty and the kit's wire data, not from a layout.
- Sign-off's DRC runs its deck on 50 of the die's 247 windows a run.
- The four-state run on a netlist does not judge `scan_out`, which the
  last register of each chain drives and which can be a data register
  without a reset (release 1.0 reads `xxxx111x` there). The run on the
  RTL still judges it.
- The scan enable check's bad case adds two buffers ahead of the tree and
  is judged against the unedited tree's own depth and arrival, because
  release 2.0's tree with two more levels (6, 463 ps) is still inside the
  limits of six levels and 1.0 ns.
- The spare report measures reach from each cell's centre to the nearest
  cluster's centre in a straight line; a route to a spare is longer.
- ECO 1's stage with its router check takes up to 44 GB of the machine's
  47 GB (R24 and R25: 26.9 GB in the check beside the stage's own 17 GB).
  `make signoff` starts ECO 1's stage only once release 2.0's route has
  ended (`test-signoff-order` checks the order with stub steps and fails
  on R24's order), and R25 ran in that order, with no other heavy step
  beside the check. The check leaves about 3 GB of the machine free, so
  no other large job can run beside it.
- Release 2.0's static IR drop on VDD is 2.46% (limit 3%) against 1.83%
  in releases 1.0 and 1.1, at the same place: the clock buffer of key FIFO
  SRAM 1, in the channel between key FIFO SRAMs 0 and 1 at the core's top
  edge, where release 2.0's placement put more cells (a slice register, a
  clock leaf buffer and input buffers). That reading comes from comparing
  sign-off's two voltage files by place; no run tested it (R24; R25 gave
  the same database).
- `write_timing_model` writes the two setup arcs of each reset input in
  an order that does not repeat, so two builds give timing models that
  differ in that order alone (runs R15 and R16).
- The main bench alone leaves four mutants alive in release 1.0, each
  holding a clock gate or an SRAM enable at 1, which changes power and
  nothing at the ports. The gating bench (`tb/yumberry_ks_gating_tb.sv`)
  catches all four, but it reads the clock gates and SRAM pins from
  inside, so sign-off counts it for coverage and mutants and not at a
  release.
- Four mutants of the new logic are left out of the hand-written set,
  judged equivalent at the ports but not proved: the counter's reset, bit
  16 of its reset value, the clear flag's reset, and the pops-left term.
  Every pass clears the counter before it can be copied, and the copy is
  held at 0 through a core reset. Counts above 1,023 are read only in the
  saturation pass, which is 15 s of the bench's 22 s.

## Use

You need the tools installed on the project machine: Yosys (with
read_slang), OpenROAD, OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: release 1.0's bench, coverage and mutants, the dispatch of `make signoff`'s three sign-offs (`test-signoff-dispatch`) and its build order (`test-signoff-order`), each with its bad case, ECO 1's and release 2.0's lock, design and bench on the patched copy, then release 2.0's flow through the spares and the scan enable tree with the constraint checks of both modes (unconstrained endpoints included), floorplan, scan, slice and spare checks, their bad cases and sign-off's early checks |
| `make place`, `make route`, `make eco`, `make gds`, `make views` | Release 1.0's flow stage by stage in `build/yumberry_ks/` |
| `make v2-synth`, `v2-floorplan`, `v2-pdn`, `v2-scan`, `v2-gplace`, `v2-stitch`, `v2-spares`, `v2-scan-enable-tree`, `v2-repair`, `v2-place`, `v2-cts`, `v2-grt`, `v2-route`, `v2-eco`, `v2-gds`, `v2-views` | Release 2.0's flow stage by stage in `build/yumberry_ks_v2/`, from release 1.1's patched sources |
| `make signoff` | Release 2.0's flow through its route beside release 1.0's flow to its views, then ECO 1's stage beside release 2.0's last stages, then the three sign-offs (`signoff run` and every own check), two at a time. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars against the committed record (sign-off refuses both in one run) |
| `make eco1`, `make eco1-views` | ECO 1 on release 1.0's database, and its GDS and views, in `build/yumberry_ks_eco1/` |
| `make signoff-release`, `make signoff-eco1`, `make signoff-v2` | One release's sign-off and own checks |
| `make check-spares`, `make test-check-spares` | Spare clusters (mix, thresholds, ties, protection, share and reach) and their bad cases |
| `make check-abstract`, `make test-check-abstract` | Release 2.0's abstract against release 1.0's, outline and every pin shape, and the bad case |
| `make check-scan-enable`, `make test-check-scan-enable` | The scan enable tree's levels and latest arrival in shift mode at SS against six levels and 1.0 ns, and the bad case |
| `make check-route-markers` | Classes of the router's bare check markers on release 1.0 and on ECO 1's route |
| `make check-eco1-mutants`, `make test-eco1-mutants` | The hand-written mutants of the key stall logic through the bench's `key_stalls` run, and the runner's bad case |
| `make check-view-pin-caps`, `make test-view-pin-caps` | Every timing model pin's capacitance against the layout, and the bad case |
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
