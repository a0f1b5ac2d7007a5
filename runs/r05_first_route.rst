R5: first complete detailed route
=================================

R5 repeated the flow from the floorplan after the macro placement script
had lowered every macro onto the M4 track grid, and took it through
detailed route. The router ended with no violation after four iterations
(9,779 markers after the first), in 28 minutes on 8 threads. The first
attempt of the route stage lost its database, because fill ran before the
database was written and stopped with ``DPL-0050`` (no fill of the LVT
flavour). The stage now writes ``10_routed.odb`` before fill and fills
every threshold flavour.

With parasitics extracted by OpenROAD at the end of the stage:

.. code-block:: text

   stage 10_route
   cells 48235, flip-flops 6240, buffers 12556, clock buffers 982
   ss setup WNS 32.070236 ps, hold WNS -74.337372 ps
   ff setup WNS 237.538651 ps, hold WNS -62.027939 ps
   TNS 0.0 ps setup, -1944.6 ps hold (all corners)
   router DRC markers 0

============================  ==========  ===========
Figure                        R4 (grt)    R5 (routed)
============================  ==========  ===========
Setup WNS at SS (ps)          -9.1        +32.1
Hold WNS at SS / FF (ps)      16.9 / 9.2  -74.3 / -62.0
Hold TNS, all corners (ps)    0.0         -1,944.6
Router DRC markers            n/a         0
Standard cells                48,071      48,235
SLVT share                    11.2%       10.0%
Core clock skew at SS (ps)    n/a         105.0 (limit 80)
Slice registers off slot      0           0
============================  ==========  ===========

The hold misses are on input ports. The worst one, ``s_key_tvalid`` into
the key FIFO's wake register, meets a register whose clock arrives at
462 ps while the port budget counts from the mean arrival of 339 ps, so a
minimum input delay of 0 leaves it 123 ps early. The wake and enable
registers sit on the ungated clock, and the tree built them later than the
gated registers that set the mean. The same spread gives the 105 ps of
skew that ``scripts/clock_skew.tcl`` measured at SS. The next step is to
balance the port registers and the ungated registers to the mean arrival
in the tree, and then to repair what is left by an ECO on the routed
database.

The routed block was streamed to GDS. The picture shows its placement.

.. image:: r05_routed.png

Not run on this database in this session: the full sign-off run (decks,
power, IR, equivalence and gate-level simulation of the final netlist), the
FF skew, the scan shift and idle power checks on the final netlist, and the
hand-off views.
