R25: release 2.0, one uninterrupted release run from a clean checkout
=====================================================================

R25 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 39f759a with an empty build folder (``build`` a link to an empty
cache folder), run once from start to end. It built release 1.0 from
synthesis to its views, release 2.0 from synthesis through its route
beside it, ECO 1's stage and release 1.1's views beside release 2.0's last
stages, and then the three sign-offs with ``--release`` and every own
check, two at a time. It ended ``signoff: the three releases passed every
check`` with exit status 0 after 11,662 s (3 h 14 min), from 11:40:01 to
14:54:23. It is the first full run of the build order that 0cc6be1 put
into ``make signoff`` (release 2.0's route before ECO 1's stage). Commit
39f759a has the stage scripts, settings, constraints, RTL and
configurations of 442462d, which R24 ran; the commits between them change
the order of ``make signoff``'s build steps, its tests and documents.

.. image:: r23_v2.png

The picture, drawn from R25's release 2.0 ``final.odb`` with ``make
picture``'s script (``scripts/layout_picture.py`` with ``^spare_`` and
``^scan_enable_``), is byte for byte R23's file, so that file stands.

Databases
---------

===================  =============  ==================================
Configuration        ``final.odb``  Against
===================  =============  ==================================
Release 1.0          ``ae48086b``   R15, R16, R20 and R24: the same
Release 1.1 (ECO 1)  ``17483eb5``   R20 and R24: the same
Release 2.0          ``b240473b``   R23 and R24: the same
===================  =============  ==================================

The three sign-off logs equal R24's line for line but for the order in
which checks finished, their run times and the build folder's name
(compared with ``diff`` after taking out times). So every figure of
R24's record stands for R25: the before-and-after table, the worst paths,
the IR reading and the own checks' lines in ``r24_release.rst``.

Stage times and peak memory
---------------------------

Each stage's peak is that process's largest resident set (GNU time). The
two builds ran side by side at 8 threads each on the 15-core machine.

======================  ======================  ======================
Stage                   Release 1.0             Release 2.0
======================  ======================  ======================
1_synth                 42 s                    37 s
2_floorplan             13 s, 0.5 GB            11 s, 0.6 GB
3_pdn                   45 s, 0.9 GB            51 s, 0.9 GB
4_scan                  11 s, 0.6 GB            11 s, 0.6 GB
5_gplace                198 s, 1.1 GB           216 s, 1.0 GB
6_1_stitch              21 s, 0.6 GB            22 s, 0.6 GB
6_1_spares              n/a                     23 s, 0.6 GB
6_1_scan_enable         n/a                     18 s, 0.6 GB
6_2_repair              137 s, 0.6 GB           126 s, 0.6 GB
7_dplace                81 s, 1.3 GB            71 s, 1.3 GB
8_cts                   340 s, 1.7 GB           348 s, 1.7 GB
9_grt                   184 s, 1.8 GB           180 s, 1.8 GB
10_route                2,273 s, 17.1 GB        2,307 s, 17.5 GB
10_eco                  138 s, 2.6 GB           130 s, 2.6 GB
12_abstract             6 s, 0.5 GB             6 s, 0.5 GB
12_views, SS and FF     53 and 53 s, 1.1 GB     51 and 48 s, 1.1 GB
======================  ======================  ======================

The routes ended at 12:35:41 (release 1.0) and 12:37:00 (release 2.0).
ECO 1's stage began after both, at about 12:40, with release 1.0's router
check (119 s) and hold lists (29 and 30 s), synthesis of the patched
sources (28 s), the netlist (13 s) and the cone copy (21 s: 7,713
endpoints proved unchanged, 53 new, 23 changed, 243 gates copied, 63
release nets reused). The stage itself took 2,589 s (R24: 3,411 s; R20:
2,641 s) with the same three route attempts as R20 and R24: DRT-1231 at
``u_drain.m_lwe_tdata[191]/SE``; then 640 markers on the saved wires, 2 of
other kinds; then 638 markers, 34 not on the release's but of its kinds
and 0 of other kinds, accepted. Release 1.1's views ended at 13:29:34.
Release 2.0's last stages (ECO, GDS, views) ended at 12:44:04, beside the
start of ECO 1's stage.

The machine's memory was sampled every 5 s (used memory and the largest
process):

* the two routes side by side peaked at 35.4 GB used;
* ECO 1's router checks peaked at 44.2 GB used (13:25:32, the third
  check; its child process held 26.9 GB beside the stage's own), with no
  other heavy step running, as the new order intends;
* the three sign-offs, two at a time, peaked at 38.7 GB used.

Sign-offs: release 2.0's and release 1.0's began at 13:29:34; release
2.0's ended at 14:15:06 with status 0, and ECO 1's began then and ended at
14:54:23 with status 0; release 1.0's ended at 14:27:37 with status 0.

Sign-off
--------

Release 2.0, ``signoff run signoff/yumberry_ks_v2.toml --release``::

    PASS  slack        36 of 36 items passed, 271 s
    PASS  routing      6 of 6 items passed, 691 s
    PASS  drc          3 of 3 items passed, 962 s
    PASS  ir           2 of 2 items passed, 1008 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yumberry_ks_v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0, ``signoff run signoff/yumberry_ks.toml --release``::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yumberry_ks: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1, ``signoff run signoff/yumberry_ks_eco1.toml --release``::

    PASS  frozen       6 of 6 items passed, 234 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yumberry_ks_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

Each branch ran every own check and bad case, as in R24, and ended
``signoff: release 2.0 passed every check``, ``signoff: release 1.0
passed every check`` and ``signoff: release 1.1 passed every check``.
From release 2.0's branch::

    check: pass 8 chains of 785 to 785 registers
    abstract: no differences
    spares: 544 spares are 1.11% of 48816 standard cells, at least 1.00% asked
    spares: farthest cell _47939_, centre (158.06, 60.34) um, is 20.64 um from cluster 11, limit 25.0 um
    skew: core_clk skew 55.5 ps at ss, limit 80.0 ps
    skew: core_clk skew 33.5 ps at ff, limit 80.0 ps
    scan_en: shift ss: 6302 SE pins, 0 constant, 6302 timed, 4 to 4 levels, 330.1 to 429.6 ps after the port, ...
    power: idle: 4.57% of full load, within the limit of 15.0%
    slvt: SLVT share 9.32%, limit 35%
    check-flat-timing: PASS
    signoff: release 2.0 passed every check

Release 1.1's branch caught all 32 hand-written mutants of the key stall
logic again.

What went unchecked
-------------------

* ``signoff run --record`` was not run on R25's build; R24 ran it on the
  same release 2.0 database and left ``runs/signoff.csv`` unchanged.
* DRC runs its deck on 50 of the die's 247 windows in each sign-off.
* The IR reading of R24 (VDD 2.46% at the key FIFO channel) still rests on
  comparing voltage files by place; no run moved cells to test it.
