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

The stage's own report below came from extracted parasitics that reached
no timing corner, so its wires were not annotated. Its hold figures are
superseded by sign-off's timing of the same database, which gives a
functional hold miss of 12 ps on one path (see below).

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
Setup WNS at SS (ps)          -9.1        met (sign-off)
Hold WNS, func, SS (ps)       16.9        -12.0 (sign-off)
Router DRC markers            n/a         0
Standard cells                48,071      48,235
SLVT share                    11.2%       10.0%
Core clock skew SS / FF (ps)  n/a         61.0 / 38.1 (limit 80)
Slice registers off slot      0           0
============================  ==========  ===========

The skew check first read 105 ps at SS for the same reason. With the
extraction written to a SPEF and read into each timing corner, it reads
61.0 ps at SS and 38.1 ps at FF, within the 80 ps limit.

Sign-off's layout and timing groups were run on this database
(``--only placement,macros,grid,routing,antenna,slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions,structure,crossings,size``).
They passed size, structure, placement, grid, macros, parasitics, corners,
routing (no marker, open or short), clocks, constrained, exceptions and
sdc, and crossings once the scan_out entry was put ahead of the
configuration entry. Setup is met in both modes at every corner. These
failed:

.. code-block:: text

   fail hold/func/SS: -0.012036 ns (at least 0), scan_in[7] to u_mac_array.g_lane[7].u_lane.g_slot[0].booth_q[5]$_DFF_P_/SI; 1 of 13342 endpoints miss
   fail hold/shift/SS: -0.33517 ns (at least 0), u_apb_regs.start_req$_SDFFE_PN0P_/QN to u_cdc.request_sync.stage$_DFF_P_/D; 22 of 13349 endpoints miss
   fail output_hold/shift/SS: -0.16751 ns (at least 0), u_apb_regs.ready$_SDFF_PN0_/QN to scan_out[2]; 2 of 292 endpoints miss
   fail slew/func/SS: 2 pins over; worst _33696_/Y 0.3495 ns (at most 0.32), _33695_/Y 0.3261 ns (at most 0.32)
   fail port_buffers: 33 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 28 more

The shift-mode misses come from the shift constraints, which time the
synchronizer inputs between apb_clk and core_clk for hold, since both
clocks are the tester clock there. The flow repairs hold in the functional
mode only. The next step is to bound those crossings in shift mode as in
functional mode, buffer the APB ports, and repair the remaining hold and
slew by an ECO stage on the routed database.

The routed block was streamed to GDS. The picture shows its placement.

.. image:: r05_routed.png

Not run on this database in this session: the rest of the sign-off run
(decks, power, IR, equivalence and gate-level simulation of the final
netlist), the scan shift and idle power checks on the final netlist, and
the hand-off views.
