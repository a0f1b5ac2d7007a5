R2 and R3: first placement at 943 ps
====================================

R2 took the full design at 4 slots through synthesis, floorplan, power grid,
scan swap, global placement around the bit-sliced MAC columns, stitching,
repair and detailed placement, in 6 minutes on 8 threads. The core is
182.8 x 121.2 um at 54.0% starting utilization (5,176 um2 of cells and
6,742 um2 of macros), and 57.9% once placed. All 2,304 slice registers sat
exactly on their slots.

With ideal clocks the placed design was 4.1 ps short, and a global route
estimate (0 overflow, 15.6% of M2 to M7 used) left it 35.0 ps short:

.. code-block:: text

   g_slot[1].u_decomposer.half_q[1]$_DFF_P_/QN   g_slot[1].u_decomposer.digits_q[30]$_DFFE_PP_/D   -35.0
   g_slot[1].u_decomposer.half_q[1]$_DFF_P_/QN   g_slot[1].u_decomposer.digits_q[31]$_DFFE_PP_/D   -34.7
   g_slot[0].u_decomposer.half_q[1]$_DFF_P_/QN   g_slot[0].u_decomposer.digits_q[31]$_DFFE_PP_/D   -34.2

Every one of the worst paths was the decomposer's digit stage, about 24
logic levels. It formed the balanced digits from the least significant
level upwards, with a carry rippling through up to eight 4-bit fields.

The fix was made in the RTL. The rounding constant now also adds half the
base at the top bit of every level. A level whose value plus the carry from
below reaches half the base then carries into the level above within the
same 32-bit add, and each digit is its field minus half the base. The digit
stage became eight independent 4-bit subtractions. All eleven bench runs
stayed bit-exact against the model, whose digits still follow the
specification's carry rule.

R3 repeated the flow on the changed RTL. The decomposer left the list of
worst paths, and the product stage of the MAC lanes now leads:

.. code-block:: text

   u_mac_array.g_lane[4].u_lane.g_slot[1].booth_q[0]$_DFF_P_/QN   ...g_slot[1].product_q[30]$_DFF_P_/D   -4.1
   u_mac_array.g_lane[0].u_lane.g_slot[2].booth_q[1]$_DFF_P_/QN   ...g_slot[2].product_q[31]$_DFF_P_/D   -2.9
   u_mac_array.g_lane[3].u_lane.key_q[1]$_DFF_P_/QN               ...g_slot[2].product_q[30]$_DFF_P_/D   -1.7

===================================  ==========  ==========
Figure                               R2          R3
===================================  ==========  ==========
Placed WNS, core_clk (ps)            -4.1        -4.1
Placed TNS (ps)                      -35.4       -12.9
Worst path group                     decomposer  MAC product
Placed cells                         42,673      42,226
SLVT share of cells                  11.3%       10.8%
===================================  ==========  ==========

Not run in R3: the global route estimate, which the first full run of the
back end repeats.
