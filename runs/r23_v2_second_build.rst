R23: release 2.0's second build, with the trunk registers buffered
==================================================================

R23 rebuilt release 2.0 from the clock tree stage on, with the flow of
commit 81bf996 (``make v2-route``, then ``make v2-eco v2-gds v2-views``,
all at 8 threads), and ran ``signoff run signoff/yumberry_ks_v2.toml
--record`` on it, followed by the skew, scan enable, spare, abstract,
slice and floorplan checks, and then ``make signoff-v2`` (sign-off against
that record and every own check). It fixed R22's skew miss. The hold margin at FF
is still smaller than release 1.0's, at the same port endpoint.

.. image:: r23_v2.png

Clock tree
----------

The clock tree stage gave the two registers that the tree builder hung on
trunk nets their own BUFx4 (LVT)::

    cts: u_key_fifo.read_key\[17\]$_DFF_P_ on a trunk net, given a clock buffer
    cts: u_key_fifo.read_key\[245\]$_DFF_P_ on a trunk net, given a clock buffer
    cts: u_gate_fifo.gate, 0 delay buffers, sinks 458.6 to 502.3 ps

==================  ========  =========  ====================================
Stage               Time      Peak       Result
==================  ========  =========  ====================================
8_cts               389 s     1.7 GB     hold repair 3,787 cells
9_grt               239 s     1.8 GB     0 overflow, setup WNS -4.5 ps
10_route            2,719 s   17.3 GB    router markers to 0
10_eco              174 s     2.6 GB     setup and hold swaps, no delay cell
12_views            156 s     1.2 GB     SS and FF
==================  ========  =========  ====================================

The route ran beside the routed ECO trial on R22's database for its first
30 minutes (see R22), which slowed both. ``final.odb`` has sha256
``b240473b``.

Sign-off
--------

::

    PASS  routing      6 of 6 items passed, 457 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6877.4 power_mw=82.621 period_ns=0.943 setup_slack_ns=0.00696 hold_slack_ns=0.000491 ...
    SIGNOFF PASS yumberry_ks_v2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds release 2.0's figures from this build. The
release run, which rebuilds the same flow from a clean checkout, is to be
compared against them.

Own checks
----------

::

    skew: core_clk skew 55.5 ps at ss, limit 80.0 ps
    skew: core_clk skew 33.5 ps at ff, limit 80.0 ps
    scan_en: shift ss: 6302 SE pins, ... 4 to 4 levels, 330.1 to 429.6 ps after the port, ...
    check-scan-enable: PASS
    spares: 544 spares are 1.11% of 48816 standard cells, at least 1.00% asked
    spares: farthest cell _47939_, centre (158.06, 60.34) um, is 20.64 um from cluster 11, limit 25.0 um
    abstract: no differences
    slices: 2304 registers, 0 beyond 2.0 um, worst 0.00 um

``make signoff-v2 CHECKS_PREBUILT=1`` then ran sign-off again, now
against the record, and every own check on R23's database and views::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yumberry_ks_v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-scan-shift: PASS
    check-four-state: PASS
    check-four-state-netlist: PASS
    power: idle_started: 4.57% of full load, within the limit of 15.0%
    slvt: SLVT share 9.32%, limit 35%
    check-view-pin-caps: every model pin at ss within its tolerance
    check-view-pin-caps: every model pin at ff within its tolerance
    check-integration-row: PASS
    check-integration-abstract: PASS
    check-integration-gds: PASS
    check-flat-timing: ss:func 7940 port checks compared, largest difference -0.001 ps at unit0_apb_paddr[2] max
    check-flat-timing: ff:func 7940 port checks compared, largest difference -0.000 ps at unit0_apb_pwdata[6] max
    check-flat-timing: PASS
    test: every spare bad case failed its check
    test: the stitch stopped on the unnamed spare and skipped the named one
    signoff: release 2.0 passed every check

Flat timing of eight copies gives internal hold at FF of +5.26 ps and
internal setup at SS of +6.96 ps. Every bad case of the new checks failed
as it must.

Worst paths against release 1.0
-------------------------------

=============  ==========================================  ==================================================
Figure         Release 1.0 (R20)                           Release 2.0 (R23)
=============  ==========================================  ==================================================
Setup, SS      +2.8 ps, ``m_lwe_tready`` to the output     +6.96 ps, ``g_lane[3].product_first_q`` to
               register enables                            ``g_slot[0].acc_q[30]``
Hold, FF       +2.214 ps, ``s_acc_tvalid`` to              +0.491 ps, ``s_acc_tvalid`` to
               ``u_ingress.wake_q``                        ``u_ingress.wake_q``
=============  ==========================================  ==================================================

Setup is 4.2 ps better than release 1.0's. Hold is 1.7 ps worse, at the
same port endpoint. ``u_ingress.wake_q`` is the latest core clock pin at FF
(281.0 ps, against an earliest of 247.6 ps), and ``s_acc_tvalid``'s hold
budget counts from the mean clock arrival, so its clock's lateness comes
off the margin. Every cell on the path is already at the slowest
threshold, so the ECO's swaps leave it (+0.63 ps in the flow's report), and
delay cells through the routed ECO did not converge (R22). The block's
limit, hold at or above 0, is met; the margin is listed in the README.

The flow's last stage report shows ``TNS -660.5 ps setup`` beside a
positive setup WNS at both corners. A fresh session on the same database
and SPEF reads a TNS of 0.0 at both corners, as sign-off does; the line is
stale in that report.
