R15: clean build of 7a9be7b, the new record, and a race in flat timing
======================================================================

R15 was meant as the release run. It is ``make signoff THREADS=8`` in a
fresh clone of commit 7a9be7b with an empty build folder, with
``SIGNOFF_FLAGS="--release --record"``. The flow ran from synthesis to the
views in 52 minutes, and every database came out byte for byte as in the
build cache of R14, which holds R7's:

========================  ==========  ==========
Database                  R14 cache   R15 clean
========================  ==========  ==========
``1_synth.v``             185ae6ae    185ae6ae
``7_dplace.odb``          18b2df46    18b2df46
``8_cts.odb``             36f9badf    36f9badf
``9_grt.odb``             e446bd4a    e446bd4a
``10_route.odb``          c83ea37f    c83ea37f
``final.odb``             19e04d1e    19e04d1e
``yumberry_ks.lef``       a9454f74    a9454f74
``yumberry_ks_ss.lib``    4591057d    4591057d
========================  ==========  ==========

The SPEF files and the GDS differ only in the date that their writers
stamp into them. Two builds of one flow, one of them from a clean
checkout, therefore give the same databases.

Sign-off refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run --record`` was then run alone on R15's build. It passed
every check (``SIGNOFF PASS yumberry_ks: 28 passed``, with frozen,
antenna, rebuilt, levels, faults and record not applicable) and wrote
``runs/signoff.csv``, which commit 5b25eaa holds. Against R7's record it
moves the two figures that the timed scan enable changes: 33,539 timed
endpoints (27,290) and 8 exceptions (9). Every other figure is R7's.

The own checks of ``make signoff`` passed up to ``test-integration``.
``flat-timing`` then stopped::

    Error: 171 build/yumberry_ks/flat_timing/yumberry_ks_logic.v line 72588, syntax error
    check-flat-timing: FAIL flat_ss_func did not run

The functional and shift sessions of one corner run side by side, and
both wrote the same trimmed block netlist and the same run-time copies of
the sequential Liberty. One session read the netlist while the other was
still writing it. In R14 the two happened not to overlap. Commit 465b10a
gives each session files of its own. ``make flat-timing`` with that fix
on R15's views then passed, and the release run R16 builds
commit 465b10a from a clean checkout again.

``make flat-timing`` with that fix on R15's views compared 7,796 port
checks at SS and 7,796 at FF, with a largest difference of 0.000 ps, and
passed in 447 s. Inside every copy the worst setup was +7.3 ps and the
worst hold +10.5 ps at SS.
