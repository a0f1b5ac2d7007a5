R21: the router's bare check markers on release 1.0
====================================================

ECO 1 judges its route with a bare ``drt::check_drc`` of the saved
database (``eco/eco1/check_route.tcl``). On release 1.0's ``final.odb``
(sha256 ``ae48086b``) that check writes 610 markers to
``release_check_drc.rpt``, while sign-off's ``routing`` check passes the same
database with ``router_violations`` = 0. R21 sorts the 610 markers by
cause. Every one of them is an artifact of the bare check's tiles. None
comes from the clock tree's double-spacing rule.

The report holds 1,830 lines, three for each marker, and no marker is
repeated. The checker already drops a marker that two neighbouring tiles both
find, so 610 is the number of distinct markers.

============================  ====  ====  ====  ====  ====  =====
Type                          M1    M2    M3    M4    M5    Total
============================  ====  ====  ====  ====  ====  =====
Lef58EolKeepOut               0     273   116   33    12    434
Metal Spacing                 1     73    27    4     1     106
Corner Spacing                0     17    17    0     0     34
Lef58SpacingEndOfLine         0     8     5     11    1     25
Min Width                     0     2     9     0     0     11
============================  ====  ====  ====  ====  ====  =====

563 markers name one net and 47 name two. None names an instance, a pin, an
obstruction, ``VDD`` or ``VSS``.

The check's tiles
-----------------

``drt::check_drc`` runs one checker per tile of 7 x 7 GCells, counted from
the GCell grid's first line, and the first and last GCells reach out to the
die's edges. Each tile reports the markers that lie in its box widened by
500 database units, 0.5 um here (``TritonRoute::getDRCMarkers`` in the
router's source). That source is not installed on this machine, so the tile
size comes from OpenROAD's public source, whose entry point
``drt::check_drc_cmd`` the installed OpenROAD (26Q2) also has. The markers'
places on the database's grid and on a shifted grid below confirm the
7-GCell tile.

The GCell grid is read from the database, and ECO 1's check printed the
same one::

    [INFO DRT-0176] GCELLGRID X 0 DO 323 STEP 570 ;
    [INFO DRT-0177] GCELLGRID Y 0 DO 216 STEP 570 ;

A tile is therefore 3.990 um square, and its edges lie at whole multiples of
3.990 um. The die (184.41 x 123.12 um) holds 46 such edges in x and 30 in y.

Every marker lies within 0.036 um of a tile edge:

==============================  =======
Distance from the nearest edge  Markers
==============================  =======
crossing an edge                43
0.001 to 0.011 um               23
0.012 um                        407
0.023 to 0.029 um               5
0.030 um                        119
0.036 um                        13
==============================  =======

4.9% of the die lies within 0.050 um of a tile edge, so markers at random
places would put about 30 of the 610 there.

Classes
-------

``scripts/route_markers.tcl`` writes the grid, the layers' spacings and the
clock, power and rule nets of a database to a JSON file.
``scripts/route_markers.py`` reads that file with a report, sorts every
marker into a class and fails on a line it cannot read or on a marker that
falls in no class. A marker falls in the clock NDR class when it is a
``Metal Spacing`` marker on a net with a non-default rule whose gap is at
least the layer's LEF spacing. Otherwise it is a tile-edge marker when it
lies within 0.050 um of a tile edge. Its bad case,
``tests/cases/route_markers_unparsed.rpt``, has a box line that lacks the
word ``Layer`` and fails at that line. Read against the shifted grid below, the
release's report fails too, with 596 of its 610 markers in no class.

=====================================  =======
Class                                  Markers
=====================================  =======
Clock NDR spacing                      0
Tile edge, within 0.050 um             610
Other                                  0
=====================================  =======

The clock tree's rule
---------------------

78 nets carry one of the tree's rules (``CTS_NDR_0`` and the others), all of
them clock trunk nets such as ``clknet_0_core_clk``. The rules double the
LEF spacing (36 nm against 18 nm on M1 to M3). No marker names any of these
78 nets. 66 markers name 21 other clock nets, 19 leaf nets together with
``clknet_3_6_0_fifo_clk`` and ``delaynet_1_core_clk``, none of which carries
a rule. All 66 lie at tile edges like the rest. The rule's markers of run R10
(clock nets against ``VDD`` and ``VSS`` on M1 and M2) came from the detailed
router's iterations in the routed ECO. The bare check on release 1.0 does
not raise them.

Checks of the same database
---------------------------

The first row is ECO 1's check, which wrote the report. The other two ran
``scripts/route_markers.tcl`` with ``REPORT`` set, at ``openroad -threads 4``
on release 1.0's ``final.odb``. Each change was made in the session only,
and no database was written.

================================  ========  =======  ==================  ==========
Check                             Time      Markers  Same as release's   Tile edge
================================  ========  =======  ==================  ==========
ECO 1's (10 threads)              98 s      610      610                 610
Grid shifted by 1.995 um          299 s     184      0                   184
Rules taken off the 78 nets       306 s     610      610 (same bytes)    610
================================  ========  =======  ==================  ==========

With the GCell grid's origin moved by half a tile (``GCELL_SHIFT=1995``,
origin at 1.995 um in x and y), none of the 610 markers came back. The check
found 184 others, 179 of them within 0.039 um of the moved tile edges (113 at
0.015 um). The other 5 lie beside the moved grid's first line at x = 1.995
um, which the check treats as a tile edge as well::

    violation type: Metal Spacing
        srcs: net:s_acc_tdata[7]
        bbox = (1.9620, 9.6140) - (1.9800, 9.6210) on Layer M1

A real fault in the wires would be found by whichever tile holds it, so it
would stay where it is when the tiles move. Every marker moved with the
tiles instead.

With the rule taken off all 78 nets (``DROP_NDR=1``), the report is the
same as ECO 1's, byte for byte. The same check at 4 threads and at 10
threads also gives the same report.

ECO 1's own checks
------------------

ECO 1's stage checks each route attempt with the same bare check, on the
same GCell grid (its log repeats the two lines above). Attempt 3, the one
accepted, gave 638 markers (``eco1_check_drc_3.rpt``): 604 of the release's
610 and 34 new. Attempt 2 gave 640 (``eco1_check_drc_2.rpt``), among them the
2 that the stage counted as of other kinds. Every marker of both reports
falls in the tile-edge class, so the 34 markers that run R20 accepted with
ECO 1's route are tile-edge markers too.

Memory
------

Each of the two checks peaked at about 27 GB (27,866,112 kB and 27,384,752 kB
of resident memory, from ``/usr/bin/time -v``) at 4 threads, about twice
the 13 GB that the release 2.0 machine budget assumes for the router's
checker. ECO 1's check at 10 threads left no memory figure.

Not checked
-----------

* The mechanism inside the checker that puts the markers 12 nm and 30 nm
  from a tile edge was not traced.
* Sign-off's ``routing`` check was not run. Its ``router_violations`` = 0 is
  read from sign-off's last report on release 1.0
  (``build/signoff/yumberry_ks/report.json``).
* The tile size comes from the router's public source and the experiments,
  not from the installed build's source.
* The 0.050 um distance is this record's choice. The largest distance seen
  is 0.036 um on the database's grid and 0.039 um on the shifted grid.
* The two checks ran an earlier form of ``scripts/route_markers.tcl``. The
  later one only adds stops on missing inputs and writes the grid the same
  way. Its grid files for the plain and the shifted grid equal those of the
  runs, byte for byte.
* Release 2.0's database was not checked.
