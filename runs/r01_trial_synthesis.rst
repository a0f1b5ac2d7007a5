R1: trial synthesis and the slot count
======================================

The first synthesis of the full RTL was run at 3, 4 and 5 slots with
``flow/1_synth.tcl`` (SS libraries, LVT first, flip-flops restricted to
``DFFHQN`` so that the scan swap finds a twin). The plan asks for about
48,000 standard cells as placed, so the synthesized count is raised by what
the later stages add before the slot count is chosen.

=====  =================  ===========  ================  ================
Slots  Synthesized cells  Flip-flops   Buffers and       Expected placed
                                       inverters
=====  =================  ===========  ================  ================
3      29,396             5,062        4,581             about 36,000
4      37,543             6,151        5,504             about 44,500
5      46,073             7,240        6,590             about 53,000
=====  =================  ===========  ================  ================

The expected placed count adds about 7,000 cells for placement buffering,
the clock tree and hold repair (about five hold buffers on each of the 870
SRAM inputs, and hold buffers on the scan paths). Four slots is nearest to
48,000, so ``SLOTS`` stays at 4. The placed count after the clock tree and
hold repair is compared with 48,000 again in the first full run.

The per-unit flip-flop split at 4 slots (Yosys coarse statistics) was:
MAC lanes 2,544, drain buffer and array tags 1,055, decomposers 979, key
FIFO 569, extraction 402, drain 281, ingress 147, sequencer 118, APB
registers, crossings and reset synchronizers 61.
