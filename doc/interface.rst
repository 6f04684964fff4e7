==========================
Genesee-PNA interface
==========================

This document describes release 1.4 of ``pna_core``, at 117.5 MHz and in
the 135 MHz speed grade: release 1.1 with ECO 1 in the top's register file
and ECO 2 in the beats to slice 3. ECO 1's changes are marked where they
apply (sections 3 and 4), and ECO 2's is described in specification
section 15.

1. Top-level ports
==================

The ports of ``pna_core`` are listed below by edge. Every input is sampled
and every output driven by a register of the named clock, except the clocks,
the resets and the test controls.

========================= ====== ===== ====== =========================================================
Port                      Dir    Bits  Clock  Function
========================= ====== ===== ====== =========================================================
``clk``                   in     1            core clock, west edge
``rst_n``                 in     1            core reset, active low, west edge
``smp_valid``             in     1     clk    sample valid, at most one in four cycles
``smp_data``              in     64    clk    channel B {I, Q} in 63:32, channel A {I, Q} in 31:0
``pclk``                  in     1            APB clock, east edge
``presetn``               in     1            APB reset, active low
``apb_psel``              in     1     pclk   APB select
``apb_penable``           in     1     pclk   APB enable
``apb_pwrite``            in     1     pclk   APB write
``apb_paddr``             in     16    pclk   byte address, bits 1:0 ignored
``apb_pwdata``            in     32    pclk   write data
``apb_prdata``            out    32    pclk   read data, zero except in the cycle that ends a read
``apb_pready``            out    1     pclk   transfer ends
``apb_pslverr``           out    1     pclk   transfer error, valid with ``apb_pready``
``irq``                   out    1     clk    interrupt, active high level
``status``                out    9     clk    status flags, as register STATUS bits 8:0
``test_mode``             in     1            test mode, changes only in reset
``scan_en``               in     1            scan enable
``scan_in``               in     17           scan chain inputs; 15:0 on ``clk``, 16 on ``pclk``
``scan_out``              out    17           scan chain outputs
========================= ====== ===== ====== =========================================================

2. Slice ports
==============

The ports of ``pna_slice`` are all on its east edge. Each is registered in
the slice and driven from a register in the top, on ``clk``.

========================= ====== ===== =========================================================
Port                      Dir    Bits  Function
========================= ====== ===== =========================================================
``clk``                   in     1     core clock
``rst_n``                 in     1     synchronized core reset, active low
``bin_frame``             in     1     one-cycle strobe ahead of a frame's beats
``bin_valid``             in     1     tone beat
``bin_tone``              in     3     local tone 0 to 6
``bin_data``              in     64    channel B in 63:32, channel A in 31:0
``nxt_valid``             in     1     next-group tone beat (local tone 7)
``nxt_data``              in     64    as ``bin_data``
``ctl_run``               in     1     fills may start
``ctl_clear``             in     1     one-cycle clear
``acc_req``               in     1     one-cycle readout request
``acc_addr``              in     9     accumulator word address
``acc_valid``             out    1     one-cycle readout reply
``acc_data``              out    64    imaginary part in 63:32, real part in 31:0
``evt_frame``             out    1     one-cycle pulse, offset frame done
``evt_overflow``          out    1     sticky accumulator overflow
``scan_en``               in     1     scan enable
``test_mode``             in     1     test mode
``scan_in``               in     4     scan chain inputs
``scan_out``              out    4     scan chain outputs
========================= ====== ===== =========================================================

A slice accepts at most one readout request until it has replied. Beats of
one frame come after that frame's strobe and before the next strobe, at most
one ``bin_valid`` and one ``nxt_valid`` in a cycle. Strobes come at least 128
cycles apart, and each frame carries one beat of each of local tones 0 to 6.

3. Registers
============

Registers are 32 bits wide at word addresses. Bits not listed read zero and
ignore writes. An access to an address not listed ends with ``apb_pslverr``
high, returns zero and has no effect.

============ ============= ====== ==============================================================
Address      Name          Access Function
============ ============= ====== ==============================================================
0x0000       ID            RO     0x504E4102 (ECO 1), bits 7:0 the metal revision
0x0004       CTRL          RW     bit 0 RUN; bit 1 CLEAR and bit 2 SWAP are write-one pulses and read 0
0x0008       STATUS        RO     bits 8:0 as the ``status`` port
0x000C       IRQ_STATUS    W1C    bits 3:0 slice offset frame done, bits 7:4 slice overflow raised
0x0010       IRQ_ENABLE    RW     bits 7:0, masks for IRQ_STATUS
0x0014       FRAME_COUNT   RO     offset frames done by slice 0 since the core reset or a clear
0x1000-10FC  COEF          WO     64 words of the inactive coefficient set; reads return 0
0x8000-BFFC  ACC           RO     accumulator words, address 0x8000 + 0x1000 slice + 8 word + 4 half,
                                  half 0 the real part, half 1 the imaginary part
============ ============= ====== ==============================================================

ID reads 0x504E4102. Bits 31:8 (0x504E41, "PNA" in ASCII) name the core,
and bits 7:0 hold the metal revision, which every metal-only change raises.
ECO 1 (release 1.2) raised the metal revision from 1 to 2, so that software
can tell the parts apart. Releases 1.0 and 1.1 read 0x504E4101.

A core reset clears every STATUS bit. The bits are listed below.

===== ================ ===============================================================
Bit   Name             Meaning
===== ================ ===============================================================
0     COEF_READY       a set has been made active since the core reset
1     SWAP_PENDING     a swap was requested and has not yet taken effect
2     ACTIVE_SET       the set used by the filter
3     FRAMES_VALID     the last channelizer frame was valid
7:4   OVERFLOW         each slice's ``evt_overflow``
8     FRAME_TOGGLE     toggles at every valid channelizer frame sent to the slices, in
                       the cycle in which the frame's strobe reaches the slices
===== ================ ===============================================================

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set, and
changes in the same cycle as IRQ_STATUS. An IRQ_STATUS bit is set in the
cycle after its event (an ``evt_frame`` pulse or a rise of ``evt_overflow``
at a slice port). It is cleared by writing 1 or by a CLEAR. An event in the
same cycle as the clearing write or the CLEAR leaves its bit set.

Each slice sets its offset frame bit once for every fill, the last fill
before the stream stops included, at the delay after FRAME_TOGGLE that the
specification gives (section 6.5).

RUN drives ``ctl_run``. The register file acts on a write of CTRL in one
cycle. For a CLEAR it zeroes FRAME_COUNT and every bit of IRQ_STATUS at the
end of that cycle and sends ``ctl_clear`` to every slice in the next.
IRQ_ENABLE is kept. The clearing of IRQ_STATUS is ECO 1 (release 1.2), added
so that software sees no interrupt from results that the clear discarded. In
release 1.1 a CLEAR left IRQ_STATUS as it was.

A slice can still send an event in the cycle in which ``ctl_clear`` is high
and in the two cycles after it, for work that it finished before the clear
(specification 5.7). Such an event sets its bit, and an ``evt_frame`` of
slice 0 is counted in FRAME_COUNT.

4. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given
below.

======================================= =============================================================
Case                                    Outcome
======================================= =============================================================
Readout and accumulate of one word      the readout returns the value after that add
Readout during write-instead-of-add     the previous sum or the new value
Real half, then imaginary half          one consistent word, if no accumulator read is between
Coefficient write while swap pending    rejected with ``apb_pslverr``, no effect
Coefficient write and filter read       no interaction, since writes reach only the inactive set
SWAP and a filter frame start           the swap takes effect at the next frame start
SWAP while a swap is pending            ignored while a filter frame is in progress or due. Otherwise
                                        the set changes at once, and the pending swap changes it back
                                        at the next frame start.
CLEAR during post-processing            the results in progress are discarded (specification 5.7)
CLEAR and a slice event in one cycle    from ECO 1, the event's bit is set in the next cycle and the
                                        others are cleared, and ``irq`` follows in that cycle. The
                                        event is not counted in FRAME_COUNT.
CLEAR and IRQ_STATUS write              never in one cycle, since each needs a transfer of its own.
                                        From ECO 1, back-to-back ones act in transfer order, and a
                                        write after a CLEAR can clear only bits set since then.
Transfer during core reset              ends at once with ``apb_pslverr``, no effect, zero data
Transfer at ``presetn`` assertion       completes entirely at the core end or has no effect
Read outstanding at ``presetn``         its reply is discarded, no new request until it arrives
Two beats to one slice in a cycle       only ``bin_valid`` with ``nxt_valid``; both are taken
======================================= =============================================================

5. APB timing
=============

A transfer is back to back when its setup phase comes in the cycle after the
previous transfer ended, and it then waits for the previous acknowledge to
return to zero. After exactly one idle ``pclk`` cycle that acknowledge may
still be on its way back, and alone means two or more idle cycles. The wait
states of a transfer that reaches the core are listed below for both speed
grades.

============================================== ========== ============ ============
Transfer                                       Alone      1 idle cycle Back to back
============================================== ========== ============ ============
Accumulator read that fetches its word         7 or 8     7 to 9       8 to 10
The same, with the slice's reply at 16 cycles  at most 12 at most 13   at most 14
Any other transfer                             4          4 or 5       5 or 6
============================================== ========== ============ ============

A transfer whose setup phase comes in the first two ``pclk`` cycles after
``presetn`` rises waits up to two cycles more.

A fetch waits for the slice's reply, which comes 6 to 8 cycles after the
request at the slice's ports, and at most 16 (specification 5.8). A
transfer while the core reset is seen in the ``pclk`` domain ends in its
first access cycle, with no wait state.

Writes to read-only registers and to the accumulator window are ignored
without an error. Reads of the coefficient window return zero without an
error. After an APB reset abandons an accumulator read, the next one can
wait up to 16 more ``clk`` cycles for the old reply (specification 6.4).
