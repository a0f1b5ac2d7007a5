R12: flat timing of neighbouring copies, and the timing models
==============================================================

R12 times a row of copies of the block flat, each copy with its own
extracted parasitics, and times the same row again through the hand-off
timing models. It starts from the views of run R8 and ends with three
changes: the view script writes a late and an early model for each
corner, the flat row keeps the parasitics of the output port nets, and
the row drives its ports with the slews that the models assume.

Setup
-----

``make flat-timing`` builds the row netlist of ``FLAT_COPIES`` copies
(default 8) with ``integration/row_netlist.py`` and times it in OpenSTA,
one single-thread session for each corner and mode, ``FLAT_JOBS``
(default 2) at a time:

* flat: the block netlist without fill and tap cells, each copy's SPEF
  read with ``read_spef -path``, and the port nets again from
  ``scripts/flat_timing/port_parasitics.py``;
* model: each copy as the ``yumberry_ks`` cell, with
  ``yumberry_ks_<corner>.lib`` read with ``-max`` and
  ``yumberry_ks_<corner>_min.lib`` with ``-min``, functional mode only,
  since the models are written from the functional constraints.

Both sessions read ``scripts/flat_timing/row_func.sdc`` or
``row_shift.sdc``, which keep the block's clocks, uncertainties, derates,
exceptions and port budgets. One ``core_clk`` reaches every copy's
``unit<i>_core_clk`` and one ``apb_clk`` every ``unit<i>_pclk``. Every
top input has the slew that the models were written with, and every
output has 10 fF. The port budgets count from the mean clock arrival at
the copies' registers, which the flat session measures and hands to the
model session. ``check_row.py`` then compares each port's setup and hold
slack, model against flat, and fails on a difference above 0.5 ps or 1%
of the arc, whichever is larger.

Flat against the block alone
----------------------------

Every register-to-register path of all eight copies times exactly as in
the block's sign-off of R8, at both corners and in both modes. The eight
copies give the same figures to the last digit.

==========================  ==============  ===================
Figure                      Block (R8)      Each of 8 copies
==========================  ==============  ===================
Setup, SS, func, internal   +6.702 ps       +6.702 ps
Hold, SS, func, internal    +10.298 ps      +10.298 ps
Hold, FF, func, internal    +3.573 ps       +3.573 ps
Hold, FF, shift, internal   +3.573 ps       +3.573 ps
Hold, FF, from a port       +2.337 ps       +7.716 ps
Setup, SS, from a port      +2.454 ps       +61.707 ps
Setup, SS, to a port        not compared    +68.140 ps
Hold, FF, to a port         not compared    +51.108 ps
==========================  ==============  ===================

The port paths differ from the block's because of the constraints, not
the layout. The block counts each port budget from one reference
register's arrival, early for hold and late for setup. The row counts it
from the mean arrival, which a timing model can also be given.

Causes
------

Four faults stood between the models and flat timing.

``write_timing_model`` leaves the 5% derates out of each input's setup
and hold arc. The view script times every such arc again with the
derates and without uncertainty, from an input delay of 0 on the arc's
clock, and writes that figure into the model.

Each clock-to-output arc of the raw model holds one table, from the
longest path, and the top derates it again, late for setup and early for
hold. Hold at an output read up to 115 ps better than flat, most where
two registers drive one port (``m_lwe_tvalid``, ``s_acc_tready``). The
view script now measures every output's late and early arrival for each
edge with the derates removed and no uncertainty, against an output delay
of 0, and moves each table of the raw model to it. The late figures go
into ``yumberry_ks_<corner>.lib`` and the early ones into
``yumberry_ks_<corner>_min.lib``. Both carry the same derated check arcs.
Two arcs between the same pins in one library do not work, because
OpenSTA keeps only the first. The top's own 5% derate then applies to
nominal delays, as it does to the block's cells in flat timing.

The flat row had no parasitics on any output port net. A net that
crosses a copy's boundary keeps its parasitics on the top net only, and
``port_parasitics.py`` wrote the output nets under the copy's own name,
which the timer dropped without a warning::

    Found 624 partially unannotated drivers.
     u_unit_0/output14073/Y
      unit0_m_lwe_tdata[207]

At SS this hid up to 1.7 fF and 5.3 ps of wire at ``m_lwe_tdata[207]``,
so flat timing was optimistic at the outputs. The script now writes
every port net under the top net's name. The timer also adds a model
pin's capacitance, which holds the port net's wire, to the load before
it reads a table, so the view script matches each table at 10 fF plus
that capacitance::

    Cap     Slew    Delay     Time   Description
    11.702  52.777  677.772  677.772 ^ u_unit_0/m_lwe_tdata[207] (yumberry_ks)

The row drove every input from a ``BUFx4_ASAP7_75t_R``, and one buffer
drove the key stream of every copy. A check arc is one number, written
for one slew, so the shared driver's slower slew gave 13 to 31 ps of
difference on the key stream. The row now sets the models' input slews at
its ports (clocks 19.6 and 19.5 ps at SS, 10.0 and 9.5 ps at FF, data
13.4 and 15.0 ps at SS, 6.7 and 6.7 ps at FF, rise and fall). The top
must drive the ports at these slews, or time with a margin for its own.

Results
-------

Model minus flat slack, ports of each copy, row constraints and port
parasitics as above. The first two columns are from two copies, the last
from eight. The reset inputs and the ``scan_out`` ports, which
``set_max_delay`` bounds, are left out.

==========================  ================  ================  ============
Model minus flat            R8 views          Input arcs fixed  R12 views
==========================  ================  ================  ============
Inputs, SS, setup           +5.7 to +35.1 ps  0.0 ps            0.0 ps
Inputs, SS, hold            +7.3 to +29.8 ps  0.0 ps            0.0 ps
Inputs, FF, setup           +3.0 to +22.9 ps  0.0 ps            0.0 ps
Inputs, FF, hold            +3.8 to +17.2 ps  0.0 ps            0.0 ps
Key stream, SS, setup/hold  +23.6 to +30.9    0.0 ps            0.0 ps
Key stream, FF, setup/hold  +13.4 to +17.4    0.0 ps            0.0 ps
Outputs, SS, setup          -16.3 to -12.5    -22.3 to -18.5    0.0 ps
Outputs, SS, hold           +19.1 to +109.2   +24.5 to +114.7   0.0 ps
Outputs, FF, setup          -7.6 to -6.0      -10.1 to -8.5     0.0 ps
Outputs, FF, hold           +9.4 to +68.5     +11.6 to +70.7    0.0 ps
Failing port checks         4,672 of 4,672    2,320 of 4,672    0 of 15,592
==========================  ================  ================  ============

With the R12 views ``make flat-timing`` passes::

    check-flat-timing: ss:func 7796 port checks compared, largest difference -0.001 ps at unit0_apb_paddr[7] max
    check-flat-timing: ff:func 7796 port checks compared, largest difference +0.001 ps at unit0_apb_paddr[9] max
    check-flat-timing: PASS

``make test-flat-timing`` moves the ``m_lwe_tdata`` clock-to-output
tables of both FF models 6 ps earlier, and the check must fail at those
ports alone. A shift of 3 ps passed, correctly, since it stays within 1%
of these arcs (365 to 420 ps at FF)::

    check-flat-timing: ff:func 7796 port checks compared, largest difference +3.150 ps at unit0_m_lwe_tdata[236] max
    check-flat-timing: PASS

Run times
---------

Writing the views took 84 s a corner on one thread. With eight
copies each flat session took 237 to 268 s and about 5 GB, and each model
session 9 to 11 s. ``make flat-timing`` took 9 min 19 s with two sessions
at a time. Three at a time saves nothing, since the four flat sessions
still need two rounds, and it needs 15 GB. ``make test-flat-timing``, at
FF only, took 5 min 23 s.

Not checked
-----------

* The shift mode was timed flat only. The models are functional.
* The reset inputs are bounded by ``set_max_delay -ignore_clock_latency``,
  which a model arc that holds the block's clock latency cannot carry.
  The ``scan_out`` ports bounded by the crossing's ``set_max_delay`` are
  left out for the same reason. Both are listed as not compared.
* A clock-to-output table matches flat timing at 10 fF only. At other
  loads it keeps the raw model's slope, which was not compared with flat
  timing.
* A top that drives the ports at other slews is not covered, because the
  check arcs hold one value each.
* The input pins of the models carry about 10.6 fF (10.65 fF at
  ``s_acc_tvalid``, where the SPEF holds 0.14 fF of wire ahead of one
  ``BUFx4`` input). Since the row sets slews at its ports, this load
  drives nothing in either row and was not compared.
* The R12 views were written from R8's routed database in a separate
  build folder and were not rebuilt by ``make views``.
