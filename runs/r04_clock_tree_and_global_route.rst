R4: clock tree, hold repair and global route
============================================

R4 took the placed design of R3 through the clock tree (``flow/8_cts.tcl``)
and global route (``flow/9_grt.tcl``) at 8 threads. Both stages time the SS
and FF corners together, with the macros' views at both.

Right after the tree, before the constraints were read again with
propagated clocks and before repair, timing was far off, as expected:

.. code-block:: text

   stage 8_cts_tree
   cells 43808, flip-flops 6240, buffers 8113, clock buffers 983
   ss setup WNS -324.918427 ps, hold WNS -485.14798 ps
   ff setup WNS -34.083847 ps, hold WNS -295.371796 ps

After setup and hold repair at both corners and detailed placement, and
after global route:

.. code-block:: text

   stage 9_grt
   cells 48071, flip-flops 6240, buffers 12376, clock buffers 983
   ss setup WNS -9.112156 ps, hold WNS 16.880608 ps
   ff setup WNS 161.237808 ps, hold WNS 9.24627 ps
   TNS -79.1 ps setup, 0.0 ps hold (all corners)

Global route used 16.4% of the M2 to M7 resources with no overflow on any
layer (M2 30.2%, M3 32.8%, M4 16.2%, M5 7.7%, M6 5.0%, M7 0.6%).

=============================  ============  ============
Figure                         8_cts         9_grt
=============================  ============  ============
Setup WNS at SS (ps)           -11.1         -9.1
Setup TNS, all corners (ps)    -14.7         -79.1
Hold WNS at SS / FF (ps)       16.6 / 6.1    16.9 / 9.2
Standard cells                 47,917        48,071
Hold cells added               4,099         n/a
SLVT share                     10.6%         11.2%
Overflow                       n/a           0
=============================  ============  ============

The placed count after the tree and hold repair is 48,071, within 0.2% of
the 48,000 of the plan, so ``SLOTS`` stays at 4.

The worst setup path after global route is an input of the key stream,
``s_key_tdata[211]`` into the key FIFO's input slice. Hold repair put two
``HB4xp67`` cells (277 ps) on it, because the slice register's clock
arrives 84 ps before the mean arrival that the port budget counts from. The
clock arrival at port registers must come closer to the mean, which also
decides sign-off's ``clocks`` check (ASAP7: within 30 ps).

Detailed routing of this database failed twice with ``DRT-0255`` (no path)
on nets of the key FIFO macro ``u_key_fifo.g_ram[2]``:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_key_fifo.g_ram\[2\].u_ram.read_data\[9\] in worker of routeBox ( 159600 87780 ) ( 163590 91770 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clkbuf_sram_u_key_fifo_g_ram_2_u_ram_u_ram_net in worker of routeBox ( 159600 119700 ) ( 163590 123120 ).

The macro's pins are M4 squares one track wide, and the macro stood off
the M4 track grid, so the router found no access to some of them. The macro
placement script now lowers each macro onto the M4 tracks.
