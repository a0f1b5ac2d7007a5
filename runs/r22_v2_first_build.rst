R22: release 2.0's first build, with spares and a scan enable tree
===================================================================

R22 is release 2.0's flow run stage by stage in the working checkout
(``make v2-eco v2-gds v2-views THREADS=8`` on a build folder that already
held the earlier stages), then ``make signoff-v2 CHECKS_PREBUILT=1``:
sign-off without ``--release`` and every own check. The flow scripts were
those of commit 4eb3591. It found two misses, which the next build takes
up: the core clock skew at SS and the hold margin at FF.

.. image:: r22_v2.png

Spares are drawn in magenta and the scan enable tree in blue, each buffer
joined to its driver.

Before R22
----------

Trial builds of the two new stages on the same stitched database showed,
in this order:

* Grid centres that fall on a macro snap onto the neighbouring centre, so
  three of the 7 by 4 grid were dropped as duplicates.
* The reach loop never ended on the first database that counted the
  slice slots as occupied: no free point lay inside the MAC array, whose
  slot rows repeat every fourth row. Clusters are now stacked two cells a
  row over eight rows, and the loop stops with an error if it cannot
  place a cluster.
* Spares legalized by 7_dplace took the spare sites inside slice slots
  (a slot is as wide as the widest scan flip-flop). The stage now places
  every spare itself on free sites off the slots and fixes it (``FIRM``).
* ``check-spares`` found every spare gate and tie cell unpowered:
  ``global_connect`` skips ``dont_touch`` cells. CI's supply check found
  the same for the 289 tree buffers. Both stages now connect supplies
  before setting ``dont_touch``.
* Placement's buffers on ``scan_en`` (257 of them after global
  placement) are taken out by the tree stage, which rebuilds the tree from
  the SE pins up.

Flow
----

==================  ========  =========  ==========================================
Stage               Time      Peak       Result
==================  ========  =========  ==========================================
1_synth             46 s                 37,523 cells (sign-off's count)
2_floorplan         14 s                 release 1.0's core, 54.16% utilization
5_gplace            247 s
6_1_stitch          32 s                 8 chains of 785, 2 lockup latches
6_1_spares          27 s                 34 clusters, 544 spares
6_1_scan_enable     21 s      0.6 GB     289 buffers in 4 levels, 6,302 SE pins
6_2_repair          170 s     0.6 GB
7_dplace            87 s      1.3 GB     setup WNS -2.7 ps at SS
8_cts               373 s     1.7 GB     hold repair 3,760 cells
9_grt               298 s     1.8 GB     0 overflow, setup WNS -6.2 ps
10_route            2,771 s   17.3 GB    router markers to 0
10_eco              184 s     2.6 GB     28 setup swaps, 11 hold swaps
12_views            161 s     1.1 GB     SS and FF
==================  ========  =========  ==========================================

The route ran beside a CI run, which is why it took longer than release
1.0's (1,836 s in R16). The tree stage's ``dont_touch`` on the port net
keeps ``buffer_ports`` off ``scan_en`` too, so the port drives the tree's
root directly and the tree has four levels, not five.

Sign-off
--------

``signoff run signoff/yumberry_ks_v2.toml``::

    PASS  lvs          7 of 7 items passed, 347 s
    PASS  routing      6 of 6 items passed, 599 s
    PASS  drc          3 of 3 items passed, 699 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for yumberry_ks_v2: run once with --record, and commit it
    figures: ... cell_area_um2=6875.4 power_mw=82.59 setup_slack_ns=0.006729 hold_slack_ns=0.000577 ...
    SIGNOFF FAIL yumberry_ks_v2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``, which has no row yet for the new
configuration. The record is written from the database that the release
run will rebuild, not from R22's.

The largest single process of the sign-off run took 7.6 GB, and the whole
machine 17.4 GB at the most, with a flow stage and other checks
running. Sign-off's ``routing`` check is therefore far lighter than the
bare ``drt::check_drc`` of run R21 (27 GB at 4 threads).

Own checks
----------

==========================  =================================================
Check                       Result
==========================  =================================================
check-floorplan             pass, 6,280 scan registers in 8 chains of 785,
                            68 spare flip-flops skipped by name
check-abstract              pass, 770 pins and 808 port shapes equal release
                            1.0's
check-spares                pass, 544 spares (1.11% of 48,806 cells), 34
                            clusters, farthest cell 20.64 um from a centre
check-slices                pass, 2,304 of 2,304 on their slots
check-clock-skew            **FAIL**, 80.9 ps at SS against 80 ps
check-scan-enable           pass, 4 levels, latest 428.0 ps after the port
                            at SS
check-scan-shift            pass, 8 of 8 chains
check-four-state (RTL and   pass
netlist)
check-idle-power            pass, 4.54% in both idle states
check-slvt                  pass, 9.24%
check-view-pin-caps         pass at SS and FF
integration                 pass
flat-timing                 pass, 7,940 port checks a corner within 0.001 ps
==========================  =================================================

The skew check named its earliest pin::

    skew: earliest   403.3 ps at u_key_fifo.read_key[17]$_DFF_P_/CLK
    skew: latest     484.1 ps at u_mac_array.g_lane[2].u_lane.g_slot[0].booth_q[3]$_DFF_P_/CLK
    skew: FAIL core_clk skew 80.9 ps exceeds 80.0 ps

Cause: the tree builder hung two key FIFO registers, ``read_key[17]`` and
``read_key[245]``, on trunk nets of the FIFO's gated tree, beside 6 and 14
leaf buffers, so they are clocked a buffer level (25 ps) ahead of every
leaf. The next earliest sink is at 428.5 ps. Release 1.0 has no register
on a trunk net. Fix: ``flow/8_cts.tcl`` gives every register on a trunk net
a clock buffer of its own (BUFx4, LVT) when ``CTS_TRUNK_SINK_BUFFER`` names
one, which only release 2.0 sets. The estimated window of the FIFO's tree
went from 430.6 to 502.3 ps to 458.6 to 502.3 ps.

Hold at FF is +0.58 ps in sign-off, against release 1.0's +2.214 ps. The
endpoint is release 1.0's, ``s_acc_tvalid`` into ``u_ingress.wake_q``,
where every cell is already at the slowest threshold, so the ECO's swaps
left it at +0.28 ps (flow report) and the floor of 0 gave it no delay
cell. Setup at SS is +6.73 ps against release 1.0's +2.8 ps.

The integration check passed (eight copies placed from the views, the
abstract against the GDS, the row GDS), and so did flat timing of eight
copies: 7,940 port checks a corner within 0.001 ps of the models, internal
hold at FF +5.17 ps and internal setup at SS +6.97 ps. Every bad case of
the new checks failed as it must (``test-check-spares``,
``test-check-abstract``, ``test-check-scan-enable``,
``test-check-floorplan-spares``, ``test-stitch-spares``). The run ended::

    signoff: release 2.0 FAIL: signoff check-clock-skew

These checks read R22's views and database while the next build's clock
tree stage ran in the same folder, which touches neither.

After R22
---------

Two fixes were tried on R22's routed database and the next build.

* Hold. The routed ECO (``flow/10_eco.tcl``) was run on R22's
  ``10_route.odb`` in a scratch folder with delay cells under 5 ps
  (``ECO_HOLD_FLOOR_PS=5.0``). It put one ``HB1xp67`` in front of
  ``u_ingress.wake_q`` (+0.28 to +12.29 ps before routing) and one in front
  of ``u_drain.enable`` (+2.83 to +14.42 ps), and then spent 33 minutes in
  three route attempts: DRT-1231 stopped the first two on one net each,
  and the third left 4 markers. It was stopped in its fourth attempt,
  beside the next build's route, so this path of the routed ECO still has
  no clean run from start to end, as in run R10. Release 2.0 keeps
  ``V2_ECO_HOLD_FLOOR_PS`` at 0.
* Skew. The next build gives the two trunk registers their own clock
  buffer (``CTS_TRUNK_SINK_BUFFER``), as described above.
