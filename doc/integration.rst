Yumberry-KS integration
=======================

Yumberry-KS is delivered as a hardened block for the accelerator's top
level, which places eight copies in a row along the memory fabric. The
fabric broadcasts one key stream to all eight, each copy takes its
accumulators from the west and sends its LWE samples east, and the
control, clock, reset and scan ports face the south. This guide tells you
what the hand-off holds, how to place the row and how to connect it.

Hand-off
--------

``make views`` writes the hand-off into ``build/yumberry_ks/views/`` from
the routed database ``build/yumberry_ks/final.odb``. It needs the whole
flow up to ``make eco`` and ``make gds``.

==============================  ===================================================
File                            Contents
==============================  ===================================================
``yumberry_ks.gds``             Layout, with the kit's cells as instances. The SRAM
                                macros are empty cells, as in the kit.
``yumberry_ks.lef``             Abstract: outline, signal pins, supply pins on M8
                                and M9, obstructions on M1 to M7
``yumberry_ks_ss.lib``          Timing model at SS, 0.63 V, 100 C
``yumberry_ks_ff.lib``          Timing model at FF, 0.77 V
``yumberry_ks.v``               Netlist of the routed block
``yumberry_ks_ss.spef``,        Parasitics of the routed block at each corner
``yumberry_ks_ff.spef``
``func.sdc``, ``shift.sdc``,    Constraints of the block by mode, and the part
``common.sdc``                  both modes share
==============================  ===================================================

The timing models are each written in a session with only their own corner
loaded, and from constraints without a driving cell on the clock port, so
that the fast model does not carry slow clock-to-output delays.

The abstract is written by ``flow/12_abstract.tcl``. OpenROAD's
``write_abstract_lef -bloat_occupied_layers`` covers every layer that holds
a shape with one obstruction over the whole block. On M8 and M9 the block
holds nothing but its supply straps, so the script turns the M8 straps into
pin shapes of ``VDD`` and ``VSS``, beside the M9 straps, and removes the
obstructions of those two layers. M1 to M7 stay obstructed over the whole
block.

The placement script for the row is ``integration/place_units.tcl``, and
``integration/row_netlist.py`` writes the row's netlist. ``flow/slices.tcl``
and ``flow/check_slices.tcl`` set and check the bit-sliced columns inside
the block. You need neither to place the block, since its layout is final.

Outline and pins
----------------

The block is 184.41 um wide and 123.12 um tall (a 1.5:1 outline), with the
core inset by 1.08 um on every side. Its own rows start at that inset with
an R0 row, on a 0.054 um site. Every signal pin is a 0.024 x 0.432 um
shape on the outline, centred on a track of its layer.

========  =====================================  =======  ==================================
Edge      Interface                              Layer    Position (um from the block's
                                                          lower-left corner)
========  =====================================  =======  ==================================
North     Key in (``s_key_*``), 259 pins         M5       x 100.56 to 174.86, in bus order
                                                          from west
West      Accumulator in (``s_acc_*``), 131      M4       y 7.92 to 32.88, in bus order from
          pins                                            south
East      LWE out (``m_lwe_*``), 269 pins        M4       y 10.08 to 112.99, in bus order
                                                          from south
South     APB, ``pclk``, ``presetn``,            M5       scan x 7.49 to 79.68, clocks and
          ``core_clk``, ``core_rst_n``, scan,             resets x 84.72 to 99.70, APB
          109 pins                                        x 103.20 to 178.37
========  =====================================  =======  ==================================

Release 2.0
-----------

Release 2.0 is a drop-in for releases 1.0 and 1.1. It has release 1.1's
function, re-implemented from synthesis with spare cells for metal-only
changes and a buffer tree on ``scan_en``. ``make v2-views`` writes its
hand-off into ``build/yumberry_ks_v2/views/`` with the same file names as
above, together with ``yumberry_ks_spares.csv``. The outline, every pin
shape and the supply straps are those of release 1.0, and
``make check-abstract`` compares the two abstracts pin by pin, so you swap
the views without moving anything in the row.

The spares stand in 34 clusters of 16 cells, one over each part of a 7 by
4 grid over the core, one over each control unit (APB registers,
crossings, sequencer, drain, ingress, extraction, and the key FIFO's
pointers and counts) and one at the west edge. No standard cell lies more
than 25 um from a cluster's centre. Each cluster holds:

=====================================  ============================================
Cells                                  Names (cluster ``NN``)
=====================================  ============================================
``INVx2`` in RVT and SLVT              ``spare_NN_inv``, ``spare_NN_inv_sl``
``BUFx2`` (RVT), ``BUFx4`` (SLVT)      ``spare_NN_buf``, ``spare_NN_buf_sl``
``NAND2x1`` in RVT and SLVT            ``spare_NN_nand2``, ``spare_NN_nand2_sl``
``NOR2x1`` in RVT and SLVT             ``spare_NN_nor2``, ``spare_NN_nor2_sl``
``AOI21x1`` (SLVT), ``OAI21x1`` (RVT)  ``spare_NN_aoi21_sl``, ``spare_NN_oai21``
``AOI22x1`` (RVT), ``XOR2x1`` (SLVT)   ``spare_NN_aoi22``, ``spare_NN_xor2_sl``
``SDFHx1`` (RVT), two                  ``spare_NN_flop_0``, ``spare_NN_flop_1``
``TIEHIx1``, ``TIELOx1`` (RVT)         ``spare_NN_tiehi``, ``spare_NN_tielo``
=====================================  ============================================

Every gate input is tied to the cluster's ``spare_NN_one`` or
``spare_NN_zero`` net (the NAND2, AOI21 and AOI22 inputs high, the rest
low), and every output is open. The flip-flops' ``CLK``, ``D``, ``SI`` and
``SE`` are tied low. The gates and tie cells carry ``dont_touch``, and
every spare is placed ``FIRM`` on free sites off the MAC array's slice
slots. The CSV lists each spare with its master, cluster and place, for
your ECO planning, and the netlist ``yumberry_ks.v`` holds them all.

To use a spare in a metal-only change, take its inputs off the tie nets,
connect them and its output to the logic, and reroute those nets. A used
flip-flop joins the nearest clock leaf net for its clock, and a scan chain
by its ``SI`` and ``QN`` with its ``SE`` on the nearest leaf of the
``scan_en`` tree (``scan_enable_1_*_net``). The spare flip-flops are in no
chain, and the chain checks skip every ``spare_*`` cell by name.

Placing the row
---------------

Build a top with the eight copies from the row netlist. The script below
writes it from the hand-off's netlist, with instances ``u_unit_0`` to
``u_unit_7``. The key stream ``s_key_tvalid``, ``s_key_tdata[255:0]`` and
``s_key_tlast`` is one port group that reaches every copy. Each copy's
``s_key_tready`` goes to its own port ``s_key_tready_<i>``, and every other
port of copy i to ``unit<i>_<port>`` (for example ``unit3_core_clk``).

.. code-block:: sh

   python3 integration/row_netlist.py --copies 8 \
       --block-netlist build/yumberry_ks/views/yumberry_ks.v --out yumberry_ks_row.v

Read the kit's technology LEF, a cell LEF for the site, the block's LEF and
a timing model, link the row, make your floorplan and tracks, and then set
the origin of the row and source the placement script:

.. code-block:: tcl

   set units_origin {12 12}       ;# lower-left corner of u_unit_0, um
   set units_m9_offset 12.96      ;# centre of one of your VSS M9 straps, um
   source integration/place_units.tcl

The script finds the copies by their master, sorts them by name, and places
them from west to east, unmirrored (R0), because the pin sides are the
interface. It moves the origin up and to the east to the first point that
meets every grid below, places each copy and fixes it. Without
``units_m9_offset`` your M9 grid is taken to continue the block's own. It
prints the position of each copy and of its first VSS strap. You can also
set ``units_instances`` (the order of the copies), ``units_pitch`` (a
larger pitch, which it checks), ``units_channel_layers`` (default M3, M5
and M7) and ``units_channel_share`` (default 0.5).

Grids
~~~~~

A copy stays legal at the top only if its origin keeps every grid that its
own layout was built on:

==========================  =============  ====================================
Grid                        Step           Why
==========================  =============  ====================================
Site (x)                    0.054 um       The block's rows continue the top's
Row pair (y)                0.54 um        The block's first row is an R0 row
M5 tracks (x)               0.048 um       North and south pins on M5
M4 tracks (y)               0.048 um       West and east pins on M4
M9 supply straps (x)        21.6 um        One uniform top M9 grid for every copy
==========================  =============  ====================================

In x the site and M5 steps have a common multiple of 0.432 um, and 21.6 um
is 50 of them, so the origin of each copy must move in steps of 21.6 um.
In y the row pair and M4 steps give 2.16 um. The copies share one y, so
only the first copy's y matters.

Your rows and M4 tracks must keep the phase that they have in the block.
With the kit's ``make_tracks.tcl``, whose tracks start at the die's
lower-left corner, this means that your R0 rows lie at even multiples of
0.27 um above the die's lower edge, as the block's do. Put your core's
lower edge at a multiple of 0.54 um, with an R0 first row. A core at an
odd number of rows leaves no position on both grids, and the script stops
with an error.

Note that the copies cannot abut. At a pitch of 184.41 um, the block's
width, copy i sits i x 11.61 um (mod 21.6 um) off the first copy's M9
grid, because 184.41 um is 8 x 21.6 + 11.61 um. A uniform top grid would
then meet only one copy, and the abutted pins would leave no room for the
wires between neighbours.

Pitch and channel
~~~~~~~~~~~~~~~~~

The gap between two neighbours carries the 269 LWE outputs of the western
copy and the 131 accumulator inputs of the eastern one, 400 nets that
leave their M4 pins and turn onto vertical layers to leave the row. Each
needs one vertical track along the channel. The vertical signal layers
give:

=========  ============  ==============
Layer      Track pitch   Tracks per um
=========  ============  ==============
M3         0.036 um      27.8
M5         0.048 um      20.8
M7         0.064 um      15.6
Total                    64.2
=========  ============  ==============

With half of these tracks left for the nets (the rest for your power
straps on M5 and M7, the via landings from M4 and your own wires), the
channel must be at least 400 / (0.5 x 64.2) = 12.45 um wide. The pitch is
the smallest multiple of 21.6 um that holds the block and this channel:

* 9 x 21.6 = 194.4 um leaves 9.99 um, which is too narrow;
* 10 x 21.6 = 216.0 um leaves 31.59 um, which the script takes.

The row is then 7 x 216.0 + 184.41 = 1,696.41 um long and 123.12 um tall,
and each channel holds the 400 nets at a fifth of its vertical tracks.

Checking the row
~~~~~~~~~~~~~~~~

``make integration`` builds a trial top from the views alone and checks it.
It reads only the files of ``make views`` (``VIEWS``, by default
``build/yumberry_ks/views``) and the kit's LEF and Liberty, and writes into
``build/yumberry_ks/integration``. Its steps are:

======================  ======================================================
Step                    Passes when
======================  ======================================================
``row_netlist``         the row netlist is written from the block's ports
``row``                 eight copies are placed, fixed and R0, inside the
                        core, on the site grid and an R0 row, with no overlap
                        and channels of at least 12.45 um; every pin of every
                        copy lies on its edge and on a track of its layer;
                        every M9 strap lies on the trial top's M9 grid;
                        ``check_placement`` passes
``abstract``            every LEF pin has the name, layer and rectangle of
                        the labelled pin shape in the GDS; every M9 pin shape
                        is in the LEF; every layout shape on M1 to M9 lies
                        under a pin or an obstruction of the LEF; M8 and M9
                        are not obstructed beyond their straps
``gds``                 the row's GDS holds eight copies of the block's GDS
                        at the placed positions, unmirrored and apart, with
                        every M9 supply pin on the top grid
======================  ======================================================

The trial top asks for the row at (12, 12) um and has its VSS M9 straps at
12.96 um plus multiples of 21.6 um. ``make test-integration`` runs the
checks on a bad case each (``tests/cases/integration_*``) and fails unless
every one of them fails.

Power
-----

The block's supply pins are straps on M9 and M8, 1.6 um wide, in VSS and
VDD pairs:

=====  ==========  =======================================  ====================
Layer  Direction   Centres (um from the lower-left corner)  Extent
=====  ==========  =======================================  ====================
M9     vertical    VSS at 6.48 + 21.6k, VDD at 9.68 +       y 1.071 to 122.049
                   21.6k, k = 0 to 8
M8     horizontal  VSS at 6.48 + 10.8k, VDD at 9.68 +       VSS x 3.508 to
                   10.8k, k = 0 to 10                       180.08, VDD x 4.596
                                                            to 183.28
=====  ==========  =======================================  ====================

Run your M9 grid at the same 21.6 um pitch and width, with your straps
over the block's, so that every copy meets it after ``place_units.tcl``.
Your straps may overlap the block's M9 pins, which are on the same nets.
Note that pdngen does not count those pins as a connection: on run R13 a
core grid of M9 straps alone over the placed row was removed as floating
(PDN-0200). Your grid needs its own connections to your supply outside the
copies.
M8 is not free over the block: its own straps cover it every 10.8 um, so
keep your M8 out of the block's outline and do not route signals there.
Between the copies, in the channels, M8 and M9 are yours.

The specification allows a static drop of 3% per rail, and the drops of
the levels add. On the release run R16 the block's own drop, measured from
its M9 straps with 4 mW per mask bank and 2 mW per FIFO macro, was 1.94%
on VSS and 1.83% on VDD. Your grid therefore has 1.06% on VSS (6.7 mV at 0.63 V)
and 1.17% on VDD (7.4 mV) left at each copy. At 82.8 mW for a copy at the
workload (run R16), the row draws about 660 mW from that grid.

Clock
-----

Each copy has its own ``core_clk`` (943 ps) and ``pclk`` (5 ns) port on
the south edge. The timing models carry the insertion delay of the block's
own trees as clock tree paths, from the port to the registers:

=========  ======  ==================  ==================
Port       Corner  Shortest path (ps)  Longest path (ps)
=========  ======  ==================  ==================
core_clk   SS      363.5               431.6
core_clk   FF      209.7               255.4
pclk       SS      54.8                58.4
pclk       FF      32.4                34.8
=========  ======  ==================  ==================

The figures are the rising edges of the models of the release run R16.
There sign-off
measured a ``core_clk`` latency of 430 ps and a clock pin slew of 30.4 ps,
and the block's own skew was 59.4 ps at SS and 40.7 ps at FF.

The block was closed with every input, the clock ports included, driven by
a ``BUFx4_ASAP7_75t_R`` and every port loaded with 10 fF. Drive
``core_clk`` and ``pclk`` of every copy from a driver of its own, at the
slews that the timing models assume (see below) or sharper. The block's
internal paths do not depend on the clock slew at the port, but its input
setup and hold arcs were written for those slews. The models leave the
driver and the 10 fF out, so your own driver, wire and loads count at the
top.

Every port budget of the block counts from the mean arrival of its clock at
the block's registers, about 430 ps after the ``core_clk`` port at SS.
Clock your fabric and neighbour registers with that delay in mind: a
register whose clock arrives before the block's registers eats into the
block's hold, and one that arrives later eats into the port budget.

Key broadcast
-------------

A copy accepts and discards key beats outside a pass and after the last
key beat of a pass. Start the key stream of a pass only after every copy
taking part shows ``STATUS.STARTED``; a beat that arrives earlier can be
discarded, and the pass then waits for beats that never come. Within a
pass, before its last key beat, a copy's ``s_key_tready`` is low only
while its key FIFO (128 beats) is full, in the pass's first cycle, and
while the FIFO's clock gate wakes: once the FIFO has run empty and
``s_key_tvalid`` has been low for two cycles, the first beat after the gap
waits two cycles. The interface specification lists these cycles under Key
stream. A copy that wakes holds the whole broadcast back for those two
cycles, so a gap of two cycles or more in the key stream costs the row two
more cycles whenever some copy's FIFO has run empty.

The fabric offers each beat to every copy at once, so it must AND the
eight ``s_key_tready_<i>`` and move on only when all are high. A copy in
core reset holds its ``s_key_tready`` low from the first cycle of the
reset, and so stalls the whole row. Either reset the cores together, or
leave a copy that is held in reset out of the AND.

The block's key inputs leave 520 ps of the 943 ps cycle for the outside,
from the launching register's clock to the pin. The row is 1.7 mm long
and the 259 key pins of each copy span 74 um of its north edge. On the
kit's wire data (``setRC.tcl``) and the SS Liberty at RVT, repeated wire
costs about:

=================================================  ===============
Wire                                               Delay at SS
=================================================  ===============
M7, ``BUFx12f`` every 150 to 200 um                420 ps/mm
M6, ``BUFx12f`` every 150 to 200 um                460 ps/mm
M7, ``BUFx4`` every 200 um                         710 ps/mm
M7, 1 mm without repeaters (0.38 RC)               700 ps
Clock to output of a ``DFFHQNx2``, 10 fF           90 ps
=================================================  ===============

These are estimates from OpenSTA with lumped wire loads and the Elmore
delay of each segment, not from a layout. Use two stages of AXI4-Stream
register slices, each with a registered ``tready`` and a skid buffer, so
that every copy sees each beat in the same cycle:

#. One slice at the middle of the row, between the key pins of copies 3
   and 4 (about 894 um from the row's west end). Its farthest load is
   about 650 um away, some 275 ps of wire, which a whole cycle covers.
#. Four slices, one above each pair of copies, midway between the key pins
   of copy 2m and copy 2m+1 (245.7 um east of copy 2m's origin). No key pin
   is more than 150 um from its slice, about 65 ps of wire and 155 ps with
   the slice's clock-to-output, well inside the 520 ps.

Each pair slice ANDs the two ``s_key_tready`` of its copies, and the
middle slice ANDs the four pair slices. A single slice at the middle of the
row would reach the farthest key pin in about 425 ps, which leaves under
100 ps of the 520 ps for clock skew between the fabric and the copies, and
is not recommended.

Resets
------

Each copy has its own ``core_rst_n`` and ``presetn`` on the south edge,
both active low and asynchronous at the pins. Each is synchronized into
both clock domains inside the block. Hold a reset pin low for at least 8
cycles of the slower clock, 40 ns at the nominal clocks. You may share one
reset tree among the copies. A core reset of one copy alone stalls the key
broadcast, as above.

Scan
----

Each copy has eight scan chains, stitched by location after placement. On
run R16 they held 6,227 scan flip-flops and two lockup latches (in chains 2
and 3), 778 to 780 elements a chain, so a full load takes 780 shift
cycles. ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en`` sit on the
south edge. In shift mode run both clock ports from the tester's 100 MHz
clock. ``scan_en`` reaches its 6,249 SE pins through a chain of buffers,
3.0 ns after the port at SS (run R9), and the block was signed off with
3 ns of the 10 ns shift period given to the tester before the port. Change
``scan_en`` no later than 3 ns after a rising edge of the shift clock, so
that the next rising edge can shift or capture. While ``scan_en`` is low, pulse
``core_clk`` and ``pclk`` in separate capture cycles, never together,
because the paths from ``pclk`` registers to ``core_clk`` registers are
not timed for hold in the shift mode. Keep ``scan_en`` low in functional
operation. The row has 64 chains. Joined end to end across the eight
copies, a chain grows to at most 6,240 elements.

Timing at the boundary
----------------------

Every port except ``scan_en`` lands in a flip-flop or leaves from one, and
the budgets below are met inside the block from the mean clock arrival at
its registers. The rest of each cycle belongs to you.

=================  ======================  ==========================
Interface          Budget outside          Clock
=================  ======================  ==========================
Accumulator in     380 ps in and out       ``core_clk``
Key in             520 ps in and out       ``core_clk``
LWE out            470 ps in and out       ``core_clk``
APB                2.5 ns in and out       ``apb_clk`` (``pclk``)
Scan               470 ps functional,      ``core_clk``
                   3 ns in shift
=================  ======================  ==========================

Timing models
-------------

The block comes with two timing models for each corner.
``yumberry_ks_ss.lib`` and ``yumberry_ks_ff.lib`` hold each output's
latest clock-to-output delay, and ``yumberry_ks_ss_min.lib`` and
``yumberry_ks_ff_min.lib`` hold the earliest. Read both for each corner,
the first for setup and the second for hold:

.. code-block:: tcl

   read_liberty -corner ss -max yumberry_ks_ss.lib
   read_liberty -corner ss -min yumberry_ks_ss_min.lib

The clock-to-output delays are nominal, so your own 5% OCV derate applies
to them as it does to your cells. The input setup and hold arcs already
include the block's 5% derates. Timing checks are not derated, so add
nothing to them. Both models describe the functional mode only.

Each input check arc is a single value, written for one slew at the
block's pin:

======================  ===================  ===================
Ports                   SS rise / fall (ps)  FF rise / fall (ps)
======================  ===================  ===================
``core_clk``, ``pclk``  19.6 / 19.5          10.0 / 9.5
All other inputs        13.4 / 15.0          6.7 / 6.7
======================  ===================  ===================

Drive the ports at these slews. If your drivers give other slews, allow a
margin for the difference. A clock-to-output delay matches the layout at a
10 fF load, and at other loads it follows the slope of the generated
model. Buffer the key stream for each copy, as above, because one buffer
that drives several copies gives slower slews than the models assume.

A model pin's capacitance is the block's own port wire plus, on an input,
the pins of the first cells (mostly an ``HB4xp67`` hold buffer or a
``BUFx4``). It holds no outside load. The figures below are from the
views rewritten on R16's database. The 28 inputs that reach no cell carry
0 fF and are left out.

=======================  ======================  ======================
Pins                     SS (fF)                 FF (fF)
=======================  ======================  ======================
428 inputs               0.57 to 3.94,           0.64 to 4.06,
                         median 1.15             median 1.28
``core_clk``, ``pclk``   2.57, 2.44              3.03, 2.67
312 outputs              0.06 to 2.30            0.06 to 2.30
=======================  ======================  ======================

The models of the release run R16 also counted the constraints' 10 fF into
every connected input, 10.57 to 13.94 fF at SS.
``make check-view-pin-caps`` compares each pin of both models of each
corner with its port net's extracted wire and pin capacitance, and fails
beyond 0.01 fF or 2%.

``make flat-timing`` times a row of eight copies twice, first flat with
each copy's own netlist and parasitics and then through the models, with
these slews at the ports and 10 fF on each output. It fails when a copy
misses setup or hold, or when any port's setup or hold slack differs
between the two by more than 0.5 ps or 1% of the arc. In run R12 and in
the release run R16 all 15,592 port checks agreed within 0.001 ps, and
they did again on the views rewritten on R16's database. The row sets the
slews at its ports, so the input pin capacitance does not enter it. In R12
every copy's internal paths timed exactly as in the block's own sign-off,
and in R16 the worst internal hold at FF was +3.7 ps in both modes. The
reset inputs and the ``scan_out`` ports are bounded by
``set_max_delay`` and are not compared.
