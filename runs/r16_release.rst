R16: release 1.0
================

R16 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 465b10a, with an empty build folder. It built the flow
from synthesis to the views, ran ``signoff run --release`` against the
record that run R15 wrote, and then every own check, the integration
check and flat timing of eight copies.

Build
-----

=============  =======  ===============================================
Stage          Time     Result
=============  =======  ===============================================
1_synth        32 s     37,166 cells, as in R15
5_gplace       166 s
6_2_repair     101 s
8_cts          275 s    ``8_cts.odb`` byte for byte as R15's and R7's
9_grt          151 s    0 overflow
10_route       1,836 s  router markers to 0, ``10_route.odb`` as R15's
10_eco         132 s    threshold swaps only, ``final.odb`` as R15's
12_views       90 s     SS and FF, each with its ``_min`` model
=============  =======  ===============================================

The flow took 52 minutes to the views. Every database, the abstract, the
netlist and the scan chain list equal R15's byte for byte. The four timing
models differ from R15's in one way only: the two setup arcs of each
reset input (``core_rst_n`` and ``presetn``, against ``core_clk`` and
``pclk``) come out in the other order, with the same values.
``write_timing_model`` writes those arcs in an order that does not
repeat, and the models are otherwise the same.

Sign-off
--------

::

    SIGNOFF PASS yumberry_ks: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars applied (``"release": true`` in the report), nothing was
open, and ``record`` found all 21 figures within 2% of ``runs/signoff.csv``.
Mutants and coverage were judged by the design's own bench alone: 26 of 30
and 20 of 20 mutants, 100% of lines and branches.

===========================  ===========================================
Figure                       R16
===========================  ===========================================
Setup, SS                    +2.8 ps (functional), +396.5 ps (shift)
Hold, FF                     +2.2 ps (both modes)
Scan enable, shift mode      setup +3,878 ps at SS, hold +38.0 ps at FF
IR drop, VDD / VSS           1.83% / 1.94%
Power at the workload        82.8 mW
Timed endpoints              33,539
===========================  ===========================================

Own checks
----------

==========================  =====================================================
Check                       Result
==========================  =====================================================
``report-scan-enable``      6,249 SE pins timed in the shift mode
``check-floorplan``         54.0% starting utilization, 1.4978:1 outline, 8 chains
``check-slices``            2,304 registers, none beyond 2 um
``check-clock-skew``        59.4 ps at SS, 40.7 ps at FF
``check-scan-shift``        8 of 8 chains
``check-four-state``        0 unknown values
``check-idle-power``        4.66% of full load in both idle states
``check-slvt``              10.13%
``integration``             8 copies at a 216.0 um pitch, abstract and row GDS
``flat-timing``             15,592 port checks within 0.000 ps, in 440 s
``test-*``                  every bad case failed its check
==========================  =====================================================

The whole run took 85 minutes (5,078 s) and ended with ``signoff: every
check passed``.

Not checked
-----------

Sign-off's DRC ran its deck on 50 of the die's 247 windows. The ECO made
no delay cell, so the release does not exercise the delay-cell route of
run R10. The abstract and the models were checked against the layout and
against flat timing, but no top was routed or given a power grid.
