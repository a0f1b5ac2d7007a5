R11: repeatable builds
======================

R7 and R8 built the same flow inputs at 8 threads and gave byte-identical
databases through ``7_dplace.odb``. Their ``8_cts.odb`` differed, and the
two clock tree logs differ in one line, which follows the last
``optimize_mirroring`` of the stage::

    R7: [INFO DPL-0022] HPWL after           232209.6 u
    R8: [INFO DPL-0022] HPWL after           232210.2 u

Both runs legalized to the same HPWL of 235,576.5 um and mirrored 14,537
cells, but not the same ones. Global route repair then started from different
placements, which is why its TNS was -108.1 ps in R7 and -99.0 ps in R8.

Cause
-----

``optimize_mirroring`` keeps its net boxes in a hash table keyed by the
address of each net, copies them out in table order, and sorts them by
length alone with an unstable sort. Nets of equal length, which most short
nets are, therefore come out in an order set by where the nets lie in
memory. The pass mirrors its candidates one after another and keeps a flip
when the cell's nets do not grow, so two cells that share a net can be
decided differently in another order. Where the nets lie depends on what
the session allocated before them, for example the environment, which Tcl
copies in at start.

The last ``detailed_placement`` and ``optimize_mirroring`` of the clock tree
stage were run alone on a database written just before them. The
legalized database was the same in every run, and only the mirroring
changed:

====================================================  ============  ================
Run of the last step                                  HPWL after    Same database as
====================================================  ============  ================
3 runs, 8 threads                                     232,210.2 um  R8's
2 runs without address randomization (setarch -R)     232,210.2 um  R8's
1 thread, 4 threads                                   232,210.2 um  R8's
Extra environment variable of 1, 5,000, 20,000 bytes  232,210.2 um  R8's
Extra environment variable of 64, 1,000 bytes         232,209.6 um  R7's
Whole stage from R8's ``7_dplace.odb``                232,209.6 um  R7's
====================================================  ============  ================

The thread count and address randomization change nothing, and an
environment variable that no tool reads decides the result. The
mirroring of ``7_dplace`` has the same weakness. It happened to agree in
R7 and R8.

Fix
---

``optimize_mirroring`` is replaced in ``flow/7_dplace.tcl`` and
``flow/8_cts.tcl`` by ``mirror_cells`` from ``flow/mirror_cells.tcl``. It
is the same greedy pass written in Tcl, with the same candidates (movable
core cells with a pin on the edge of a net box, nets of more than 100 pins
left out), and the nets are taken longest first and then by net id. It takes about 9 s on the 48,624 cells of the clock
tree stage::

    mirror: 14537 of 45358 candidates mirrored, net length 235576.5 to 232209.6 um

With it the placement stage writes R7's and R8's ``7_dplace.odb`` and the
clock tree stage writes R7's ``8_cts.odb``, byte for byte. Wire length and
timing are therefore R7's, and the replacement costs nothing but the 9 s.
In the placement stage the command reported 11,305 flips and
``mirror_cells`` 11,304. The difference does not reach the database, which
is consistent with ``place_slices`` setting the orientation of every MAC
array register from its row afterwards.

Results
-------

Each stage was run twice at 8 threads, one run after the other, from R8's
``6_2_repair.odb`` and ``7_dplace.odb``. The second run had a 1,000-byte
environment variable added, which flipped the command's result above.
In these two runs the procedure was defined in the stage setup scripts. A
third run, with ``flow/mirror_cells.tcl`` as it stands, gave the same
three databases (67, 335 and 221 s).

==========================  ========================  ==============================
Figure                      R7 / R8 (command)         Two runs with ``mirror_cells``
==========================  ========================  ==============================
``7_dplace.odb``            equal                     equal, and equal to R7's
``8_cts.odb``               differ                    equal, and equal to R7's
``9_grt.odb``               differ                    equal, and equal to R7's
HPWL after mirroring        232,209.6 / 232,210.2 um  232,209.6 um
Setup WNS at SS, ``9_grt``  -7.05 / -7.05 ps          -7.05 ps
Setup TNS, ``9_grt``        -108.1 / -99.0 ps         -108.1 ps
Hold WNS at FF, ``9_grt``   +9.2 / +9.2 ps            +9.2 ps
``8_cts`` time              308 / 266 s               384 / 342 s
``9_grt`` time              181 / 161 s               211 / 201 s
==========================  ========================  ==============================

The two logs of each stage differ only in the database paths and in the
global router's own run time (``GRT-0303``). The stage times are longer
than R7's because other jobs shared the machine. The MD5 sums were
``18b2df46`` for ``7_dplace.odb``, ``36f9badf`` for ``8_cts.odb`` and
``e446bd4a`` for ``9_grt.odb``, the same as R7's files. Global route repair
ran on the same ``8_cts.odb`` in R7 and in both runs here and wrote the
same ``9_grt.odb`` each time, so that stage repeats as it is.

Detailed route was run once more from this ``9_grt.odb``, which R7 had
routed too. It took 2,271 s (R7 2,024 s), its markers fell from 9,736 to
0 in the same six steps, and it wrote R7's ``10_routed.odb`` and
``10_route.odb`` byte for byte. The SPEF differs only in its ``*DATE``
line.

Not checked
-----------

The runs started from R8's databases, and no build from synthesis with
the fix was made. The ECO, GDS, views and sign-off were not rerun, since
every database up to the route is R7's. Detailed route was repeated once,
not twice from one input in one environment, and the whole clock tree
stage was run at 8 threads only.
