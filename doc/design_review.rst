Yumberry-KS design review
=========================

The plan was read against the specification's requirements by reviewers
who had no part in it. Each finding below was shown with a concrete failing
case. The plan was then fixed, and each row names the test or run that
covers the fix. The second part lists cases found in a later reading of the
plan, with their outcome.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - serious
     - Root clock gates closed while idle stay closed through a synchronous
       reset, so the FIFO, array and drain leave reset with random pointers,
       valids and tags. A stale key beat is popped as the first element of the
       next pass.
     - Every clock gate is held open while its domain's synchronized reset is
       asserted. The minimum reset length covers the opening edge and the
       clearing edge.
     - Gate-level simulation from random and all-ones starts (sign-off
       ``gatesim``). Bench run ``core_reset`` sends an extra key beat, resets
       while idle and checks the next pass.
   * - DR2
     - serious
     - A registered ``tready`` stays high after its region's gate closes, so
       the next beats complete the handshake without being captured.
     - Regions wake on a ``tvalid`` flip-flop on the ungated clock, and every
       ``tready`` is the registered ready ANDed with its region's enable.
     - Bench run ``keys``: extra key beats right after the pass's last one,
       the next pass's stream right after STARTED, and the first accumulator
       packet offered before START.
   * - DR3
     - serious
     - A START written while the core is in reset, or around its release,
       completes without error and is then lost, so the pass never starts.
     - Each reset is synchronized into both domains. START while the APB copy
       of the core reset is asserted ends with PSLVERR and has no effect, and
       STATUS shows the core in reset.
     - Bench run ``start_sweep``: START in every ``pclk`` cycle from one cycle
       before ``core_rst_n`` falls to four after it rises, both release orders.
   * - DR4
     - serious
     - ``m_lwe_tvalid`` held high under backpressure stays high after the core
       reset falls, so a beat transfers while the core is in reset.
     - ``m_lwe_tvalid`` is gated with the synchronized core reset, like every
       ``tready``.
     - Bench run ``core_reset``: mid-traffic reset with LWE out held off, the reset
       edge swept over the clock period, with an assertion that no handshake
       completes in reset.
   * - DR5
     - minor
     - STATUS read right after START shows BUSY low, because the core's busy
       has not crossed back yet.
     - BUSY is set when START is accepted, and DONE only after the core's busy
       has fallen following its acknowledge.
     - Bench run ``start_sweep``: STATUS read in the transfer after START, with the
       ``pclk`` phase varied.
   * - DR6
     - serious
     - Root gates that follow the pass state stay open while a started pass
       waits for data (about 2,500 flip-flops at 1.06 GHz), estimated at 17 to
       22% of full load against the 15% limit.
     - Each region is gated by its own work.
     - Bench runs ``idle`` and ``idle_started`` against ``workload``, measured
       by the idle power script.
   * - DR7
     - serious
     - At ``SLOTS`` = 5 a north row of banks and FIFO macros with a channel for
       every FIFO macro needs 215 um of a 203 um core.
     - FIFO macros stand in mirrored pairs sharing two channels, and the fifth
       bank stands at the east end of the bank row.
     - Floorplan check in CI, with the floorplan script also tried at 3 and 5
       slots.
   * - DR8
     - serious
     - ``SLOTS`` chosen on the synthesized count misses the placed target,
       because hold buffers, scan and the clock tree add about 7,000 cells, and
       a reset on every datapath register adds about 5,000 gates.
     - ``SLOTS`` is chosen from the synthesized count plus the expected
       additions and confirmed on the placed count. Only control registers are
       reset.
     - Trial synthesis and placed counts in the run records.
   * - DR9
     - minor
     - A bench that sends keys from the start of the pass counts extraction
       into ``switch_cycles``.
     - The bench holds the key stream back until the last accumulator beat is
       accepted.
     - Bench run ``workload`` prints ``FIGURE switch_cycles`` under that rule.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 14 16

   * - Case
     - Failing case
     - Outcome
     - State
     - Covered by
   * - 1
     - Key beats offered to a unit that has no pass fill its FIFO and either
       stop the broadcast to all eight units or misalign the next pass.
       A core reset in mid-stream does the same.
     - Outside a pass, and after the pass's last key beat, key beats are
       accepted and discarded. STATUS shows STARTED once the core has taken
       START, and a key stream may begin only when every unit taking part
       shows it.
     - fixed in the specification and the RTL
     - Bench run ``keys``: a whole key stream with no START, and a core reset
       at key beat 10,000
   * - 2
     - An asynchronously asserted reset copy clears the start handshake
       through ordinary D inputs of a running domain, so some registers see
       the start and others the clear.
     - All four reset synchronizers synchronize assertion as well as release.
       Every user of a reset is synchronous, and the minimum reset length
       counts the added cycles.
     - fixed in the specification and the RTL
     - Bench run ``apb_reset`` (APB reset swept around a START), sign-off
       ``crossings``
   * - 3
     - The mask banks sit behind the switching gate, which is closed during
       extraction, so every mask write is lost.
     - The banks have their own root gate, open while extraction has rows to
       write or the pass is switching.
     - fixed in the specification and the RTL
     - Every bench run with a pass, idle power runs

Key stall count (ECO 1)
-----------------------

The ECO that adds ``KEY_STALLS`` was read against the requirements and the
landed design (RTL, interface specification, the routed ECO of release 1.0,
scan stitching and checks) by a reviewer who had no part in it, across
operation, mode changes and budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR10
     - serious
     - The counter runs on the switching region's gated clock. Cleared when
       the core takes START, it gets no edge while the clear is asserted,
       because that gate stays closed until extraction ends. A pass with 500
       stalls followed by one with 300 reads 800.
     - A flag on the free-running clock is set when START is taken and
       dropped once switching starts, so the first gated edge of each pass
       clears the counter.
     - Bench run ``key_stalls``: two passes back to back with different key
       gaps read exactly 195 and 284, and every pass of every run is checked
       against its count replayed from the key port
   * - DR11
     - serious
     - New flip-flops stitched into the nearest chain lengthen one or two
       chains by 25 to 51 registers, so the chains differ by more than one.
       A ``pclk`` register stitched among ``core_clk`` registers adds two
       clock changes without lockup latches.
     - The new flip-flops are spread over all eight chains, lengths within
       one, ``core_clk`` ones in a chain's ``core_clk`` part and ``pclk``
       ones in its ``pclk`` tail, with a lockup latch where a chain first
       gains a ``pclk`` register.
     - Floorplan and scan check and the scan shift simulation of all eight
       chains on the ECO's database
   * - DR12
     - serious
     - The end-to-end routed ECO of release 1.0 stopped on 19 router markers
       that sign-off's routing check did not find in the database, and every
       marker round put the nets back on the same tracks. "No router
       marker" and "only the changed nets rerouted" cannot both hold, since
       the retries free untouched neighbours.
     - The route is accepted on a check of the written wires (the router's
       check on the saved database against the release's own markers, then
       sign-off's routing check). The nets that retries free are listed
       with their reasons, and the rerouted-nets target counts them.
     - The ECO's scripted run from start to end, recorded with its marker
       counts, the nets freed, and sign-off's routing, DRC and LVS on the
       result
   * - DR13
     - minor
     - An APB reset during a drain followed by an early START can leave
       ``pass_busy`` low for two core cycles, which the busy synchronizer
       catches about 38% of the time, so the copy shows the ended pass's
       count or 0.
     - The interface specification lists both outcomes in its table of
       requests that meet.
     - Bench run ``key_stalls``: six trials of that sequence, each accepting
       exactly those two values (both occur)

Also checked and found sound: the stall term against the sequencer's pop
condition, the width from 2^20 key beats with saturation, reads in the
capture cycle, right after DONE and when START is taken, a core reset alone
in mid-pass or during extraction, an APB reset alone in mid-pass and idle,
the write refusal at 0x01C, the qualified crossing against the busy
synchronizer, the counter and read path timing at 943 ps, idle power, the
``[frozen]`` table and equivalence for added and removed cells, and the
cell budget of about 300.

Release 2.0
-----------

The plan for release 2.0 (release 1.1's function from synthesis, spare
cells and a scan enable tree, in release 1.0's die) was read against the
requirements and the landed design (flow stage scripts, scan stitch,
floorplan and scan check, ECO 1's route check, run records) by a reviewer
who had no part in it, across operation, mode changes and budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR14
     - serious
     - Goals of at least release 1.0's +2.8 ps setup and +2.214 ps hold on
       a new placement: the routed ECO aims at 3 ps with a hold floor of 0,
       and its figures lie within 1 ps of sign-off's, so a port path that
       lands at +1.5 ps hold is left there and the goals fail at the end of
       a run of hours.
     - The block's limits stand. Release 2.0's routed ECO aims at 6 ps
       setup and 5 ps hold (``flow/v2.mk``), with delay cells only under
       0, so that the signed-off margins come out at least as large as
       release 1.0's. A smaller margin is listed with its path and cause.
     - Release 2.0's runs, with the worst setup and hold paths beside
       release 1.0's (R23, R24, R25). Setup at SS came out at +6.96 ps; hold at
       FF at +0.491 ps, smaller than release 1.0's, at the same endpoint
       (``s_acc_tvalid`` to ``u_ingress.wake_q``), listed in the README
       with its cause
   * - DR15
     - serious
     - No marker from the router's own check cannot be met: the bare
       ``drt::check_drc`` reports false markers at its tiles' edges, which
       sign-off's ``routing`` leaves out, and a new route removes none.
     - Sign-off's ``router_violations`` = 0 is the route baseline. The 610
       bare-check markers on release 1.0 were classified.
     - Run R21: all 610 lie within 0.036 um of the check's 3.99 um tile
       edges and move with them, none comes from the clock rule;
       ``make check-route-markers`` in release 1.1's sign-off; sign-off's
       ``routing`` on release 2.0
   * - DR16
     - serious
     - Memory: each sign-off's ``routing`` reruns the router's checker, so
       release 2.0's route beside two sign-offs, or three sign-offs
       together, exceed the 47 GB machine.
     - Every whole-die router run is heavy, and at most two run at once.
       ``make signoff`` builds release 2.0 through its views beside
       releases 1.0 and 1.1 (one route each side), then runs the three
       sign-offs two at a time. Each stage records its peak memory.
     - The release run of all three configurations, R24, with its stage
       times and peak memory: the two routes side by side peaked at 35.2
       GB used, the three sign-offs two at a time at 36.7 GB, and the
       whole run at 44.2 GB in ECO 1's router check (26.9 GB beside the
       ECO stage's own 17 GB), when nothing else heavy ran. R21 measured
       the bare check at 27 GB at 4 threads, twice the plan's 13 GB.
       ``test-signoff-dispatch`` checks that the dispatch reaches each
       sign-off once. Since R24, ECO 1's stage starts only after release
       2.0's route has ended (``test-signoff-order``, with stub steps).
       R25, one uninterrupted release run in that order (11,662 s): the
       two routes peaked at 35.4 GB used, ECO 1's router check, alone, at
       44.2 GB, the sign-offs two at a time at 38.7 GB
   * - DR17
     - minor
     - Spare scan flip-flops placed before the stitch stop it (no clock
       port behind a tied clock), and spares placed after it fail the
       chain check (chained registers fewer than scan registers).
     - Spares go in after the stitch. The stitch, the floorplan and scan
       check, the scan shift simulation and the four-state netlist run
       skip ``spare_*`` by name and print how many.
     - ``test-stitch-spares``, ``test-check-floorplan-spares``, and the
       bad cases ``scan_shift_unnamed_spare`` and
       ``four_state_netlist_unnamed_spare`` in ``test-own-checks``, each
       failing on a spare left unnamed
   * - DR18
     - minor
     - A tree built before the clock tree stage gets a port buffer from
       ``buffer_ports``, and hold repair can add cells at SE pins, so six
       levels read as seven or more.
     - The tree stage (``flow/6_1_scan_enable.tcl``) builds it after the
       stitch and sets ``dont_touch`` on its buffers and nets, the port's
       net included, so repair, hold repair and ``buffer_ports`` leave it
       as built. Levels and arrival are judged on ``final.odb``.
     - ``make check-scan-enable`` on release 2.0's final database (at most
       six levels, the port buffer counted, latest arrival at SS at most
       1.0 ns after the port), and ``test-check-scan-enable``
   * - DR19
     - minor
     - RVT and LVT spares protect nothing, and a metal-only change cannot
       swap a threshold, while ECO 1's new path needed 62 SLVT swaps.
     - Six of the twelve gates of each cluster are SLVT.
     - ``make check-spares``, which counts spares by kind and threshold
       and fails on a cluster without an SLVT gate

Also checked and found sound: pins and macros from the existing scripts on
release 1.0's die, starting utilization with ECO 1's cells (about 54.2%),
the die goal, the number of clusters for a 25 um reach (about 27 to 31),
spares beside the fixed slice slots, tie-cell repair against
``dont_touch`` tie cells, the scan enable's setup and hold in shift mode,
IR drop, idle power, skew, sign-off's handling of spares, the four-state
check, and byte-for-byte rebuilds at a fixed thread count.
