R13: eight copies from the hand-off
===================================

R13 placed eight copies of the block in a trial top built from run R8's
hand-off views alone, with ``make test-integration`` (which runs
``make integration`` first) at 2 threads. Until then no copy had been placed
outside the block's own database, and the integration guide offered
``flow/slices.tcl`` as the placement script.

Abstract
--------

The first ``make integration`` on R8's views stopped at the abstract
check::

    check-integration-abstract: M8: 594 layout shapes, 0 outside the LEF's pins and obstructions,
        0 as supply pins, 16452.1 um2 obstructed beyond the layout
    check-integration-abstract: M9: 216 layout shapes, 0 outside the LEF's pins and obstructions,
        18 as supply pins, 19220.4 um2 obstructed beyond the layout
    check-integration-abstract: M8 holds only supply straps, but the LEF obstructs 16452.1 um2 beyond them
    check-integration-abstract: M9 holds only supply straps, but the LEF obstructs 19220.4 um2 beyond them
    check-integration-abstract: FAIL, 2 differences between yumberry_ks.lef and yumberry_ks.gds

``write_abstract_lef -bloat_occupied_layers`` puts one obstruction over the
whole block on every layer that holds a shape, M8 and M9 included, where
the block has nothing but its supply straps. The M8 straps were therefore
in the LEF only as part of that obstruction, and the M9 obstruction covered
the supply pins themselves. ``flow/12_abstract.tcl`` now writes the abstract:
it keeps the stock obstructions on M1 to M7, adds the 22 M8 straps to the
``VDD`` and ``VSS`` pins, and drops the M8 and M9 obstructions. It was run
on R8's ``final.odb`` (8.5 s), and the rest of R13 used R8's views with
that LEF in place of R8's own.

=====================================  ================  =================
Abstract                               R8 (stock)        R8, 12_abstract
=====================================  ================  =================
Signal pins matching the GDS           768 of 768        768 of 768
M9 supply pin shapes matching the GDS  18 of 18          18 of 18
M8 straps as supply pins               0                 22
M8 obstructed beyond the straps        16,452 um2        0
M9 obstructed beyond the straps        19,220 um2        0
Layout shapes outside the abstract     0                 0
Abstract check                         FAIL              PASS
=====================================  ================  =================

The GDS carries each signal pin as a shape on the metal's pin purpose
(datatype 251, M4 as 40/251 and M5 as 50/251) with its name as a text on
the label purpose (datatype 2). The M9 straps are pin shapes too (90/251),
one of each net with a label. The check takes this mapping from the kit's
``asap7.lyt``.

Placement
---------

``integration/place_units.tcl`` found 131 pins on the west edge, 269 on
the east, 259 on the north and 109 on the south, and derived the pitch and
origin::

    place_units: 400 nets a channel at 64.2 tracks/um on M3 M5 M7, 50% for them: at least 12.454 um
    place_units: pitch 216.000 um (a multiple of 21.600 um), channel 31.590 um
    place_units: first unit at (28.080, 12.960) um, asked for (12, 12)

The trial top's core starts at (10.8, 10.8) um and its VSS M9 straps at
12.96 um plus multiples of 21.6 um, so the first copy moved to x 28.08 um,
where its first VSS strap (at 6.48 um in the block) meets the top grid at
34.56 um. The eight copies stand at x = 28.08 + 216k um, y 12.96 um, all
R0 and fixed, in a row 1,696.41 um long.

=============================  ==========================================
Check                          Result
=============================  ==========================================
``row``                        PASS: 8 copies, 768 pins each on edge and
                               track, 18 M9 straps each on the top grid,
                               channels of 31.59 um, ``check_placement``
                               clean
``abstract``                   PASS (table above)
``gds``                        PASS: 178 cells, 8 instances of
                               ``yumberry_ks`` in ``yumberry_ks_row``,
                               144 M9 supply pin shapes on the top grid
=============================  ==========================================

The row's GDS holds 6,219,560 cell instances in its hierarchy: the eight
copies and, in each, 486,070 via instances, 238,891 fillers, 3,445 taps,
8 SRAM cells and 49,030 other standard cells.

Bad cases
---------

Each check failed on its bad cases in ``tests/cases``:

==================================  ========================  ==================================
Case                                Check                     Problems reported
==================================  ========================  ==================================
``integration_abutted``             ``row``                   7 channels, 2,576 pins off track,
                                                              126 M9 straps off the grid
``integration_overlap``             ``row``                   1 overlap, 1 channel, 1 off site,
                                                              368 pins off track, 18 straps
``integration_off_track``           ``row``                   368 pins off track, 18 straps
``integration_mirrored``            ``row``                   1 orientation, 400 pins off their
                                                              edge, 368 off track, 18 straps,
                                                              1 overlap, 1 channel
``integration_lef_pin_moved``       ``abstract``              ``s_key_tdata[17]`` 0.048 um off
``integration_lef_no_m8``           ``abstract``              594 M8 shapes outside the LEF
``integration_lef_m9_obstructed``   ``abstract``              19,220 um2 of M9 obstructed
``integration_gds_moved``           ``gds``                   1 copy off its placement, 18 M9
                                                              pins off the grid
==================================  ========================  ==================================

The abutted case is the row at the block's own width (184.41 um): every
copy but the first lands off the M5 tracks and off the top M9 grid, by
i x 11.61 um modulo 21.6 um.

Times
-----

=========================  =======
Step                       Time
=========================  =======
``flow/12_abstract.tcl``   8.5 s
``row_netlist``            1 s
``row``                    1 to 2 s
``abstract``               28 s
``gds``                    12 s
``make test-integration``  2 min 31 s
=========================  =======

Not run
-------

No power grid was built at the top. A trial of pdngen with a core grid of
M9 straps alone, over the placed row, removed every strap as floating
(PDN-0200), with either abstract, because the row has no cells of its own
and a core grid does not count the copies' pins as a connection. The top's
grid and its drop were not analysed. Nothing was routed at the top, the
row's GDS was not run through DRC, and no flat timing was run here. The
wire delays behind the key broadcast in the integration guide are
estimates from OpenSTA on the kit's SS Liberty and ``setRC.tcl``, not from
a layout.
