Yumberry-KS interface
=====================

Yumberry-KS receives ``SLOTS`` GLWE accumulators on the accumulator stream,
extracts one LWE sample from coefficient 0 of each, and switches all of them to
the output key in one pass over the key stream. The results leave on the LWE
stream, one beat per slot and output group. You control it through APB
registers on the ``pclk`` domain. Everything else runs on ``core_clk``.

This page states what you can see at the ports and in the registers. It is the
reference for the testbench and for the integration of the unit. The
arithmetic and the internal structure are described in the Yumberry-KS
specification.

Parameters
----------

=========  =======  ========================================================
Name       Default  Meaning
=========  =======  ========================================================
``SLOTS``  4        Batch slots, one mask bank each. Legal values are 3 to 5.
=========  =======  ========================================================

Ports
-----

All ports are active high unless the name ends in ``_n``. Every data input
lands in a flip-flop and every data output leaves from one. The handshake
outputs (``s_acc_tready``, ``s_key_tready``, ``m_lwe_tvalid``,
``apb_pready``, ``apb_pslverr``) are registers ANDed with their region's
clock gate enable and their domain's synchronized reset, so that they fall
in the first cycle of a reset. The handshake inputs pass one gate before
their flip-flops, and ``scan_en`` drives the test enable of every clock
gate.

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  ===  ==========================================================
Port            Dir  Description
==============  ===  ==========================================================
``core_clk``    in   Core clock, 943 ps
``core_rst_n``  in   Core reset, asynchronous, active low
``pclk``        in   APB clock, 5 ns, asynchronous to ``core_clk``. Its period
                     is more than two core periods.
``presetn``     in   APB reset, asynchronous, active low
==============  ===  ==========================================================

Accumulator in (AXI4-Stream, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  ==========================================
Port                    Dir  Description
======================  ===  ==========================================
``s_acc_tvalid``        in   Beat valid
``s_acc_tready``        out  Beat accepted when high with ``tvalid``
``s_acc_tdata[127:0]``  in   Four coefficients, lane t in bits 32t+31:32t
``s_acc_tlast``         in   Last beat of a packet
======================  ===  ==========================================

Key in (AXI4-Stream, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  ==================================================
Port                    Dir  Description
======================  ===  ==================================================
``s_key_tvalid``        in   Beat valid
``s_key_tready``        out  Beat accepted when high with ``tvalid``
``s_key_tdata[255:0]``  in   Eight key words, output lane L in bits 32L+31:32L
``s_key_tlast``         in   Last beat of an output group
======================  ===  ==================================================

LWE out (AXI4-Stream, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  ==================================================
Port                    Dir  Description
======================  ===  ==================================================
``m_lwe_tvalid``        out  Beat valid
``m_lwe_tready``        in   Beat taken when high with ``tvalid``
``m_lwe_tdata[255:0]``  out  Eight outputs, lane L in bits 32L+31:32L
``m_lwe_tid[2:0]``      out  Batch slot of the beat
``m_lwe_tuser[6:0]``    out  Output group of the beat
``m_lwe_tlast``         out  Last beat of the pass
======================  ===  ==================================================

Control (APB4, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  ==========================================
Port                   Dir  Description
=====================  ===  ==========================================
``apb_psel``           in   Select
``apb_penable``        in   Access phase
``apb_pwrite``         in   Write
``apb_paddr[11:0]``    in   Byte address, bits 1:0 ignored
``apb_pwdata[31:0]``   in   Write data
``apb_pstrb[3:0]``     in   Byte strobes of a write
``apb_pprot[2:0]``     in   Protection type, ignored
``apb_pready``         out  Transfer complete
``apb_prdata[31:0]``   out  Read data
``apb_pslverr``        out  Transfer error
=====================  ===  ==========================================

Scan
~~~~

==================  ===  ===================================================
Port                Dir  Description
==================  ===  ===================================================
``scan_en``         in   Shift enable, also the test enable of every clock gate
``scan_in[7:0]``    in   Chain inputs
``scan_out[7:0]``   out  Chain outputs
==================  ===  ===================================================

In the RTL ``scan_out`` is tied low and ``scan_in`` is unused. The chains are
stitched after placement. Hold ``scan_en`` low in functional operation.

Operation
---------

A pass runs at the configuration captured at START and has three phases:
extraction, switching and drain. You start it with one APB write, then send
``SLOTS`` accumulator packets and the key stream of the pass. The outputs of
each group leave as soon as the group is finished (see Timing of a pass). A
pass ends when LWE out accepts its last beat.

Configuration
~~~~~~~~~~~~~

============  =================================  ============================
Symbol        Meaning                            Legal values
============  =================================  ============================
N             Polynomial size                    512, 1024
k             GLWE dimension                     1, 2, with k * N at most 1024
n             LWE output dimension (body index)  1 to 1023
beta          Base log, base B = 2^beta          1 to 4
l             Levels                             1 to 8
============  =================================  ============================

From these, G = ceil((n + 1) / 8) output groups, P = (k + 1) * N / 4 beats per
accumulator packet, and G * k * N * l key beats per pass.

Accumulator stream
~~~~~~~~~~~~~~~~~~

Packet s fills slot s, for s from 0 to ``SLOTS`` - 1, in that order. A packet
holds polynomials 0 to k, the last being the body, in that order, each N
coefficients in ascending order, four to a beat. Coefficient t of a
polynomial is in lane t mod 4.

``s_acc_tready`` is low outside a pass, and low again once the pass has taken
its ``SLOTS`` packets. A packet that is offered before START waits. Before
the pass's last packet, ``s_acc_tready`` is low only in these cycles:

* the first cycle of the pass, the one after the core takes the START;
* a later cycle in which the ingress clock gate is still closed. The gate
  is open in a cycle only if ``s_acc_tvalid`` was high two cycles before,
  or a beat was accepted or extraction had a row to write in the cycle
  before.

So a beat already offered when the pass begins is taken in the pass's
second cycle, and a beat offered after ``s_acc_tvalid`` has been low for two
cycles, once extraction has no row left to write, waits two cycles.

The beat count P frames each packet. ``s_acc_tlast`` is only checked: if it
is high on a beat that is not the packet's last, or low on the packet's last
beat, the error flag ``ACC_LAST`` is set and the count still decides where
the packet ends.

Key stream
~~~~~~~~~~

The key stream of a pass is ordered as follows. For each output group g from
0 to G - 1, for each input index i from 0 to k * N - 1, for each level j from
1 (most significant) to l, one beat carries the eight key words of element
(i, j) for outputs 8g to 8g + 7. Input index i = p * N + c is word c of mask
polynomial p. Lanes of the last group above n are padding, and the fabric
sends zero there. ``s_key_tlast`` is high on the last beat of each group and
is only checked: a mismatch sets ``KEY_LAST`` and the count decides.

The unit takes exactly G * k * N * l key beats in a pass. Outside a pass, and
after the last key beat of a pass, ``s_key_tready`` is high and every beat
offered is accepted and discarded. The fabric broadcasts one key stream to
every unit, so a unit without a pass must not stop it. You must therefore
start the key stream of a pass only after every unit taking part shows
``STATUS.STARTED``. A beat that arrives earlier can be discarded, and the
pass then waits for a beat that never comes.

Within a pass the key FIFO holds up to 128 beats and can fill during
extraction. Before the pass's last key beat, ``s_key_tready`` is low only in
these cycles:

* while the FIFO is full, until a beat is popped;
* the first cycle of the pass, the one after the core takes the START;
* a later cycle in which the FIFO's clock gate is still closed. The gate is
  open in a cycle only if ``s_key_tvalid`` was high two cycles before, or
  the FIFO, with its input register, took, held or read a beat in the
  cycle before.

So with ``s_key_tvalid`` high in the cycle before the pass begins, the
pass's first beat is taken in its second cycle, and once the FIFO has run
empty, a beat offered after ``s_key_tvalid`` has been low for two cycles
waits two cycles. From the cycle after the pass's last key beat,
``s_key_tready`` is high, whether the FIFO is full or not.

LWE stream
~~~~~~~~~~

Each finished group leaves as ``SLOTS`` beats, slot 0 first, with
``m_lwe_tid`` set to the slot and ``m_lwe_tuser`` to the group. Lane L of
group g carries output 8g + L. ``m_lwe_tlast`` is high on the last beat of
the pass (group G - 1, slot ``SLOTS`` - 1). The beats of group g always leave
before those of group g + 1.

Results
~~~~~~~

All arithmetic is modulo 2^32. For each slot the mask word i = p * N + c is
coefficient 0 of polynomial p when c = 0, and otherwise the two's-complement
negation of coefficient N - c of polynomial p. The body b is coefficient 0 of
polynomial k.

Each mask word a is rounded to its top beta * l bits,
r = (a + 2^(31 - beta * l)) >> (32 - beta * l), where r is taken modulo
2^(beta * l) and the shift is skipped when beta * l = 32 (ties round up). The
digits are then formed from the least significant level upwards. For level j
from l down to 1, with a carry c starting at 0, t = (r mod B) + c and
r = r >> beta. If t >= B/2, the digit is d(i, j) = t - B and c = 1, otherwise
d(i, j) = t and c = 0. The carry out of level 1 is dropped. Every digit lies
in [-B/2, B/2).

Output m of a slot is

   out[m] = init[m] - sum over i and j of d(i, j) * key(g, i, j)[m mod 8]

where init[m] is b for m = n and 0 otherwise. The outputs of padding lanes
are therefore 0.

Timing of a pass
~~~~~~~~~~~~~~~~

The unit takes one key beat per cycle while it has key beats and digits.
Digits are ready about six cycles after the last accumulator beat of the
pass is accepted, and never run short after that. The drain needs ``SLOTS`` cycles
of LWE out for each group and overlaps the next group. At N = 512, k = 1,
n = 255, l = 2 and ``SLOTS`` = 4 the bench measures two figures:

* ``pass_cycles``, from the first accumulator beat accepted to the last output
  beat accepted, inclusive, at most 34,767 cycles;
* ``switch_cycles``, from the first key beat accepted to the last output beat
  accepted, inclusive, with the key stream held back until the last
  accumulator beat is accepted and then sent without gaps, and LWE out
  always ready, at most 32,800 cycles.

While LWE out is ready, the ``SLOTS`` beats of a group leave on consecutive
cycles, the last of them 7 + ``SLOTS`` cycles after the edge at which the
array takes the group's last key beat. This holds for every group of every
pass and configuration.

Registers
---------

Every register is 32 bits wide at a word address. Bits that are not listed
read 0 and ignore writes. A write takes effect at the end of the setup phase
of the transfer, and a read returns the value at that moment.

=======  ========  ======  ============================================
Offset   Name      Access  Description
=======  ========  ======  ============================================
0x000    CTRL      W       Start of a pass
0x004    STATUS    R       Pass and reset state
0x008    POLY      RW      Polynomial size and GLWE dimension
0x00C    OUT_DIM   RW      Output dimension
0x010    DECOMP    RW      Base log and levels
0x014    ERROR     RW1C    Error flags
0x018    INFO      R       Build parameters
=======  ========  ======  ============================================

CTRL
~~~~

=====  =======  =====  =======================================================
Bit    Field    Reset  Description
=====  =======  =====  =======================================================
0      START    0      Write 1 to start a pass. Reads 0.
=====  =======  =====  =======================================================

START is bit 0, so it needs ``apb_pstrb[0]``. A write of 1 to START is
refused with PSLVERR, and has no other effect than the flag it names, in
these cases, of which the first that applies decides:

* the APB copy of the core reset is asserted (``STATUS.CORE_RESET``), no flag;
* a pass is under way (``STATUS.BUSY``), flag ``BUSY_WRITE``;
* the configuration is illegal, flag ``CONFIG``.

Otherwise the write completes without error, ``STATUS.BUSY`` is 1 from the
next read on, and ``STATUS.DONE`` is cleared. The core captures the
configuration when it takes the start, clears ``ACC_LAST`` and ``KEY_LAST``,
and then shows ``STATUS.STARTED``. If the core is still draining an earlier
pass, for example after an APB reset, it takes the start once that pass has
ended. A write of 0 to START does nothing. A read of CTRL returns 0 without
error.

STATUS
~~~~~~

=====  ============  =====  ======================================================
Bit    Field         Reset  Description
=====  ============  =====  ======================================================
0      BUSY          0      A START was accepted and its pass has not ended
1      DONE          0      The last pass ended normally. Cleared by START.
2      STARTED       0      The core has taken the START of the current pass
3      CORE_RESET    live   The APB copy of the core reset is asserted
4      CORE_BUSY     live   The core is running a pass, as seen on ``pclk``
5      ERROR         live   Some bit of ERROR is set
=====  ============  =====  ======================================================

BUSY rises when START is accepted, so a read right after the START write
returns 1. It falls, and DONE rises, only after the core has acknowledged the
start and its own busy has fallen again. STARTED rises with the acknowledge
and falls with BUSY. If the core reset is asserted while BUSY is 1, BUSY and
STARTED fall and DONE stays 0. STATUS ignores writes, and a write to it ends
with PSLVERR.

POLY
~~~~

======  =========  =====  ===================================
Bits    Field      Reset  Description
======  =========  =====  ===================================
0       SIZE       0      0: N = 512, 1: N = 1024
9:8     GLWE_DIM   1      k. Legal: 1, or 2 when N = 512.
======  =========  =====  ===================================

OUT_DIM
~~~~~~~

======  =====  =====  =============================
Bits    Field  Reset  Description
======  =====  =====  =============================
9:0     N_OUT  255    n. Legal: 1 to 1023.
======  =====  =====  =============================

DECOMP
~~~~~~

======  ========  =====  =================================
Bits    Field     Reset  Description
======  ========  =====  =================================
2:0     BASE_LOG  4      beta. Legal: 1 to 4.
11:8    LEVELS    2      l. Legal: 1 to 8.
======  ========  =====  =================================

A write to POLY, OUT_DIM or DECOMP while ``STATUS.BUSY`` is 1 ends with
PSLVERR, sets ``BUSY_WRITE`` and changes nothing. Otherwise the written
value is stored as it is, each byte only where its strobe is set, and its
legality is checked at START.

ERROR
~~~~~

=====  ============  =====  ==============================================================
Bit    Field         Reset  Description
=====  ============  =====  ==============================================================
0      CONFIG        0      A START found an illegal configuration. Write 1 to clear.
1      BUSY_WRITE    0      START or a configuration write while BUSY. Write 1 to clear.
2      ADDRESS       0      An access to an unmapped address. Write 1 to clear.
3      ACC_LAST      live   ``s_acc_tlast`` disagreed with the packet length in this pass
4      KEY_LAST      live   ``s_key_tlast`` disagreed with the group length in this pass
=====  ============  =====  ==============================================================

A write clears the bits of byte 0 that are 1 in ``apb_pwdata`` when
``apb_pstrb[0]`` is set. ACC_LAST and KEY_LAST are set by the core, cleared
by the core when it takes the next START or enters reset, and ignore
writes. They are copied to ``pclk`` through
synchronizers, so they appear a few cycles after the beat that caused them,
and an APB reset does not clear them.
A write to ERROR never ends with PSLVERR.

INFO
~~~~

=====  =======  ==========================
Bits   Field    Description
=====  =======  ==========================
3:0    SLOTS    The ``SLOTS`` parameter
=====  =======  ==========================

A write to INFO ends with PSLVERR.

APB transfers
~~~~~~~~~~~~~

Every transfer takes the minimum of two cycles (setup and access), and
``apb_pready`` is high in the access phase. An access to an offset that is
not in the table above ends with PSLVERR, reads 0, writes nothing, and sets
``ADDRESS``. ``apb_pprot`` is ignored. The unit answers the setup phase
(``apb_psel`` high with no response pending) and does not read
``apb_penable``, so a transfer whose access phase spans an APB reset is
answered after the reset with one wait state. From the access phase of each
transfer, read or write, until the next transfer, ``apb_prdata`` holds the
value that the addressed register had in the setup phase (0 for an unmapped
address). It is 0 after an APB reset.

Where two requests meet
~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  =======================================================
Case                                                   Outcome
=====================================================  =======================================================
START in the same transfer as a core error             The error is cleared by the core when it takes the
                                                       start. An error of the new pass sets it again.
START while ``STATUS.CORE_RESET`` is 1                 PSLVERR, no pass (see CTRL)
START whose access phase meets an APB reset            Decoded again after the reset, as a START written
                                                       then; one pass.
Core reset asserted while a START is in flight         BUSY and STARTED fall. The start is lost, DONE stays 0.
APB reset asserted while the core runs a pass          The pass runs to its end. STATUS shows CORE_BUSY.
Key beat outside a pass, or after the pass's last      Accepted and discarded
key beat
Accumulator beat outside a pass, or after the pass's   Not accepted (``s_acc_tready`` low)
last packet
Key FIFO full before the pass's last key beat          ``s_key_tready`` low until a beat is popped
Last beat of a group while the drain buffer is full    The array waits. No result is lost.
=====================================================  =======================================================

Resets
------

Each reset pin is synchronized into both clock domains by two flip-flops, in
assertion as well as release. A domain is in reset while its own copy of a
reset pin is asserted, which starts two to three of its clock edges after the
pin falls and ends two to three edges after the pin rises. Both clocks must
run while a reset pin is low.

Minimum length
~~~~~~~~~~~~~~

Hold each reset pin low for at least 8 cycles of ``pclk`` and 8 cycles of
``core_clk``, whichever is longer (40 ns at the nominal clocks). This covers
the synchronizers of both domains, the opening of every clock gate, one edge
of the gated clocks, and the clearing of the start handshake on both sides.

Core reset alone
~~~~~~~~~~~~~~~~

While the core domain is in reset, ``s_acc_tready``, ``s_key_tready`` and
``m_lwe_tvalid`` are low, every clock gate of the core is open, and every
control register (valids, counters, pointers, state) returns to its reset
value. A pass under way is lost, and the key FIFO and the drain are emptied.
The contents of the mask banks, the key FIFO memory and the datapath
registers are undefined afterwards and are never read before being written
again.

On the APB side ``STATUS.CORE_RESET`` is 1 while the APB copy of the core
reset is asserted. BUSY and STARTED are cleared, and START is refused.
DONE, the configuration and ERROR bits 0 to 2 keep their values.

After the core leaves reset, ``s_key_tready`` is high (no pass), the other
two stream handshakes are low, and the next START runs normally.

APB reset alone
~~~~~~~~~~~~~~~

While the APB domain is in reset, ``apb_pready`` and ``apb_pslverr`` are low,
so no transfer completes, and every register returns to its reset value.
ACC_LAST and KEY_LAST keep showing the core's flags. The core's copy of
the APB reset clears the core side of the start handshake. A pass that the
core has already taken runs to its end, and a START that the core has not
yet taken is lost. A START whose access phase meets the reset is decoded
again after it (see Where two requests meet).

Both resets
~~~~~~~~~~~

Both domains return to their reset state. The ports that can take a
transfer right after a reset take one in the first cycle after their
domain's reset ends: APB, and the key stream, which discards beats until a
pass starts. The accumulator stream waits for START, and LWE out has nothing
to send.

