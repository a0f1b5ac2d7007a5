Yumberry-KS runs
================

Each row is one run of the flow at ``SLOTS`` = 4 and 8 threads, unless it
says otherwise. Timing is at the SS corner with 5% OCV and the
specification's uncertainty, with ideal clocks before the clock tree. Hold
is the worst hold slack once the tree is built. Cells are standard cells,
taps and fill left out. Area is their cell area at the run's last stage,
with the macros' 6,742 um2 left out (after synthesis, Yosys's chip area
less the macros). Where no database or log of a run is left, the record's
utilization is given instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - R1
     - 3679e34
     - synthesis at 3, 4 and 5 slots
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,396 / 37,543 / 46,073
     - 3,980 / 5,039 / 6,151
     - `R1 <r01_trial_synthesis.rst>`_
   * - R2
     - 7e5910f
     - detailed placement, global route estimate
     - -4.1 (placed), -35.0 (global route)
     - -35.4, -1,267
     - n/a
     - 0
     - n/a
     - 42,673
     - 57.9% utilization (placed)
     - `R2 <r02_first_placement.rst>`_
   * - R3
     - eed7f80
     - detailed placement
     - -4.1
     - -12.9
     - n/a
     - n/a
     - n/a
     - 42,226
     - not recorded
     - `R2 <r02_first_placement.rst>`_
   * - R4
     - 35aab76
     - global route; detailed route failed (DRT-0255)
     - -9.1
     - -79.1
     - 16.9 (SS), 9.2 (FF)
     - 0
     - n/a
     - 48,071
     - not recorded
     - `R4 <r04_clock_tree_and_global_route.rst>`_
   * - R5
     - 7fbbfb2
     - detailed route, GDS
     - +32.1
     - 0.0
     - -12 (func), -335 (shift), sign-off
     - 0
     - 0 (router)
     - 48,235
     - not recorded
     - `R5 <r05_first_route.rst>`_
   * - R6
     - 08f9b7a
     - detailed route, GDS, views
     - +0.1
     - n/a
     - -0.25 (func FF), -336 (shift), sign-off
     - 0
     - 0 (router)
     - 48,745 (global route)
     - 6,878
     - `R6 <r06_port_buffers_and_gates.rst>`_
   * - R7
     - a662e11
     - detailed route, ECO, GDS, views, full sign-off
     - +2.8
     - 0.0
     - +2.2 (FF, both modes), sign-off
     - 0
     - 0 (router), 0 (deck)
     - 48,744
     - 6,878
     - `R7 <r07_grid_and_eco.rst>`_
   * - R8
     - 26291a5
     - R7 rebuilt from a clean checkout, full sign-off
     - +2.5
     - 0.0
     - +2.3 (FF, both modes), sign-off
     - 0
     - 0 (router), 0 (deck)
     - 48,744
     - 6,878
     - `R8 <r08_clean_rebuild.rst>`_
   * - R9
     - 19550eb
     - shift constraints judged on R8's routed database
     - +2.5 (func), +396.5 (shift)
     - 0.0
     - +2.3 (FF, both modes), sign-off
     - n/a
     - n/a
     - 48,744
     - 6,878
     - `R9 <r09_scan_enable.rst>`_
   * - R10
     - 7a9be7b
     - routed ECO with delay cells at a 12 ps hold target, on a copy of R8's route
     - +3.0
     - 0.0
     - +12.0 (FF), sign-off
     - n/a
     - 0 (router), 0 (deck)
     - 48,765
     - not recorded
     - `R10 <r10_routed_eco.rst>`_
   * - R11
     - db0d6cc
     - detailed placement to detailed route, repeated from R8's placement
     - -7.1 (global route)
     - -108.1
     - +9.2 (FF, global route)
     - 0
     - 0 (router)
     - 48,744
     - 6,878
     - `R11 <r11_repeatable_runs.rst>`_
   * - R12
     - 15ada99
     - R8's views rewritten, eight copies timed flat and through the models
     - +6.7 (inside each copy)
     - n/a
     - +3.6 (FF, inside each copy)
     - n/a
     - n/a
     - 8 x 48,744
     - 8 x 6,878
     - `R12 <r12_flat_timing.rst>`_
   * - R13
     - 1820b29
     - eight copies placed in a trial top from R8's views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 x 48,744
     - 8 x 6,878
     - `R13 <r13_eight_copies.rst>`_
   * - R14
     - 7fe8b54
     - ECO to views, full sign-off and own checks, on the build cache
     - +2.8
     - 0.0
     - +2.2 (FF, both modes), sign-off
     - 0
     - 0 (router), 0 (deck)
     - 48,744
     - 6,878
     - `R14 <r14_pre_release.rst>`_
   * - R15
     - 7a9be7b
     - clean build to views, sign-off by --record, own checks up to flat timing
     - +2.8
     - 0.0
     - +2.2 (FF, both modes), sign-off
     - 0
     - 0 (router), 0 (deck)
     - 48,744
     - 6,878
     - `R15 <r15_clean_build.rst>`_
   * - R16
     - 465b10a
     - release 1.0: clean build to views, sign-off with the release bars, own checks
     - +2.8
     - 0.0
     - +2.2 (FF, both modes), sign-off
     - 0
     - 0 (router), 0 (deck)
     - 48,744
     - 6,878
     - `R16 <r16_release.rst>`_
   * - R17
     - 9070046
     - ECO 1 on R16's database (10 threads): stage from start to end, views, sign-off, own checks
     - +7.3
     - 0.0
     - +2.0 (FF, both modes), sign-off
     - 0
     - 0 of other kinds than the release's (router's check), 0 (deck)
     - 49,000
     - 6,903
     - `R17 <r17_eco1.rst>`_
   * - R18
     - a09ccab
     - views of both releases rewritten without the outside port loads, model pin capacitance check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R18 <r18_view_pin_caps.rst>`_
   * - R19
     - 4b58e03
     - make signoff on R16's and R17's builds: both sign-offs and every own check side by side
     - +2.8 / +7.3
     - 0.0
     - +2.2 / +2.0 (FF), sign-off
     - 0
     - 0 (deck)
     - 48,744 / 49,000
     - 6,878 / 6,903
     - `R19 <r19_signoff_both.rst>`_
   * - R20
     - 75f096a
     - release run of both configurations from a clean checkout: release 1.0's flow, ECO 1's stage with hold buffers, both sign-offs with ``--release``, every own check
     - +2.8 / +7.3
     - 0.0
     - +2.2 / +3.0 (FF, both modes), sign-off
     - 0
     - 0 (router) and 0 of other kinds than the release's (router's check), 0 (deck)
     - 48,744 / 49,002
     - 6,878 / 6,904
     - `R20 <r20_release.rst>`_
   * - R21
     - b8e9298
     - the router's bare check markers on release 1.0 classified: tile size, a shifted grid and the clock rules taken off
     - n/a
     - n/a
     - n/a
     - n/a
     - 610 bare-check markers, all at the check's tile edges; 0 (sign-off)
     - 48,744
     - 6,878
     - `R21 <r21_route_markers.rst>`_
   * - R22
     - 4eb3591
     - release 2.0's first build (spares, scan enable tree) to views, sign-off without ``--release`` and every own check
     - +6.7
     - 0.0
     - +0.58 (FF), sign-off
     - 0
     - 0 (router), 0 (deck)
     - 48,806 and 544 spares
     - 6,875
     - `R22 <r22_v2_first_build.rst>`_
   * - R23
     - 81bf996
     - release 2.0's second build from the clock tree on, registers on trunk nets buffered; sign-off with ``--record``, skew, scan enable, spare, abstract, slice and floorplan checks
     - +7.0
     - 0.0
     - +0.49 (FF), sign-off
     - 0
     - 0 (router), 0 (deck)
     - 48,816 and 544 spares
     - 6,877
     - `R23 <r23_v2_second_build.rst>`_
   * - R24
     - 1855bcc, 442462d
     - release run of all three configurations from a clean checkout with an empty build folder: builds at 1855bcc, stopped at the sign-off dispatch; the three sign-offs with ``--release`` and every own check at 442462d on the same folder
     - +7.0 (2.0), +2.8 (1.0), +7.3 (1.1)
     - 0.0
     - +0.49 (2.0), +2.2 (1.0), +3.0 (1.1), FF, sign-off
     - 0
     - 0 (router), 0 (deck)
     - 48,816 and 544 spares
     - 6,877
     - `R24 <r24_release.rst>`_
   * - R25
     - 39f759a
     - release run of all three configurations from a clean checkout with an empty build folder, one uninterrupted ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, 11,662 s; the three sign-offs with ``--release`` and every own check; databases byte for byte R24's
     - +7.0 (2.0), +2.8 (1.0), +7.3 (1.1)
     - 0.0
     - +0.49 (2.0), +2.2 (1.0), +3.0 (1.1), FF, sign-off
     - 0
     - 0 (router), 0 (deck)
     - 48,816 and 544 spares
     - 6,877
     - `R25 <r25_release.rst>`_
   * - R26
     - 218c299
     - placement-stage databases of releases 2.0 and 1.0 from ``make ci`` and ``make ci-place``; CI's ``check_setup`` in the shift mode, and its new bad case against the old and the restored check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R26 <r26_shift_check.rst>`_
