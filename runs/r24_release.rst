R24: release 2.0, all three configurations from a clean checkout
==================================================================

R24 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 1855bcc with an empty build folder (``build`` a link to an empty
cache folder). It built release 1.0 from synthesis to its views, ECO 1's
stage on release 1.0's ``final.odb`` and release 1.1's views, and beside
them release 2.0 from synthesis to its views. It then stopped before any
sign-off ran, after 8,238 s: the line that hands the three sign-offs to
``xargs -P 2`` used ``BRANCH`` as the placeholder in ``BRANCH=BRANCH``,
which xargs replaces on both sides, so each branch ended on ``signoff: no
branch``. No check had been run, and no database was touched.

Commit 442462d fixed that line (placeholder ``{}``) and added
``test-signoff-dispatch`` to ``make ci``, whose bad case is the old line.
The same clone was then moved to 442462d, which changes only the
Makefile's sign-off recipe and adds the test, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` was run again on the same build folder. Make
found every stage of the three configurations up to date by the content
of its inputs, built nothing, and ran the three sign-offs two at a time
with every own check. The databases that were signed off are therefore the
ones built from the empty folder; the build and the sign-offs ran as two
invocations of ``make signoff``, not one.

.. image:: r23_v2.png

The picture is drawn from R24's release 2.0 ``final.odb`` by ``make
picture`` (``scripts/layout_picture.py`` with ``^spare_`` and
``^scan_enable_``): the 34 spare clusters in magenta, the scan enable tree's
buffers in blue, each joined to its driver. It is byte for byte R23's
picture, since the database is R23's (below), so R23's file stands.

Databases
---------

===================  =============  ==================================
Configuration        ``final.odb``  Against
===================  =============  ==================================
Release 1.0          ``ae48086b``   R15, R16 and R20: the same
Release 1.1 (ECO 1)  ``17483eb5``   R20: the same
Release 2.0          ``b240473b``   R23 (development build): the same
===================  =============  ==================================

Releases 1.0 and 1.1 rebuilt byte for byte with the stage scripts that
release 2.0 changed (floorplan, stitch, repair and clock tree, each with
its new setting unset). Release 2.0 rebuilt from synthesis gave R23's
database, which R23 had built from the clock tree on over R22's placement,
so R23's record in ``runs/signoff.csv`` is this build's. After the run,
``signoff run signoff/yumberry_ks_v2.toml --record`` on R24's build
(``SIGNOFF PASS yumberry_ks_v2: 28 passed``) wrote release 2.0's rows
again, and ``runs/signoff.csv`` came out unchanged byte for byte.

Stage times and peak memory
---------------------------

Each stage's peak is that process's largest resident set (GNU time). The
two builds ran side by side at 8 threads each on the 15-core machine.

======================  ======================  ======================
Stage                   Release 1.0             Release 2.0
======================  ======================  ======================
1_synth                 40 s                    42 s
2_floorplan             13 s, 0.6 GB            15 s, 0.6 GB
3_pdn                   50 s, 0.9 GB            50 s, 0.9 GB
4_scan                  16 s, 0.6 GB            13 s, 0.6 GB
5_gplace                230 s, 1.1 GB           233 s, 1.0 GB
6_1_stitch              23 s, 0.6 GB            29 s, 0.6 GB
6_1_spares              n/a                     31 s, 0.6 GB
6_1_scan_enable         n/a                     20 s, 0.6 GB
6_2_repair              148 s, 0.6 GB           133 s, 0.6 GB
7_dplace                78 s, 1.3 GB            83 s, 1.3 GB
8_cts                   395 s, 1.7 GB           387 s, 1.7 GB
9_grt                   220 s, 1.8 GB           217 s, 1.8 GB
10_route                2,798 s, 17.3 GB        2,851 s, 17.1 GB
10_eco                  161 s, 2.6 GB           163 s, 2.6 GB
12_abstract             7 s, 0.5 GB             9 s, 0.5 GB
12_views, SS and FF     62 and 69 s, 1.1 GB     72 and 74 s, 1.1 GB
======================  ======================  ======================

ECO 1's stage on release 1.0's database took 3,411 s (R20: 2,641 s) with
the same three route attempts as R20: DRT-1231 at
``u_drain.m_lwe_tdata[191]/SE``; then 640 markers on the saved wires with
2 of other kinds, both nets freed; then 638 markers, 34 new of the
release's kinds and 0 of other kinds, accepted. The router check of
release 1.0 before the stage took 167 s, the hold lists 41 and 44 s.

The machine's memory was sampled every 5 s (used memory and the largest
process). The two routes side by side peaked at 35.2 GB used (07:53). The
whole run's peak was 44.2 GB of 47 GB at 09:12, in ECO 1's third router
check: its child process held 26.9 GB beside the stage's own process of
about 17 GB. Release 2.0's build had ended at 08:41, so nothing else heavy
ran then. ``make signoff`` orders release 2.0's route beside release 1.0's
route, not beside ECO 1's stage; that ECO 1's checks ran alone here
follows from the two builds taking about the same time, and the Makefile
does not enforce it (listed as a weakness in the README). The three
sign-offs, two at a time, peaked at 36.7 GB used.

The build took 8,238 s (2 h 17 min) from the empty folder to the three
views. The second invocation began at 09:30:48; release 2.0's sign-off
with every own check ended at 10:19:52 and release 1.0's at 10:33:27,
both with status 0, and ECO 1's, started at 10:19:52, ended at 11:06:47
with status 0. The second invocation ended ``signoff: the three releases
passed every check`` and exit 0 after 5,759 s. The two invocations took
13,997 s together (3 h 53 min), under DR16's five hours.

Sign-off
--------

Release 2.0, ``signoff run signoff/yumberry_ks_v2.toml --release``::

    PASS  slack        36 of 36 items passed, 228 s
    PASS  routing      6 of 6 items passed, 679 s
    PASS  ir           2 of 2 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yumberry_ks_v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0, ``signoff run signoff/yumberry_ks.toml --release``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yumberry_ks: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1, ``signoff run signoff/yumberry_ks_eco1.toml --release``::

    PASS  frozen       6 of 6 items passed, 253 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yumberry_ks_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every sign-off figure of release 2.0 equals R23's to the digit, as the
database is the same: setup +6.96 ps at SS, hold +0.491 ps at FF, power
82.621 mW, cell area 6,877.4 um2.

Own checks
----------

From release 2.0's branch (``build/yumberry_ks_v2/logs/signoff.log``)::

    check: pass 8 chains of 785 to 785 registers
    abstract: compared CLASS, SIZE, ORIGIN, SYMMETRY, 770 pins and 808 reference port shapes
    abstract: no differences
    spares: 544 spares are 1.11% of 48816 standard cells, at least 1.00% asked
    spares: farthest cell _47939_, centre (158.06, 60.34) um, is 20.64 um from cluster 11, limit 25.0 um
    slices: 2304 registers, 0 beyond 2.0 um, worst 0.00 um
    skew: core_clk skew 55.5 ps at ss, limit 80.0 ps
    skew: core_clk skew 33.5 ps at ff, limit 80.0 ps
    scan_en: shift ss: 6302 SE pins, 0 constant, 6302 timed, 4 to 4 levels, 330.1 to 429.6 ps after the port, ...
    check-scan-enable: PASS
    check-scan-shift: PASS
    check-four-state: PASS
    check-four-state-netlist: PASS
    power: idle: 4.57% of full load, within the limit of 15.0%
    power: idle_started: 4.57% of full load, within the limit of 15.0%
    slvt: 49360 standard cells: 13736 LVT, 31022 RVT, 4602 SLVT, 0 other
    slvt: SLVT share 9.32%, limit 35%
    check-view-pin-caps: every model pin at ss within its tolerance
    check-view-pin-caps: every model pin at ff within its tolerance
    check-integration-row: PASS
    check-flat-timing: ss:func 7940 port checks compared, largest difference -0.001 ps at unit0_apb_paddr[2] max
    check-flat-timing: ff:func 7940 port checks compared, largest difference -0.000 ps at unit0_apb_pwdata[6] max
    check-flat-timing: PASS
    test: the stitch stopped on the unnamed spare and skipped the named one
    signoff: release 2.0 passed every check

Release 1.0's branch ended ``signoff: release 1.0 passed every check``
with R16's and R20's figures (skew 59.4 and 40.7 ps, 8 chains of 778 to
779). ECO 1's branch ended ``signoff: release 1.1 passed every check``
with R20's figures::

    check: pass 8 chains of 785 to 785 registers
    skew: core_clk skew 71.7 ps at ss, limit 80.0 ps
    skew: core_clk skew 45.8 ps at ff, limit 80.0 ps
    power: idle: 4.72% of full load, within the limit of 15.0%
    power: idle_started: 4.72% of full load, within the limit of 15.0%
    slvt: SLVT share 10.26%, limit 35%
    check-flat-timing: ss:func 7892 port checks compared, largest difference +0.001 ps at unit0_apb_pwdata[6] max
    check-flat-timing: ff:func 7892 port checks compared, largest difference -0.001 ps at unit0_m_lwe_tdata[167] min
    check-flat-timing: PASS

and all 32 hand-written mutants of the key stall logic caught again.

Every bad case of the three branches failed its check, as it must (a bad
case that passes fails its branch).

Before and after
----------------

Sign-off's and the own checks' figures. Release 1.1's are R20's, which
R24 rebuilt byte for byte; release 2.0's are R24's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R20)
     - Release 2.0 (R24)
   * - Standard cells (sign-off's count)
     - 49,279
     - 49,360: 48,816 and 544 spares
   * - Spares
     - none
     - 34 clusters of 16 (1.11%), farthest cell 20.64 um from a centre
   * - Setup, functional, SS
     - +7.3 ps, ``g_lane[4].key_q[2]`` to ``product_q[29]``
     - +6.96 ps, ``g_lane[3].product_first_q`` to ``g_slot[0].acc_q[30]``
   * - Setup, shift, SS
     - +396.2 ps
     - +396.6 ps
   * - Hold, FF (both modes)
     - +3.021 ps, ``drain_data[616]`` to ``u_drain.m_lwe_tdata[104]``
     - +0.491 ps, ``s_acc_tvalid`` to ``u_ingress.wake_q``
   * - Power at the workload
     - 82.91 mW
     - 82.62 mW
   * - Static IR drop, VDD / VSS
     - 1.83% / 1.94%
     - 2.46% / 1.99%
   * - Idle power, both idle states
     - 4.72%
     - 4.57%
   * - Core clock skew, SS / FF
     - 71.7 / 45.8 ps
     - 55.5 / 33.5 ps
   * - SLVT share
     - 10.26%
     - 9.32%
   * - Scan chains
     - 8 of 785
     - 8 of 785, 68 spare flip-flops in none
   * - Scan enable, levels and latest arrival after the port, shift, SS
     - 45 levels, 2,969 ps (release 1.0's chain, which ECO 1 keeps)
     - 4 levels, 429.6 ps
   * - Router violations (sign-off)
     - 0
     - 0
   * - Abstract against release 1.0's
     - equal
     - equal (770 pins, 808 shapes)

Release 1.1's worst setup and hold paths are R20's. Release 2.0's were
read from R24's sign-off reports (``timing/func/SS/sta.tsv`` and
``FF/sta.tsv``): setup +6.960 ps into
``u_mac_array.g_lane[3].u_lane.g_slot[0].acc_q[30]`` from
``product_first_q``, hold +0.491 ps into ``u_ingress.wake_q`` from
``s_acc_tvalid``, the next hold endpoint +3.150 ps into ``u_drain.enable``
from ``m_lwe_tready``, as in R23.

Hold at FF is +0.491 ps against release 1.0's +2.214 ps, at the same
endpoint: ``u_ingress.wake_q`` has the latest core clock pin at FF (281.0
ps against 247.6 ps), and the port's hold budget counts from the mean
clock arrival; every cell of the path is at the slowest threshold. The
block's limit (hold >= 0) is met; the margin is listed in the README and
is not a goal (see R23). Flat timing of eight copies, with the row's own
port drivers in place of the block's budget, reads that input at +5.70 ps
hold at FF, and internal hold at +5.26 ps.

Static IR drop on VDD rose from 1.83% to 2.46% (limit 3%) at the same
place as release 1.0's worst, the clock buffer of key FIFO SRAM 1 at
(141.48, 120.15) um, in the channel between key FIFO SRAMs 0 and 1 at the
core's top edge. Read from sign-off's ``ir/VDD.voltage.csv`` for both
releases: release 2.0 has a slice register, a clock leaf buffer and input
buffers in that row segment of the channel, release 1.0 has fewer cells
there; 47 pins lie under 0.620 V against 23. The grid is release 1.0's.

What went unchecked
-------------------

* The build and the sign-offs ran as two invocations of ``make signoff``
  (above); no single uninterrupted run of 442462d from an empty folder
  was made.
* DRC runs its deck on 50 of the die's 247 windows in each sign-off.
* The IR reading above compares the two voltage files by place; no run
  moved cells to test it.

After R24
---------

R24's order left ECO 1's router check (up to 44 GB with the stage's own
process) beside release 2.0's route whenever release 1.0's flow ends
first. ``make signoff`` now builds release 2.0 through its route beside
release 1.0's flow, waits for that route, and then runs ECO 1's stage
beside release 2.0's last, light stages. ``test-signoff-order`` in ``make
ci`` checks that order with stub steps and fails on R24's order
(``tests/cases/signoff_order_bad.mk``). No full release run has used the
new order yet.
