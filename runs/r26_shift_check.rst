R26: the unconstrained-endpoint check in the shift mode
========================================================

CI's placement check (``flow/ci_checks.tcl``) runs ``check_setup
-unconstrained_endpoints -no_clock -multiple_clock -loops
-generated_clocks`` on a placed database after reading one mode's
constraints. Up to commit 03452cd it ran ``check_setup`` only with the
functional constraints. Commit 218c299 runs it with the shift constraints
too. R26 decides whether the restored check finds anything in the current
design, and shows that its new bad case passed the old check and fails the
new one.

The databases are the placement-stage databases that ``make ci`` builds from
an empty build folder at 8 threads, on commit 03452cd's stage scripts
(218c299 changes none):

============================================  ====================  ===========
Database                                      Target                sha256
============================================  ====================  ===========
release 2.0, ``6_1_scan_enable.odb``          ``make ci`` (ci-v2)   ``0fb57412``
release 1.0, ``6_1_stitch.odb``               ``make ci-place``     ``37e25fa5``
============================================  ====================  ===========

.. image:: r26_v2_placed.png

The picture is release 2.0's ``6_1_scan_enable.odb``: cells as placed, the
34 spare clusters in magenta and the scan enable tree in blue.

The restored check on the current design
----------------------------------------

Both databases pass in both modes. Excerpt of ``MODE=shift`` on release
2.0::

    ci: reading constraints/shift.sdc
    ci: 68 unclocked clock pins of spare flip-flops skipped by name
    ci: checking 8 macros
    ci: constraints, macros and supplies pass on build/yumberry_ks_v2/6_1_scan_enable.odb
    check-ci-placement: PASS

The 68 skipped pins are the clock pins of the 68 spare flip-flops (34
clusters of two), tied low until a metal-only change uses them. On release
1.0's database, which has no spares, the shift mode reports the same with
0 pins skipped. ``check_setup`` printed nothing else in either mode, so
the shift constraints leave no endpoint unconstrained and no register
unclocked at placement, and they are not changed. No release is signed off
again, and no layout is built.

The bad case
------------

``tests/cases/shift_output_unconstrained.tcl`` wraps ``set_output_delay``
before the constraints are read, so that the shift constraints leave
``scan_out[0]`` without an output delay. On release 2.0's database with
``MODE=shift``:

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
as it stood at 03452cd (func only)       ``check-ci-placement: PASS``, exit 0
as restored at 218c299                   ``check-ci-placement: FAIL``, exit 1
=======================================  ===============================================

Excerpt of the restored check::

    case: set_output_delay left out scan_out[0]
    ci: 68 unclocked clock pins of spare flip-flops skipped by name
    Warning: There is 1 unconstrained endpoint.
      scan_out[0]
    ci: FAIL shift.sdc: check_setup reports unconstrained or unclocked paths

``make ci`` (ci-v2) now expects this failure as
``ci_checks_shift_unconstrained``.

Not run
-------

No route, sign-off or timing run: the change is to CI's placement check
alone, and the restored check found nothing to fix.
