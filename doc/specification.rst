Yumberry-KS specification
=========================

Yumberry-KS is the sample-extraction and LWE key-switching unit of a TFHE
accelerator. It takes ``SLOTS`` GLWE accumulators from the blind-rotation
unit, extracts an LWE sample from coefficient 0 of each, and switches all of
them to the output key in one pass over a key stream that the memory fabric
broadcasts to eight such units. It is hardened as one flat ASAP7 block at
943 ps, and eight copies stand in a row along the fabric.

The ports, registers, stream framing, results and resets are given in the
Yumberry-KS interface document. This page gives the structure, the clocks,
the floorplan and the budgets behind it.

Targets
-------

=================================  ==================================================
Item                               Target
=================================  ==================================================
Core clock ``core_clk``            943 ps (1.06 GHz), setup uncertainty 28 ps
APB clock ``apb_clk`` (``pclk``)   5 ns, asynchronous, setup uncertainty 150 ps
Scan shift                         10 ns on both clock ports
Hold uncertainty                   8 ps
Corners                            SS 0.63 V 100 C (setup, hold), FF (hold), 5% OCV
Input budgets                      accumulator 380 ps, key 520 ps, APB 2.5 ns
Output budgets                     LWE 470 ps, APB 2.5 ns
Core clock skew                    80 ps
Standard cells as placed           about 48,000
Idle standard-cell power           at most 15% of full load
SLVT cells                         at most 35%
Outline                            1.5:1 rectangle, 54% starting utilization
Signal layers                      M1 to M7, M8 and M9 for power
Static IR drop                     3% per rail (18.9 mV at 0.63 V)
Pass at the mission point          at most 34,767 cycles
Switching at the mission point     at most 32,800 cycles
=================================  ==================================================

The mission point is N = 512, k = 1, n = 255, l = 2 and ``SLOTS`` = 4.

Units
-----

==========================  =====================================================
Module                      Contents
==========================  =====================================================
``yumberry_ks``             Top level, clock gates, reset synchronizers
``ks_acc_ingress``          Register slice, registered ``tready``, beat and
                            polynomial counters, TLAST check
``ks_extract``              Lane reversal, negation, row assembly, body capture,
                            bank write sequencing
``ks_mask_bank``            Wrapper of one ``fakeram_256x128``, one per slot
``ks_key_fifo``             Input slice, pointers, discard of beats outside a
                            pass, TLAST check, four ``ks_key_ram``
``ks_key_ram``              Wrapper of one ``fakeregfile_128x64``
``ks_sequencer``            Group, index and level counters, pop control, tags
``ks_decomposer``           Row buffer, word select, rounding, balanced digits,
                            digit FIFO, one per slot
``ks_mac_array``            Eight ``ks_mac_lane`` columns, tag copies, drain buffer
``ks_mac_lane``             Key, product and accumulator registers of one lane
``ks_drain``                Slot select and output slice
``ks_apb_regs``             Configuration, control, status and error registers
``ks_cdc``                  Start request and acknowledge, status crossings
``ks_sync``                 Two-flop synchronizer
``ks_reset_sync``           Reset synchronizer
``ks_clock_gate``           Wrapper of the kit's ``ICGx1`` cell
==========================  =====================================================

Data flow
---------

A pass has three phases. In extraction the ``SLOTS`` accumulator packets
arrive one after another and are written into the mask banks. In switching
the key stream is consumed at one beat a cycle by every slot at once. In
drain each finished group leaves as one beat per slot. Drain of one group
overlaps the switching of the next.

Extraction
~~~~~~~~~~

Word i of a polynomial's mask is the negation of coefficient N - i, so the
words arrive in descending order. Beat t of a polynomial carries coefficients
4t to 4t + 3. For t of 1 or more, coefficient 4t is word N - 4t, which is lane
0 of row N/4 - t, and the other three coefficients are lanes 3, 2 and 1 of
row N/4 - t - 1. Each beat after the first therefore completes exactly one
row with its lane 0 and the three words held from the beat before. Beat 0
holds coefficient 0 (word 0, not negated) for row 0, which completes after
the polynomial's last beat. This write falls in the cycle of the next
polynomial's beat 0, which completes no row, so the bank sees at most one
write a cycle and always a whole row, and needs no write mask. Polynomial p
starts at row p * N / 4. The body polynomial writes nothing, and its
coefficient 0 is kept as the slot's body.

Digits
~~~~~~

Each slot's decomposer reads one bank row (four words) at most every 4 * l
cycles, because each word yields l digits and each digit is used for one key
beat. Every group reads the whole mask again, so each bank is read G times a
pass. The pipeline is the bank read, a row register, a stage that selects the
word and rounds it, a stage that forms all l balanced digits at once, and a
shift register that emits them most significant first into a small digit
FIFO.

The rounding adder also adds B/2 at the top bit of every level, so the
constant added to word a is the sum of 2^(31 - m * beta) for m from 0 to l
(leaving out a negative exponent when beta * l = 32). Each beta-bit field
of the sum, minus B/2, is then the balanced digit of its level: a level
whose value plus the carry from below reaches B/2 has already carried into
the level above. The digit stage is therefore eight independent 4-bit
subtractions, and no carry ripples from level to level. The FIFO lets the
digits run ahead of the key stream, so that only key beats can be missing.

Multiply-accumulate array
~~~~~~~~~~~~~~~~~~~~~~~~~

The array holds 8 x ``SLOTS`` accumulators, one per lane and slot. For a
whole group they hold that group's outputs, and every key beat updates each
of them. A key beat passes through three registered stages:

========  ==============================================================
Stage     Work
========  ==============================================================
K         FIFO read data registered at the FIFO (K1), then at the top of
          each lane column (K2, ``key_q``)
P         product of the key word and the digit, a radix-4 Booth sum of
          two terms, registered (``product_q``)
A         ``acc_q = (first ? init : acc_q) - product_q``, one 32-bit
          wrapping subtract and a 2:1 select
========  ==============================================================

The digit is in [-8, 7], so two Booth terms of {-2, ..., 2} times the key
word, shifted by 0 and 2, cover it. The init value is the slot's body in the
body lane and 0 elsewhere. Valid, first and last travel with each beat and
are registered once per lane column, so no enable fans out to the whole
array. An empty key FIFO sends a bubble down the array rather than stopping
it. At the last beat of a group the accumulators are copied into the drain
buffer, and the next group starts in the following cycle. A beat that is the
last of its group is popped only when the drain buffer is free.

Throughput
~~~~~~~~~~

At the mission point a packet is (k + 1) N / 4 = 256 beats, so extraction of
four slots takes 1,024 beats. The key stream is G * k * N * l = 32 * 512 * 2
= 32,768 beats. The pass limit of 34,767 cycles leaves 975 cycles for start,
wake-up, fill and drain, and the switching limit of 32,800 cycles leaves 32
cycles for the fill of the key path (input slice, FIFO write, FIFO read, K1,
K2, P, A) and the drain of the last group (drain buffer, output slice and
``SLOTS`` beats). The drain needs ``SLOTS`` cycles of every 1,024 at the
mission point and at least 512 in any configuration, so it only holds the
array when LWE out is stopped for about a whole group.

Memories
--------

==================  ======================  =====  ============  ====================================
Use                 Macro                   Count  Size (um)     Ports
==================  ======================  =====  ============  ====================================
Mask bank           ``fakeram_256x128``     SLOTS  16.72 x 84.0  one read/write port, pins on one edge
Key FIFO            ``fakeregfile_128x64``  4      8.36 x 33.6   one read, one write port
==================  ======================  =====  ============  ====================================

Each bank holds 256 rows of four 32-bit words, which is k * N = 1024 words
at most. The four FIFO macros side by side hold 128 beats of 256 bits. The
FIFO never reads an entry in the cycle it is written, and the write mask of
each macro is tied high.

Both macros have a typical timing view only, so they are timed with a 10%
derate. Their read data comes about 240 ps after the clock (derated) and
goes straight into a flip-flop. Every macro input comes from a flip-flop and
needs 50 ps of setup and hold. The project's own simulation models stand in
for the kit's, whose models are stubs or have other ports.

Clocks, gating and resets
-------------------------

Clocks
~~~~~~

==========  ========  ===========  ============
Clock       Port      ``func``     ``shift``
==========  ========  ===========  ============
core_clk    core_clk  943 ps       10 ns
apb_clk     pclk      5 ns         10 ns
==========  ========  ===========  ============

The two clocks are asynchronous in functional mode. Every path between them
is a synchronizer or a configuration register that is stable when it is
captured, and each is bounded by a maximum delay of one core clock period.

Clock gating
~~~~~~~~~~~~

The core clock is gated by work. Root gates near the clock port stop each
region while it has nothing to do:

========================================  ===========================================================
Region                                    Clock runs while
========================================  ===========================================================
Accumulator ingress and extraction        a pass accepts packets and ``s_acc_tvalid`` has been seen,
                                          until the packet's last row is written
Mask banks                                extraction has rows to write, or the pass is switching
Key FIFO                                  the FIFO or its slice holds a beat, or a pass accepts key
                                          beats and ``s_key_tvalid`` has been seen
Decomposers, sequencer datapath, array    the pass is switching
Drain                                     the drain buffer or the output slice holds a beat
========================================  ===========================================================

Each gate's enable flip-flop, and the wake flip-flop that registers
``tvalid`` for it, run on the ungated clock, so the first beat after a wake
waits one or two cycles. Every ``tready`` is its registered ready ANDed with
its region's enable, so a port never accepts a beat while the register
behind it has no clock. Lane columns have their own gates that follow the
column's valid, and the drain buffer has a gate that opens once a group.
Every gate is an ``ICGx1`` cell in the RTL whose test enable is ``scan_en``, and every
gate is held open while the core's synchronized reset is asserted, because
the registers reset synchronously.

Key beats that arrive outside a pass are accepted and discarded by a small
counter on the ungated clock, so the FIFO region stays stopped. With no pass,
or with a pass waiting for its first beat, every root gate is closed and only
the APB domain, the synchronizers and the wake and enable flip-flops run.

Resets
~~~~~~

Each reset pin is synchronized into both domains by its own
``ks_reset_sync``, two plain flip-flops in which assertion as well as release
follows the receiving clock. A reset that asserts asynchronously would clear
the start handshake through ordinary D inputs of a domain that is still
running, and some registers would see the start while others saw the clear.
No register in the design has an asynchronous reset pin. Control registers
(valids, tags, counters, pointers, state) reset synchronously. Datapath
registers (key, product, accumulator, drain, row and slice data) have no
reset, because a valid or first tag always qualifies them.

The minimum length of each reset pin is 8 cycles of the slower clock, given
in the interface document. It covers two or three edges for the
synchronizer, one edge to open the clock gates and one to clear the gated
registers in the receiving domain, and the same in the other domain for the
handshake.

Clock-domain crossings
----------------------

The APB registers (``ks_apb_regs``) run on ``pclk`` and everything else on
``core_clk``. The two clocks are asynchronous. Only the signals in the table
below cross between them, and all of them pass through ``ks_cdc``, apart from
the reset pins, which have one ``ks_reset_sync`` for each domain. Every
synchronizer is two flip-flops without reset (``ks_sync``), its first
flip-flop drives only the second, and it is driven directly by a flip-flop of
the sending domain.

==========================  ===========  ===========  ===============================================
Signal                      From         To           Scheme
==========================  ===========  ===========  ===============================================
``presetn``                 pin          both         Reset synchronizer, ``apb_reset_n`` and
                                                      ``core_apb_reset_n``
``core_rst_n``              pin          both         Reset synchronizer, ``core_reset_n`` and
                                                      ``apb_core_reset_n``
``start_req``               ``pclk``     ``core``     Two-flop synchronizer
``start_ack``               ``core``     ``pclk``     Two-flop synchronizer
``pass_busy``               ``core``     ``pclk``     Two-flop synchronizer, read as ``CORE_BUSY``
``acc_last_error``          ``core``     ``pclk``     Two-flop synchronizer, read as ``ACC_LAST``
``key_last_error``          ``core``     ``pclk``     Two-flop synchronizer, read as ``KEY_LAST``
``cfg_*`` (20 bits)         ``pclk``     ``core``     Qualified data, captured with ``pass_start``
==========================  ===========  ===========  ===============================================

Both reset synchronizers pass assertion as well as release through their two
flip-flops, and no flip-flop in the design has an asynchronous reset. A
domain is in reset while its own copy of a pin is asserted.

Start handshake
~~~~~~~~~~~~~~~

The start request is a level that the core answers with an acknowledge
level. A pass starts as follows:

#. The APB write of START is accepted at the end of its setup phase.
   ``start_req`` and ``STATUS.BUSY`` are set, and ``STATUS.DONE`` is cleared.
#. The core sees the request two to three core edges later. It takes the request once
   ``pass_busy`` is low, which waits for an earlier pass to end. It then sets
   ``start_ack`` and drives ``pass_start`` high for one cycle. The core
   captures the configuration at the end of that cycle and raises
   ``pass_busy`` in the next one.
#. The APB side sees the acknowledge two to three ``pclk`` edges later. It sets
   ``STATUS.STARTED`` and clears ``start_req``.
#. The core sees the request fall and clears ``start_ack``.
#. Once the APB side sees both the acknowledge and ``CORE_BUSY`` low, it
   clears BUSY and STARTED and sets DONE.

DONE never rises while the pass runs. Count ``pclk`` edges from the first one
that samples the rising acknowledge. The fall of the acknowledge becomes
visible on ``pclk`` four edges later at the earliest, because it needs the
request to fall and a round trip through the core. ``pass_busy`` rises one
core cycle after the acknowledge and is visible three edges later at the
latest, even when its synchronizer takes one extra cycle. ``CORE_BUSY`` is
therefore high before the acknowledge is seen to fall. When the core takes the
start late, because an earlier pass was still running, the acknowledge rises
only after the old ``pass_busy`` has fallen, and the same order holds.

Configuration capture
~~~~~~~~~~~~~~~~~~~~~

The configuration registers drive the core directly without synchronizers.
They are a qualified crossing, and the capture enable is ``pass_start``,
which is derived from the synchronized request. The registers are stable
whenever the core captures them:

* A configuration write takes effect at least two ``pclk`` cycles before the
  START that follows it, and the request rises only when that START is
  accepted.
* Writes are refused while BUSY is set. BUSY is set in the same edge as the
  request and falls only after the acknowledge has fallen, which is after the
  capture.
* The capture follows the request by at least three core edges.

An APB reset returns the registers to their reset values about two ``pclk``
cycles after ``presetn`` falls (10 ns at the earliest). The core can take a
start only until its own copy of that reset is asserted, and it captures
within three core cycles of the pin (2.8 ns). The capture therefore sees the
old values with 7 ns to spare. This margin requires three core cycles to be
shorter than two ``pclk`` cycles, and a START whose access phase meets an
APB reset (see Resets) requires a ``pclk`` period of more than two core
periods.

Resets
~~~~~~

Each side clears its half of the handshake while its copy of either reset is
asserted.

==============  ======================================================  ============================================
Reset           APB side                                                Core side
==============  ======================================================  ============================================
``presetn``     Every register returns to its reset value.              ``start_ack`` and ``pass_start`` are cleared,
                ``apb_pready`` and ``apb_pslverr`` are low from the     and no request is taken. A pass already
                first cycle of the reset. ACC_LAST and KEY_LAST keep    taken runs to its end.
                showing the core's flags through their synchronizers.
``core_rst_n``  ``start_req``, BUSY and STARTED are cleared. DONE, the  ``start_ack`` and ``pass_start`` are cleared.
                configuration and ERROR bits 0 to 2 keep their values,
                and a START ends with PSLVERR.
==============  ======================================================  ============================================

When the core reset is asserted during a pass, the core clears the
acknowledge and ``pass_busy`` at least two core edges after the pin falls.
The ``pclk`` synchronizer of the reset has caught the pin by then, so BUSY is
cleared no later than the edge at which the DONE condition could first be
met, and the clear takes priority. DONE stays 0.

A transfer whose access phase meets an APB reset is not lost. The registers
decode it again in the first cycle after the reset and raise ``apb_pready``
in the next one.

A START in such a transfer is decoded twice, at the edge at which the APB
domain enters reset and again after the reset, and runs exactly one pass.
The first decode comes at least one ``pclk`` period after ``presetn``
falls, and the core acts on a request at the third core edge after it is
set, so more than one ``pclk`` period and two core periods after the pin
falls. The core's own copy of the APB reset acts at the third core edge
after the pin falls, the fourth if a synchronizer takes a third edge, so
within four core periods (3.8 ns). With a ``pclk`` period of more than two
core periods (5 ns at the nominal clocks) the copy acts first, and the APB
side clears the request before the copy is released (Minimum reset
length). The core therefore never takes the first decode. The second
decode is a START written after the reset, and its pass runs at the
configuration's reset values.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The handshake needs each reset pin to be low long enough that the core still
holds its side in reset when the request has been cleared. The worst case is
a START accepted in the last ``pclk`` cycle before the APB side sees the
reset:

* The APB synchronizer catches the falling pin within one ``pclk`` period
  and presents it one period later. The request is cleared at the next edge,
  at most three periods (15 ns) after the pin falls.
* The core's request synchronizer catches the low level at its next edge,
  at most 0.943 ns later.
* The core's side leaves reset two core edges after the first edge that
  samples the pin high, and it then acts on the request as sampled by that
  first edge. The low request must therefore be captured no later than that
  edge.

A reset pin must therefore be low for more than 15 ns + 0.943 ns, about
15.9 ns, plus twice the synchronizer aperture. A shorter pulse lets the core
take a start that the APB side has already dropped. The acknowledge needs
less. It is cleared within three core cycles (2.8 ns) and is seen on ``pclk``
before the APB side can accept its first START after the reset. Every
synchronizer also needs the pin low for more than one period of its clock.

The specification asks for 8 cycles of the slower clock, 40 ns at the nominal
clocks. This exceeds the 15.9 ns derived here by 24 ns, nearly five ``pclk``
cycles. In general the bound is three APB periods and one core period, at
most half of the specified length.

Scan
----

Every flip-flop but the eight of the reset synchronizers and the first
stages of the other synchronizers is a scan flip-flop. The chains are eight,
stitched by location after placement and balanced to within one flip-flop.
A chain that changes clock does it only through a lockup latch. In shift
mode both clock ports carry the tester's 100 MHz clock, and every clock gate
is open through its test enable while ``scan_en`` is 1. The shift mode times
``scan_en`` as an input, with 3 ns of the 10 ns period given to the tester,
so that the same mode times the shift, the scan enable's fan-out and the
capture cycle. It does not time hold from ``pclk`` registers to
``core_clk`` registers, so ``core_clk`` and ``pclk`` are pulsed in separate
capture cycles.

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, with its long edge on
the fabric. The key stream enters on the north edge, the accumulator stream
on the west edge, LWE out leaves on the east edge, and APB, clocks, resets
and scan sit on the south edge. Eight units then abut along the fabric with
only their east and west pins facing each other.

.. code-block:: text

              north: s_key_* pins, key FIFO write side
    +--------------------------------------------------------------------+
    |  [B0>| ch A |<B1][B2>| ch B |<B3]  |  [F0 ][F1 ][F2 ][F3 ] key FIFO  |
    |   mask banks, 84 um tall           |  K1 registers                  |
    |   row buffers and decomposers      |  lane 0 ... lane 7       drain |
    |   in channels A and B              |  MAC array, bit-sliced   and   |
    |   digits go east ----------------> |  columns, bits in key    output|
    |                                    |  bus order               slice |
    | accumulator ingress, extraction    |  sequencer, FIFO pointers,     |
    | (west pins)                        |  APB, crossings, clock root    |
    +--------------------------------------------------------------------+
              south: apb_*, pclk, presetn, core_clk, core_rst_n, scan_*

The banks stand in mirrored pairs (B0 and B2 in MY), so that each pair faces
one pin channel of about 14 um. The FIFO macros also stand in mirrored pairs
over the lanes, two lanes to a macro. At 5 slots the fifth bank stands at
the east end of the bank row with its own channel. Macros sit flush with the
core edge or leave at least 14 um of rows, so that every row gets a tap. Each macro's origin is
snapped so that its M4 pins lie on the M4 routing tracks.

A placement script puts the key, product and accumulator registers of lane
L in column L, with bit b of every lane at the same height, in key-bus order.
The other cells are placed around them. On the routed database every
scripted register lies within 2 um of its slot.

Power grid and clock tree
-------------------------

Rails run on M1 and M2. Straps on M5 and M6 at a 5.4 um pitch join the
rails to M7 and M8 strap pairs at 10.8 um and to the M9 straps at 21.6 um,
which are the block's supply pins. Each SRAM also gets its own M5 straps
every 2.16 um onto its M4 supply pins, because a FIFO macro is only 8.4 um
wide and the core straps cross it once or twice. No signal or clock net goes
above M7.

The static drop limit is 3% per rail at the slow corner. The requirements
count 4 mW per bank and 2 mW per FIFO macro. Sign-off counts each macro's
Liberty power instead, which is higher at the workload (6.9 mW per bank and
7.7 mW per FIFO macro on run R6), so no macro power is added on top.

The tree is built from ``core_clk`` at the south edge and must reach every
register and SRAM clock pin within 80 ps of skew. The root gates are fixed
next to the port, and a root gate whose branch is early gets delay buffers
until the branches line up. The flow upsizes every clock gate to ``ICGx4``,
because an ``ICGx1`` took 130 ps with a 270 ps output slew. Each key FIFO
macro has its own clock leaf buffer.

Every port has its own buffer. Hold is repaired with a 10 ps margin at SS
and FF after the tree and again after global route. A last ECO on the
routed database puts delay cells in front of each endpoint that is still
under 3 ps of hold slack at either corner, then routes those nets again.

Budgets
-------

============================  ===========  =========================================
Item                          Budget       Derivation
============================  ===========  =========================================
Accumulator input path        535 ps       943 - 380 - 28, for the wire, the port
                                           buffer and the setup of the landing flop
Key input path                395 ps       943 - 520 - 28
LWE output path               445 ps       943 - 470 - 28, for clock-to-Q, the wire
                                           and the port buffer
SRAM read to flip-flop        650 ps       943 - 240 (derated read) - 28 - setup
Accumulate stage              915 ps       one 32-bit subtract and a 2:1 select
IR drop                       18.9 mV      3% of 0.63 V per rail
============================  ===========  =========================================
