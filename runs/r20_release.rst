R20: release 1.1, both configurations from a clean checkout
============================================================

R20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 75f096a, with an empty build folder (``build`` a link to an
empty cache folder). It built release 1.0 from synthesis to its views,
then ECO 1's stage on release 1.0's ``final.odb``, and then ran both
branches side by side: ``signoff run --release`` and every own check for
each configuration, with the integration check and flat timing of eight
copies on each release's views. It ended with ``signoff: both releases
passed every check`` and exit 0 after 10,101 s (2 h 48 min).

.. image:: r20_release.png

ECO 1's cells are drawn in magenta: the APB copy and read path and the
stall counter south of the array, the two hold buffers, and three lockup
latches at the chains' scan outputs.

Before R20
----------

* The first try of this run, at commit 3f6c6f2, was killed by the kernel
  for want of memory in release 1.0's detailed route, 41 minutes in. A
  development run of ECO 1's stage was routing in the other checkout at
  the same time: its route and its router check take about 17 GB and 13
  GB, and the release's route about 16 GB, on a machine of 47 GB.
  ``make signoff`` now builds ECO 1's database before the two branches
  part, so that the ECO's route never runs beside other heavy work in one
  run.
* That development run was the hold fix below (``make eco1`` at 8 threads
  on release 1.0's database, in the working checkout). R20's ECO database
  equals it byte for byte (``final.odb`` sha256 ``17483eb5``).
* CI (``.ci/run``) passed in a fresh clone of 75f096a with an empty HOME
  in 734 s.

Release 1.0
-----------

=============  =======  ==============================================
Stage          Time     Result
=============  =======  ==============================================
1_synth        41 s     37,166 cells
5_gplace       251 s
8_cts          394 s
9_grt          214 s    0 overflow
10_route       2,455 s  router markers to 0
10_eco         167 s    ``final.odb`` sha256 ``ae48086b``, as R15's and
                        R16's
12_views       145 s    SS and FF, each with its ``_min`` model
=============  =======  ==============================================

Release 1.0's database is unchanged byte for byte. The route ran beside
the CI run of 75f096a, which is why it took 10 minutes longer than in R16.

ECO 1's stage
-------------

``cones.py`` proved 7,713 of 7,789 endpoints unchanged and copied the cones
of 23 changed and 53 new ones (243 gates, 63 reused release nets), as in
R17.

Hold endpoints of the release, new in this stage: ``release_hold.tcl``
read release 1.0's hold with its extracted wires, one corner a session,
and listed the endpoints under the stage's 3 ps target. SS had none; FF
had two, ``s_acc_tvalid`` into ``u_ingress.wake_q`` (+2.214 ps) and
``scan_in[5]`` into the SI pin of
``g_lane[4].g_slot[1].booth_q[4]`` (+2.650 ps). The stage put a BUFx2
(RVT) in front of each, placed and routed with the ECO's other cells.
R17 had lost 0.24 ps at the first one, where every cell is already at the
slowest threshold.

The stage then swept 54 start cells, legalized the 303 new cells with
every start cell locked (the farthest 12.4 um from its start), joined the
new flip-flops to their nearest clock leaves, and stitched 8 chains of 785
with 3 lockup latches. ``global_route -end_incremental`` left 423 nets
for the detailed router.

==========  =======  ==================================================
Attempt     Time     Outcome
==========  =======  ==================================================
1           549 s    DRT-1231 on ``u_drain.m_lwe_tdata[191]/SE``; its
                     net ``net529`` was freed
2           904 s    router's check of the saved wires: 640 markers,
                     34 new of the release's kinds, 2 of other kinds
                     (Min Width on M4, on the nets of
                     ``key_stalls_copy[0]`` and ``[10]``); both nets
                     were freed
3           803 s    router's last list 910 markers; router's check of
                     the saved wires 638, of which 604 are the release's
                     own, 34 new of the release's kinds (15 and 10
                     end-of-line keep-out on M2 and M3, 3 end-of-line
                     spacing, 4 metal spacing, 2 corner spacing), 0 of
                     other kinds: accepted
==========  =======  ==================================================

Each router check took 124 s. The stage took 2,641 s from start to end in
one scripted run. Nets freed beyond the changed ones, each listed in
``reports/eco1_changes.txt`` with its reason: ``net529`` (DRT-1231) and
the two ``key_stalls_copy`` nets (new markers).

Flow reports, with both corners loaded in one session:

==========================  ===============  ==============
Flow report (``report_stage``)  After the route  After the swaps
==========================  ===============  ==============
Setup WNS, SS               -109.8 ps        +7.3 ps
Hold WNS, FF                -1.3 ps          +3.0 ps
==========================  ===============  ==============

62 swaps to SLVT cleared the new counter's setup path, as in R17, and 6
hold swaps lifted 5 endpoints. No slew swap was needed.

Before and after
----------------

Sign-off's figures from R20, with both configurations judged in the same
run.

=============================  =================  =================
Figure                         Release 1.0        Release 1.1 (ECO 1)
=============================  =================  =================
Cells added / removed / moved  n/a                303 / 54 / 0
Cells resized                  n/a                54
Nets rerouted                  n/a                605
Setup, func, SS                +2.8 ps            +7.3 ps
Setup, shift, SS               +396.4 ps          +396.2 ps
Hold, FF (both modes)          +2.214 ps          +3.021 ps
Power at the workload          82.85 mW           82.91 mW
Static IR drop, VDD / VSS      1.83% / 1.94%      1.83% / 1.94%
Idle power, both idle states   4.66%              4.72%
Core clock skew, SS / FF       59.4 / 40.7 ps     71.7 / 45.8 ps
Clock skew (sign-off figure)   117.4 ps           118.7 ps
Placed cells (sign-off)        49,030             49,279
Cell area                      6,877.5 um2        6,915.6 um2
SLVT share                     10.13%             10.26%
Scan chains                    8 of 778 to 779    8 of 785
=============================  =================  =================

The ECO's worst hold endpoint at FF is now
``drain_data[616]`` into ``u_drain.m_lwe_tdata[104]`` at +3.02 ps; the
release's was ``s_acc_tvalid`` into ``u_ingress.wake_q`` at +2.21 ps. The
worst setup path of the ECO is the MAC array path ``g_lane[4].key_q[2]``
to ``product_q[29]``, as in R17. Neither margin of the release is spent,
and sign-off's ``goals`` check now holds the ECO to both (setup >= 2.8 ps,
hold >= 2.214 ps).

Sign-off
--------

Release 1.0, ``signoff run signoff/yumberry_ks.toml --release``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yumberry_ks: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1, ``signoff run signoff/yumberry_ks_eco1.toml --release``::

    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yumberry_ks_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record that R20 was compared against was R15's for release 1.0 and
R17's for ECO 1 (within 2%, a slack within 2% of the period). After R20,
``signoff run --record`` on R20's build renewed ``runs/signoff.csv`` for
both configurations; release 1.0's figures are unchanged, and ECO 1's
now carry its hold (+3.021 ps) and the two buffers.

Own checks
----------

Every own check and every bad case passed on both releases. From the log
of ECO 1's branch::

    check: pass 8 chains of 785 to 785 registers
    slices: 2304 registers, 0 beyond 2.0 um, worst 0.00 um
    skew: core_clk skew 71.7 ps at ss, limit 80.0 ps
    skew: core_clk skew 45.8 ps at ff, limit 80.0 ps
    scan: every chain shifts its pattern through
    check-scan-shift: PASS
    check-four-state: PASS
    power: idle: 4.72% of full load, within the limit of 15.0%
    power: idle_started: 4.72% of full load, within the limit of 15.0%
    slvt: SLVT share 10.26%, limit 35%
    integration: every check passed
    check-flat-timing: ss:func 7892 port checks compared, largest difference +0.001 ps at unit0_apb_pwdata[6] max
    check-flat-timing: ff:func 7892 port checks compared, largest difference -0.001 ps at unit0_m_lwe_tdata[167] min
    check-flat-timing: PASS
    check-view-pin-caps: every model pin at ss within its tolerance
    check-view-pin-caps: every model pin at ff within its tolerance
    test: eco1_mutants_no_change failed the runner
    signoff: release 1.1 passed every check
    signoff: both releases passed every check

Flat timing of eight ECO 1 copies gives internal hold at FF of +3.04 ps
and internal setup at SS of +7.32 ps, the same as the block alone. Release
1.0's branch gave R16's figures: skew 59.4 and 40.7 ps, idle 4.66%, SLVT
10.13%, scan shift 8 of 8, four-state, slices 2,304 of 2,304, integration,
and flat timing with 7,796 port checks a corner within 0.000 ps. The 32 hand-written mutants of the key
stall logic were all caught again.

Open and unchecked
------------------

* The router's check marks 610 spots on release 1.0's wires, which
  sign-off's routing and DRC checks pass; ECO 1's route is accepted with
  34 more of those kinds, which sign-off's checks also pass.
* Sign-off's DRC ran its deck on 50 of the die's 247 windows in each
  configuration.
* Every ECO route attempt on this block first stops on DRT-1231 at the
  same pin, which costs one attempt (549 s here).
* The hold list is read on release 1.0's wires, before the ECO. An
  endpoint that the ECO itself takes under 3 ps gets only swaps; sign-off
  and its ``goals`` judge the result.
* The gating bench does not count at a release (as in R16).
