diff --git a/doc/integration.rst b/doc/integration.rst
index f649713..a420e5a 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -376,6 +376,24 @@ row would reach the farthest key pin in about 425 ps, which leaves under
 100 ps of the 520 ps for clock skew between the fabric and the copies, and
 is not recommended.
 
+Key stall count
+~~~~~~~~~~~~~~~
+
+From release 1.1 each copy has a ``KEY_STALLS`` register, which tells you
+how well the fabric kept up with it. It gives the core cycles of the last
+ended pass in which the copy's array had digits ready but its key FIFO had
+run empty. A count of 0 means that the FIFO absorbed every gap in the key
+stream. The pass time targets assume an unbroken key stream, and while LWE
+out is not held off, each counted cycle makes the pass one cycle longer.
+The copies share one stream, so a copy also counts the cycles in which
+another copy held the stream back with a full FIFO.
+
+The value you read changes only between passes. It is taken when a pass
+ends, at the same time as ``STATUS.DONE`` rises, and then holds until the
+next pass ends, so you can read it at any time during the next pass. It
+reads 0 after either reset. On release 1.0 the register does not exist,
+and a read of its offset ends with PSLVERR and sets ``ERROR.ADDRESS``.
+
 Resets
 ------
 
diff --git a/doc/interface.rst b/doc/interface.rst
index a6dd7fa..3d1e462 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -42,7 +42,7 @@ Port            Dir  Description
 ``core_clk``    in   Core clock, 943 ps
 ``core_rst_n``  in   Core reset, asynchronous, active low
 ``pclk``        in   APB clock, 5 ns, asynchronous to ``core_clk``. Its period
-                     is more than two core periods.
+                     is more than two and at most 150 core periods.
 ``presetn``     in   APB reset, asynchronous, active low
 ==============  ===  ==========================================================
 
@@ -241,9 +241,11 @@ Timing of a pass
 ~~~~~~~~~~~~~~~~
 
 The unit takes one key beat per cycle while it has key beats and digits.
-Digits are ready about six cycles after the last accumulator beat of the
-pass is accepted, and never run short after that. The drain needs ``SLOTS`` cycles
-of LWE out for each group and overlaps the next group. At N = 512, k = 1,
+Digits are ready from the sixth core edge after the edge that accepts the
+last accumulator beat of the pass, and never run short after that. A key
+beat accepted at one edge can be taken by the array at the next. The drain
+needs ``SLOTS`` cycles of LWE out for each group and overlaps the next
+group. At N = 512, k = 1,
 n = 255, l = 2 and ``SLOTS`` = 4 the bench measures two figures:
 
 * ``pass_cycles``, from the first accumulator beat accepted to the last output
@@ -255,8 +257,8 @@ n = 255, l = 2 and ``SLOTS`` = 4 the bench measures two figures:
 
 While LWE out is ready, the ``SLOTS`` beats of a group leave on consecutive
 cycles, the last of them 7 + ``SLOTS`` cycles after the edge at which the
-array takes the group's last key beat. This holds for every group of every
-pass and configuration.
+array takes the group's last key beat (p(k) under KEY_STALLS). This holds
+for every group of every pass and configuration.
 
 Registers
 ---------
@@ -265,17 +267,18 @@ Every register is 32 bits wide at a word address. Bits that are not listed
 read 0 and ignore writes. A write takes effect at the end of the setup phase
 of the transfer, and a read returns the value at that moment.
 
-=======  ========  ======  ============================================
-Offset   Name      Access  Description
-=======  ========  ======  ============================================
-0x000    CTRL      W       Start of a pass
-0x004    STATUS    R       Pass and reset state
-0x008    POLY      RW      Polynomial size and GLWE dimension
-0x00C    OUT_DIM   RW      Output dimension
-0x010    DECOMP    RW      Base log and levels
-0x014    ERROR     RW1C    Error flags
-0x018    INFO      R       Build parameters
-=======  ========  ======  ============================================
+======  ==========  ======  ============================================
+Offset  Name        Access  Description
+======  ==========  ======  ============================================
+0x000   CTRL        W       Start of a pass
+0x004   STATUS      R       Pass and reset state
+0x008   POLY        RW      Polynomial size and GLWE dimension
+0x00C   OUT_DIM     RW      Output dimension
+0x010   DECOMP      RW      Base log and levels
+0x014   ERROR       RW1C    Error flags
+0x018   INFO        R       Build parameters
+0x01C   KEY_STALLS  R       Key stall cycles of the last ended pass
+======  ==========  ======  ============================================
 
 CTRL
 ~~~~
@@ -389,6 +392,51 @@ Bits   Field    Description
 
 A write to INFO ends with PSLVERR.
 
+KEY_STALLS
+~~~~~~~~~~
+
+======  =======  =====  ================================================================
+Bits    Field    Reset  Description
+======  =======  =====  ================================================================
+20:0    COUNT    0      Core cycles of the last ended pass in which the array waited for
+                        a key beat
+======  =======  =====  ================================================================
+
+The core counts a cycle of the switching phase when all of these hold:
+
+* the pass has key beats left to take,
+* digits are ready for the next beat,
+* the next beat is not the last of its group waiting for a full drain
+  buffer,
+* the key FIFO holds no beat.
+
+When LWE out never holds the array, for example when ``m_lwe_tready`` is
+always high, the count follows from the port. Let D be the edge from which
+digits are ready (see Timing of a pass), a(k) the edge that accepts key beat
+k of the pass, and M the number of key beats of the pass. The array takes
+beat k at edge p(k) = max(p(k - 1) + 1, a(k) + 1), with p(0) = D, and COUNT
+is p(M) - D - M, the cycles from D to p(M) in which no beat is taken. Each
+counted cycle then makes the pass one cycle longer than it would be with an
+unbroken key stream.
+
+COUNT is 21 bits wide. The longest legal pass has 2^20 key beats (G = 128,
+k * N = 1024, l = 8), and the field holds that many stall cycles again. The
+count saturates at 2^21 - 1 and stays there until the pass ends. Bits 31:21
+read 0.
+
+The count is copied into KEY_STALLS when the pass ends, at the end of the
+first ``pclk`` cycle in which ``STATUS.CORE_BUSY`` is 0. This is the edge
+at which DONE rises after a normal pass, so a read that follows one that
+returned DONE = 1 gets the count of that pass. KEY_STALLS therefore changes
+only between passes, and while a pass runs it holds the count of the pass
+before. The core starts counting again from 0 when the next pass begins
+switching.
+
+KEY_STALLS is 0 after an APB reset and while the APB copy of the core reset
+is asserted (``STATUS.CORE_RESET``), so a core reset discards the count. A
+write to KEY_STALLS ends with PSLVERR and changes nothing. It does not set
+ADDRESS.
+
 APB transfers
 ~~~~~~~~~~~~~
 
@@ -416,6 +464,22 @@ START whose access phase meets an APB reset            Decoded again after the r
                                                        then; one pass.
 Core reset asserted while a START is in flight         BUSY and STARTED fall. The start is lost, DONE stays 0.
 APB reset asserted while the core runs a pass          The pass runs to its end. STATUS shows CORE_BUSY.
+                                                       KEY_STALLS reads 0 until the pass ends, and then
+                                                       its count. If CORE_BUSY falls while the APB domain
+                                                       is in reset, KEY_STALLS reads 0 until the next
+                                                       pass ends.
+START accepted after an APB reset while                The core takes the start as soon as the earlier
+``STATUS.CORE_BUSY`` is 1                              pass ends, and CORE_BUSY can miss the end. Until
+                                                       the new pass ends, KEY_STALLS reads either the
+                                                       earlier pass's count or 0.
+Read of KEY_STALLS while a pass runs                   The count of the pass before (0 if none ended
+                                                       since a reset)
+Read of KEY_STALLS whose setup phase is the cycle      The earlier count. Every later read returns the
+in which the count is copied                           new one.
+Core reset asserted at any time                        KEY_STALLS is cleared at the end of the first
+                                                       ``pclk`` cycle in which ``STATUS.CORE_RESET`` is 1.
+                                                       The count of a pass cut short is lost.
+Write to KEY_STALLS                                    PSLVERR, nothing changes, ADDRESS stays as it is
 Key beat outside a pass, or after the pass's last      Accepted and discarded
 key beat
 Accumulator beat outside a pass, or after the pass's   Not accepted (``s_acc_tready`` low)
@@ -453,8 +517,9 @@ registers are undefined afterwards and are never read before being written
 again.
 
 On the APB side ``STATUS.CORE_RESET`` is 1 while the APB copy of the core
-reset is asserted. BUSY and STARTED are cleared, and START is refused.
-DONE, the configuration and ERROR bits 0 to 2 keep their values.
+reset is asserted. BUSY and STARTED are cleared, START is refused, and
+KEY_STALLS is cleared. DONE, the configuration and ERROR bits 0 to 2 keep
+their values.
 
 After the core leaves reset, ``s_key_tready`` is high (no pass), the other
 two stream handshakes are low, and the next START runs normally.
diff --git a/doc/specification.rst b/doc/specification.rst
index 61a1ebe..7b7e646 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -53,13 +53,15 @@ Module                      Contents
 ``ks_key_fifo``             Input slice, pointers, discard of beats outside a
                             pass, TLAST check, four ``ks_key_ram``
 ``ks_key_ram``              Wrapper of one ``fakeregfile_128x64``
-``ks_sequencer``            Group, index and level counters, pop control, tags
+``ks_sequencer``            Group, index and level counters, pop control, tags,
+                            key stall counter
 ``ks_decomposer``           Row buffer, word select, rounding, balanced digits,
                             digit FIFO, one per slot
 ``ks_mac_array``            Eight ``ks_mac_lane`` columns, tag copies, drain buffer
 ``ks_mac_lane``             Key, product and accumulator registers of one lane
 ``ks_drain``                Slot select and output slice
-``ks_apb_regs``             Configuration, control, status and error registers
+``ks_apb_regs``             Configuration, control, status and error registers,
+                            copy of the key stall count
 ``ks_cdc``                  Start request and acknowledge, status crossings
 ``ks_sync``                 Two-flop synchronizer
 ``ks_reset_sync``           Reset synchronizer
@@ -151,6 +153,43 @@ K2, P, A) and the drain of the last group (drain buffer, output slice and
 mission point and at least 512 in any configuration, so it only holds the
 array when LWE out is stopped for about a whole group.
 
+Key stall count
+~~~~~~~~~~~~~~~
+
+The sequencer counts the cycles in which the array waits for the key
+stream, and ``KEY_STALLS`` shows the count of the last ended pass. A cycle
+is a stall when the pop condition holds in every term but the FIFO's:
+
+.. code-block:: systemverilog
+
+   assign key_stall = pops_left_q
+                   && !key_ready
+                   && digits_ready_q != 4'd0
+                   && !(pop_group_end && drain_full);
+
+``key_ready`` is low exactly when the FIFO and its input register hold no
+beat. The counter ``key_stalls`` (21 bits) is in ``ks_sequencer`` on the
+switching region's gated clock, steps on every stall and stops at all ones.
+A stall needs ``pops_left_q``, which is only set while the region's clock
+runs, so the counter never moves outside the switching phase.
+
+The counter is cleared on the first edge of the gated clock in each pass.
+That gate stays closed from START until extraction ends, so a clear taken
+straight from ``pass_start`` would get no clock edge. Instead
+``stall_clear_q``, on the free-running clock, is set by ``pass_start`` and
+dropped by the first edge that samples ``switching`` high, which is the
+gated clock's first edge of the pass. The clear wins over a stall on that
+edge, and no stall is lost, because no digit is ready until several cycles
+after switching begins. A core reset clears both registers, with the gate
+held open.
+
+``ks_apb_regs`` copies the count into ``key_stalls_copy`` on ``pclk``. It
+registers ``CORE_BUSY`` once more as ``core_busy_q`` and takes the copy
+when ``core_busy_q`` is 1 and ``CORE_BUSY`` is 0. The copy is cleared by
+the APB reset and while ``apb_core_reset_n`` is asserted, and the read mux
+returns it in bits 20:0 of word 7. The crossing is described under
+Clock-domain crossings.
+
 Memories
 --------
 
@@ -186,8 +225,9 @@ apb_clk     pclk      5 ns         10 ns
 ==========  ========  ===========  ============
 
 The two clocks are asynchronous in functional mode. Every path between them
-is a synchronizer or a configuration register that is stable when it is
-captured, and each is bounded by a maximum delay of one core clock period.
+is a synchronizer, or a register that is stable when it is captured (the
+configuration and the key stall count), and each is bounded by a maximum
+delay of one core clock period.
 
 Clock gating
 ~~~~~~~~~~~~
@@ -246,8 +286,8 @@ Clock-domain crossings
 
 The APB registers (``ks_apb_regs``) run on ``pclk`` and everything else on
 ``core_clk``. The two clocks are asynchronous. Only the signals in the table
-below cross between them, and all of them pass through ``ks_cdc``, apart from
-the reset pins, which have one ``ks_reset_sync`` for each domain. Every
+below cross between them. Every synchronizer is in ``ks_cdc``, apart from
+those of the reset pins, which have one ``ks_reset_sync`` for each domain. Every
 synchronizer is two flip-flops without reset (``ks_sync``), its first
 flip-flop drives only the second, and it is driven directly by a flip-flop of
 the sending domain.
@@ -265,6 +305,8 @@ Signal                      From         To           Scheme
 ``acc_last_error``          ``core``     ``pclk``     Two-flop synchronizer, read as ``ACC_LAST``
 ``key_last_error``          ``core``     ``pclk``     Two-flop synchronizer, read as ``KEY_LAST``
 ``cfg_*`` (20 bits)         ``pclk``     ``core``     Qualified data, captured with ``pass_start``
+``key_stalls`` (21 bits)    ``core``     ``pclk``     Qualified data, captured when ``CORE_BUSY``
+                                                      falls
 ==========================  ===========  ===========  ===============================================
 
 Both reset synchronizers pass assertion as well as release through their two
@@ -323,7 +365,49 @@ within three core cycles of the pin (2.8 ns). The capture therefore sees the
 old values with 7 ns to spare. This margin requires three core cycles to be
 shorter than two ``pclk`` cycles, and a START whose access phase meets an
 APB reset (see Resets) requires a ``pclk`` period of more than two core
-periods.
+periods. The stall count capture below also needs the ``pclk`` period to
+be at most 150 core periods.
+
+Stall count capture
+~~~~~~~~~~~~~~~~~~~
+
+The core counter drives ``key_stalls_copy`` directly without synchronizers.
+It is a qualified crossing, and the capture enable is the fall of the
+synchronized ``pass_busy``. The counter is still whenever the copy is
+taken:
+
+* The counter last moves before the last pop of a pass. ``pass_busy``
+  falls later, with the last output beat, and the capture follows three to
+  four ``pclk`` edges after that.
+* It next moves on the first switching edge of the following pass. That
+  pass needs a START, which is refused while BUSY is set, and BUSY falls on
+  the capture edge. The start handshake and the whole extraction phase, at
+  least 768 accumulator beats, come before switching.
+* A core reset clears ``pass_busy`` and, with the gate held open, clears
+  the counter at the same core edge or the next. The capture that follows
+  the fall of ``CORE_BUSY`` comes at least two ``pclk`` periods later and
+  finds 0, and the APB copy of the reset clears the copy in any case.
+
+One order escapes the second point. After an APB reset BUSY is 0, so a
+START can be accepted while the core still runs a pass. The core then takes
+it at the first edge after ``pass_busy`` falls, and ``pass_busy`` rises
+again one edge later, so it is low for only two core cycles. The ``pclk``
+synchronizer can miss this pulse. If it catches it, the capture happens
+early in the new pass's extraction, where the counter still holds the old
+count. If it misses it, no capture happens and the copy keeps the 0 of the
+APB reset until the new pass ends. The Yumberry-KS interface document lists
+both outcomes under Where two requests meet.
+
+The early capture bounds the ``pclk`` period from above. The copy is taken
+at the fourth ``pclk`` edge after ``pass_busy`` falls at the latest: up to
+three for the synchronizer, with the aperture, and one for
+``core_busy_q``. The new pass's counter first moves on its first switching
+edge, after the whole extraction phase, at least 768 core cycles after the
+start (three slots at N = 512, k = 1). Four ``pclk`` periods must therefore
+be shorter than 768 core periods, a period under 192 core periods. The
+specification asks for at most 150 core periods (141 ns with a 943 ps core
+clock), which leaves 168 core cycles to spare. With a slower ``pclk`` the
+copy can come from the new pass's own switching, a count of neither pass.
 
 Resets
 ~~~~~~
