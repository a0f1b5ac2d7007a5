R9: scan enable timed in the shift mode
=======================================

R9 changed only the shift constraints, and judged them on the routed
database of R8 (``final.odb`` and ``final.spef``).

What was checked before
-----------------------

The functional constraints hold ``scan_en`` at 0 and the shift constraints
held it at 1, so neither mode timed the port's tree to its 6,249 SE pins
(6,227 scan flip-flops and 22 clock gates). ``scripts/scan_enable.tcl``
walks that tree and reads every SE pin in one mode and corner
(``make report-scan-enable``). On the R8 database with the old shift
constraints::

    scan_en: tree of 250 nets and 249 buffers, 6249 SE pins (6227 scan flip-flops, 22 clock gates), 0 other loads
    scan_en: shift ss: 6249 of 6249 SE pins constant, 0 timed, arrival untimed to untimed ps, worst slew 214.7 ps,
        largest load 48.4 fF (net585), setup untimed ps (0 under 0), hold untimed ps (0 under 0), 0 limit violations

No arrival, setup or hold was computed at any SE pin in either mode. The
slew and load of the tree were computed and judged even so. With the
session's slew limit lowered from 320 to 100 ps, the report found 23
violations on the tree under the old constraints and the same 23 under the
new ones, so a slow tree would have failed sign-off's ``electrical``
before as well. A tree that reached its far pins too late would not.

Fix
---

``scan_en`` is no longer held in the shift mode. It gets the tester's
budget of 3 ns (30% of the 10 ns shift period) at the mean clock arrival,
like every other port in this mode, so sign-off times the tree into the
first shift edge after the enable rises and the capture edge after it
falls, at SS, TT and FF. The functional mode still holds it at 0. The hold
exception from ``apb_clk`` to ``core_clk`` now also covers the capture
cycles. Its written reason is that the tester pulses one clock at a time
while ``scan_en`` is low, because the two domains are asynchronous in
function.

Results
-------

===================  ===================  ===================  ===================
Shift mode           SS before            SS after             FF after
===================  ===================  ===================  ===================
SE pins timed        0 of 6,249           6,249                6,249
Arrival at SE pins   untimed              567 to 6,429 ps      313 to 5,028 ps
Worst slew           214.7 ps             214.7 ps             228.7 ps
Largest load         48.4 fF              48.4 fF              53.3 fF
Setup at SE pins     untimed              +3,877.6 ps          +5,135.9 ps
Hold at SE pins      untimed              +96.1 ps             +38.3 ps
===================  ===================  ===================  ===================

``signoff run --only slack,electrical,sdc,constrained,exceptions,clocks,crossings,corners,parasitics``
on the R8 database with the new constraints passed every check. The timed
endpoints rose from 27,290 to 33,539, and the exceptions that ``record``
compares fell from 9 to 8, since the case analysis is gone. Shift setup at SS
stayed at +396.5 ps, set by other paths, and hold at FF at +2.3 ps.

The tree is a chain, not a balanced tree. The flow leaves ``scan_en`` free
with its setup dropped, so placement's slew repair buffered it as a string
of about 90 buffers, and the last SE pin sees the enable 3.0 ns after the
port at SS. The shift period holds that with 3.9 ns to spare, but the chain
costs 249 buffers and would not suit a faster shift clock. A tree built to
a delay target was not tried.
