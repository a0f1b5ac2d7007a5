R14: the whole sign-off on the build cache before the release
==============================================================

R14 ran ``make signoff THREADS=8`` on the build cache with the flow of
commit 7fe8b54, so that a fault in the new views, the integration check
or flat timing would show before the release build. The ECO stage's files
were those of that commit, except for later edits to the delay-cell route,
which the default targets do not run.

The cache held R7's databases. With ``mirror_cells`` the placement and
clock tree stages wrote R7's ``7_dplace.odb`` and ``8_cts.odb`` byte for
byte, so make ran nothing from global route to detailed route, whose
inputs had not changed. The ECO made threshold swaps only and wrote R7's
final database again. The abstract, both timing views with their ``_min``
variants, and every check then ran on it.

``signoff run`` passed every check but ``record``, which failed on the two
figures that the shift constraints of R9 move::

    fail exceptions: 8, recorded as 9 (within 0.02)
    fail timed_endpoints: 33539, recorded as 27290 (within 546)

Every own check passed:

==========================  =====================================================
Check                       Result
==========================  =====================================================
``report-scan-enable``      6,249 SE pins timed in the shift mode, setup +3,878 ps
                            at SS, hold +95.7 ps at SS
``check-floorplan``         54.0% starting utilization, 1.4978:1 outline, 8 chains
``check-slices``            2,304 registers, none beyond 2 um
``check-clock-skew``        59.4 ps at SS, 40.7 ps at FF
``check-scan-shift``        8 of 8 chains
``check-four-state``        0 unknown values
``check-idle-power``        4.66% of full load in both idle states
``check-slvt``              4,966 SLVT of 49,030 cells (10.1%)
``integration``             8 copies placed, abstract and row GDS checks passed
``flat-timing``             15,592 port checks within 0.001 ps, internal paths as
                            the block's own
``test-*``                  every bad case failed its check
==========================  =====================================================

The whole run took 55 minutes from the ECO on. Nothing was changed after
it, and the release build started from a clean checkout of the same
commit.
