R10: delay cells in the routed ECO
==================================

R10 ran ``flow/10_eco.tcl`` on a copy of R8's routed database
(``10_route.odb`` and ``10_route.spef``) at 6 threads, with the hold target
raised to 12 ps (``ECO_HOLD_TARGET_PS=12``). It is the first run of the
ECO's delay-cell path that ends in a clean route. The R8 flow itself was
not rerun.

Targets
-------

The ECO's targets are now read from the environment:

=======================  =======================  ==========================================
Variable                 Default                  Use
=======================  =======================  ==========================================
``ECO_SETUP_TARGET_PS``  3.0                      SLVT swaps on paths under it
``ECO_HOLD_TARGET_PS``   3.0                      threshold swaps, and delay cells up to it
``ECO_HOLD_FLOOR_PS``    0 at the default target  endpoints that swaps leave under it get
                         or below, else the       delay cells
                         hold target
=======================  =======================  ==========================================

At the default target only a miss under 0 costs a new route, as before.
A raised target is a margin that the top asks for, so every endpoint that
swaps leave under it gets delay cells. With the defaults on R8 the stage made the same 15
setup, 1 slew and 3 hold swaps as R8 did, needed no delay cell, and wrote
a ``final.def`` identical to R8's, byte for byte (178 s at 1 thread).

At 10 ps the swaps left 6 endpoints under the target, so R10 used 12 ps to
exercise the route with a few dozen nets.

Why the earlier try rerouted the block
--------------------------------------

The transcript of the try on R6 shows a detailed route of full size:
track assignment over every guide and an iteration 0 as long as R8's
complete route::

    [INFO DRT-0157] Number of guides:     324991
    [INFO DRT-0184] Done with 192766 vertical wires in 7 frboxes and 132180 horizontal wires in 5 frboxes.
    [INFO DRT-0267] cpu time = 01:01:46, elapsed time = 00:08:24, memory = 17065.86 (MB), peak = 18944.71 (MB)

The incremental global route is not the cause. On the same database, with
40 delay cells inserted, ``global_route -end_incremental`` rerouted exactly
the 80 nets on the new cells' pins (``GRT-0009 rerouting 80 nets``), in
1 s, and destroyed the wires of those nets alone. In R10 the check after it
found 40 nets without a wire, all 40 changed by the ECO.

The detailed router works on the whole die whatever it has to route. Once
any net has wires, its first three iterations run in incremental mode,
which keeps the routed nets, but every tile of the die is still loaded and
checked, at about 10 minutes and 18 GB an iteration here. That cost comes
with every ECO route of this block and cannot be narrowed from the script.

What stopped the earlier try was the markers that the router found on wires
it had not laid in the same run. In R10 without a fix, the route stopped at
246 markers from iteration 4 to iteration 64::

    [INFO DRT-0199]   Number of violations = 246.
    Viol/Layer          M1     M2     M3     V3     M4
    Metal Spacing       80    139      0      0      0
    Short                0      8     13      0      2

219 of them name one of the 78 clock nets that carry the tree's
double-spacing rule, against ``VDD`` or ``VSS`` on M1 or M2, for example::

    violation type: Metal Spacing
        srcs: net:VSS net:delaynet_22_core_clk
        bbox = (89.8920, 2.1690) - (90.5400, 2.1940) on Layer M1

Read back from the database, those wires are checked against the rule's
double spacing, although R8's own route ended with 0 markers on them, and
sign-off's routing check holds such nets to the LEF's spacing. No later
iteration cleared them. The R6 try's iteration 0 showed the same pattern,
with 87 and 145 spacing markers on M1 and M2. The other 27 markers lay
where the rerouted driver nets (``read_key[50]``, ``[73]``, ``[76]``,
``[116]``) met other nets, and stayed from iteration 3 on.

Both R10 runs also stopped once in iteration 0 with::

    [ERROR DRT-1231] Pin u_drain.m_lwe_tdata\[191\]$_DFFE_PP_/SE does not have access point

That register lies 45 um from the nearest new cell and was not swapped.

Fix
---

* The ECO routes with every non-default rule taken off and puts the rules
  back afterwards, so the clock nets are held to the LEF's spacing, as
  sign-off holds them.
* A DRT-1231 is caught, the named pin's net loses its wire and keeps its
  guides, and the router runs again (at most four times). The net above
  (``net529``, a branch of the scan enable) cost one extra run.
* Markers left at the end of a route are taken as a new wire laid across
  an old one. The nets on both sides lose their wires, keep their guides,
  and are routed again together.
* The stage checks that the incremental global route freed the changed
  nets and lists any other net without a wire.
* Extraction runs in an OpenROAD process of its own (``flow/eco_extract.tcl``),
  because ``extract_parasitics`` rewrites the wires and drops the router's
  patches (72,007 ``RECT`` lines in the DEF before it, 782 after). The
  ECO's own process reads the new SPEF, makes a second round of setup, slew
  and hold swaps on it, and writes ``final.odb`` and ``final.def`` after
  them.
* The stage stops if the router left a marker, or if setup or hold is
  under 0 at either corner.

Results
-------

R10 is the stage as written here, run in two parts: the stage itself,
which stopped on its 27 markers after the second attempt, and then the
marker round, the stage's third attempt, run with the same procedures on
its output. The stage's own figures come from the extracted SPEF,
sign-off's from its own extraction.

==================================  =======  ======  =============  ============  ============
Step                                Time     Cells   Setup SS (ps)  Hold SS (ps)  Hold FF (ps)
==================================  =======  ======  =============  ============  ============
R8 routed, extracted                         48,744  +0.7           +9.5          -0.48
R8 ECO, default targets             113 s    48,744  +3.0           +10.3         +2.9
R10 after the second attempt                 48,765  -7.2           +19.3         +11.8
R10 after the second swaps          2,271 s  48,765  +3.7           +19.3         +12.0
R10 after the marker round          1,380 s  48,765  +3.8           +19.3         +12.0
R10, sign-off                                        +3.0           +19.3         +12.0
==================================  =======  ======  =============  ============  ============

Before the route, 503 endpoints lay under 12 ps. The swaps (15 setup, 1
slew and 492 hold) left 19 of them under it, which took 21 ``HB1xp67``
cells, one endpoint three and the rest one each. The route cost setup at
SS 10.2 ps, and the second round of swaps (64 setup and 12 hold) gave it
back. After the marker round no swap was needed. The SLVT share is 10.2%.

================================  ========  =====================================
Route attempt                     Time      Markers by iteration
================================  ========  =====================================
1, 40 nets                        729 s     stopped in iteration 0 by DRT-1231
2, and ``net529``                 1,331 s   68, 28, 29, 27, and 27 to iteration 64
3, and 34 nets named by markers   1,279 s   219, 17, 4, 0
================================  ========  =====================================

75 nets lost their wires in all: 40 freed by the incremental global route,
one after DRT-1231 and 34 in the marker round, among them one clock leaf
net (``clknet_4_1__leaf_u_mac_array.g_lane[2].u_lane.lane_clk``). Without
the non-default rules taken off, the first two attempts took 982 s and
2,003 s and ended at 246 markers. Both runs made the same swaps, placed the
same delay cells at the same places and stopped on the same pin with
DRT-1231.

Sign-off (``--only slack,routing,drc,lvs,electrical,placement``) on the
result, with the GDS from ``flow/11_gds.py``::

    PASS  placement    4 of 4 items passed, 21 s
    PASS  electrical   13 of 13 items passed, 101 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  lvs          7 of 7 items passed, 110 s
    PASS  routing      6 of 6 items passed, 273 s
    PASS  drc          3 of 3 items passed, 282 s
    figures: ... wire_length_um=2.5719e+05 period_ns=0.943 setup_slack_ns=0.003043 hold_slack_ns=0.012006

Sign-off read setup 0.8 ps worse than the stage and hold the same. The
skew check gives 57.8 ps at SS and 40.4 ps at FF (R8: 57.9 and 40.5), and
every MAC array register stays on its slot.

Sign-off also passed the same six groups on the stage's output before the
marker round, with ``router_violations`` 0, although the router had ended
there with 27 markers. At least one of those names a wire that the written
database does not hold: the short of ``read_key[76]`` with ``_06057_`` at
(125.316, 39.90) on M3, where ``final.def`` has only ``_06057_``.

Not checked
-----------

* The stage as written has not routed in one run from start to end.
  The first two attempts ran in the stage, the third on its output with
  the same procedures. A whole run is expected to take about an hour at
  6 threads. The final script did run from start to end with a stand-in
  for the router (DRT-1231, then two markers, then none), which took every
  branch above and then stopped on hold at -2.8 ps at FF, since the
  stand-in routes nothing.
* The route path ran at a hold target of 12 ps only. At 10 ps the swaps
  leave 6 endpoints for delay cells.
* Each router iteration over the die holds about 18 GB at 6 threads.
* After the second swaps the stage's report gave a setup TNS of
  -4,670 ps with a WNS of +3.7 ps. The try without the rules taken off
  showed the same, and a fresh OpenROAD run on its ``final.odb`` and
  ``final.spef`` read a TNS of 0 with the same WNS, so that figure of the
  report is wrong.
* The stage's stops (router markers, slack under 0) have no bad case in
  the tests yet. The stop on markers was seen in the stage's own runs, and
  the stop on slack in the run with the stand-in.
* Of sign-off, only the six groups above ran. Clocks, power, IR drop and
  the gate-level simulation were not run on this result, and the DRC deck
  ran on 50 of the die's 247 windows.

End-to-end run on the release's route
-------------------------------------

After R10 the committed stage (7a9be7b) was run once from start to end on
a copy of the routed database that runs R14 and R15 share (R7's route),
at 6 threads with ``ECO_HOLD_TARGET_PS=12``. A first try stopped after
its first route attempt, because the stage writes each router transcript
into ``$BUILD/logs``, which make creates and the hand-made build folder
lacked. The second try ran through:

=====================================  ========  ==================================
Step                                   Time      Result
=====================================  ========  ==================================
Swaps                                            61 setup, 1 slew, 495 hold
Delay cells                                      24 ``HB1xp67`` at 22 endpoints, 46 nets
Route attempt 1                        672 s     stopped by DRT-1231 on the same SE pin
Route attempt 2                        1,081 s   19 shorts left
Route attempts 3 and 4, marker rounds  927 s,    19 shorts left each time, the same
                                       922 s     31 nets freed and routed again
Second swaps after extraction                    50 setup, 6 hold
Stage                                  3,796 s   stopped: ``the router left 19 DRC markers``
=====================================  ========  ==================================

The stage's last timing, on its own extraction, was setup +3.1 ps at SS
and hold +12.0 ps at FF. All 19 markers are shorts on M2, M3 and M4, most
of them between a rerouted net (``read_key[116]``, ``eco_hold_net_618653``)
and a neighbour that kept its wires, for example::

    srcs: net:_09658_ net:read_key\[116\]
    bbox = (131.5750, 52.7940) - (131.6790, 52.8120) on Layer M2

The marker round frees the nets that the markers name, but the router put
them back on the same tracks each time. So the delay-cell path is still
open. It closed once on R8's route, in the continuation above, and did not
close in one run on the release's route. Freeing a wider set of
neighbours, or moving the delay cells, was not tried.
Sign-off (``--only slack,routing,drc,lvs,electrical,placement``) on what
the stage wrote before it stopped, with the GDS from ``flow/11_gds.py``,
passed all six groups, with 0 shorts, 0 rule violations and 0 opens in
``routing``, setup +2.6 ps and hold +12.0 ps. So the router's last marker
list names shorts that the written database does not hold, as in R10's
second attempt. The stage's stop on router markers is stricter than
sign-off here. A check of the written wires in the stage (for example the
router's own check on the final database) in place of the router's last
list was not tried.
