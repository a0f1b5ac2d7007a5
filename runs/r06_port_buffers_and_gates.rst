R6: clock gates, port buffers and annotated timing
==================================================

R6 reran the flow from the clock tree with these changes:

* All 22 clock gates are upsized from ``ICGx1`` to ``ICGx4``. The x1 gate took
  130 ps with a 270 ps slew.
* The root gates are fixed next to the ``core_clk`` port, and early root gates
  get delay buffers until their branches line up.
* Each key FIFO macro gets its own clock leaf buffer.
* Every port is buffered (426 input and 292 output buffers).
* Each tie-off load gets its own tie cell.
* The parasitics are annotated in every timing corner before the constraints
  are read.

Skew went from 160 ps on the first tree to 58.9 ps at SS and 39.5 ps at FF.

=====================  =======  =============  ==============  =======  =======
Stage                  Time     Cells          Setup SS WNS    Hold SS  Hold FF
=====================  =======  =============  ==============  =======  =======
7_dplace, ideal clock  45 s     42,339         -4.8 ps
8_cts                  220 s    48,624         -8.6 ps         +11.3    -8.1
9_grt after repair     137 s    48,745         -7.1 ps         +12.3    +8.9
10_route, extracted    1,575 s                 +0.6 ps         +8.9     -0.25
=====================  =======  =============  ==============  =======  =======

Global route had no overflow, and the router's markers fell over the
iterations from 9,295 to 628, 7 and 0.

Sign-off's layout groups (``--only``) passed placement, grid, macros,
parasitics, corners, routing, clocks and electrical. Clock slew is 30 ps at
TT against 60 ps, and port skew is 27.8 ps against 47 ps. Antenna is N/A,
because the kit has no antenna rules. Functional setup is met by 0.1 ps at
SS. Functional hold misses by 0.25 ps at FF, on one scan input. Shift-mode
hold fails on 21 synchronizer inputs (-336 ps) and on two ``scan_out``
ports (-154 ps).

Sign-off's ``clock_skew_ns`` figure reads 0.119 ns, because it takes the
maximum over every mode, corner and clock. ``scripts/clock_skew.tcl`` reads
58.9 ps, over the core clock's registers and SRAM clock pins at each corner.

Open after R6:

* the shift constraints need bounds for the crossings, as in the functional
  constraints;
* ``scan_out`` chains that end in the APB domain need constraints against
  ``apb_clk``;
* the functional hold miss needs a hold ECO;
* setup has no margin. The worst paths at global route were the +1 carry
  chain of the negation in ``ks_extract`` and ``m_lwe_tready`` driving the
  256 output enables.

Not run on R6: the full sign-off run and ``make signoff``.
