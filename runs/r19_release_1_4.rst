=====================================================
Run 19: release 1.4, slice 3's last fill and ECO 2
=====================================================

1. Fault
========

A measurement that ends at a fill boundary lost slice 3's last fill. With
IRQ_ENABLE at 0x0F, 64 coefficients, a swap and RUN, and exactly 2,144
samples (frames 0 to 66, one fill of frames 3 to 66 in every slice), the
stream then stopped. About 8,000 cycles after frame 66 IRQ_STATUS read
0x07, and it still read 0x07 as long as the stream stayed stopped. Slice 3
raised no ``evt_frame``, and its accumulator words kept their old contents.
The same held at 135 MHz.

The slice closes a frame at its eighth beat or at the next strobe
(``send_close`` in ``pna_slice_fill.v``). The top tied slice 3's next-tone
inputs to zero, so its frames carried seven beats and each closed only at
the next valid frame's strobe. The fill's 64th frame stayed open, the fill
never completed and its store was never transformed. In a running stream
the same cause put every offset frame of slice 3 one channelizer frame
behind the other slices'.

2. Fix
======

ECO 2 gives slice 3 a next-tone beat. A register in the distribution
(``last_valid_q`` in ``pna_dist.v``) is set in the cycle after the
transform's beat of tone 28, the first dropped bin, and drives slice 3's
``nxt_valid``. ``nxt_data`` stays zero. The beat's phase is constant, so
its unwrapped phase is zero and slice 3's store words for local tone 7 are
zero, as without the beat; no result of any slice and nothing in the model
changes. The fix lies in the top, so the slice was not touched.

The frozen RTL and testbench stay as they are. ``eco/eco2_rtl.patch`` and
``eco/eco2_tb.patch`` apply after ECO 1's patches to a copy in
``build/eco2/src``. The test ``eco2_fill_end`` stops the stream after the
last sample of fill 1, requires all four frame bits within 8,192 cycles of
that frame's FRAME_TOGGLE change and compares slice 3's 448 words, and
every seventh word of the other slices, with the model.

On ECO 1's RTL (``make eco2-bench-base``) the test failed through its two
checks alone, and every other run passed:

.. code-block:: text

    test=eco2_fill_end    FAIL   eco2_fill_end_irq eco2_fill_end_words
    eco2 bench on ECO 1's RTL: only the checks of eco2 fail

There IRQ_STATUS read 0x00000007 8,201 cycles after the toggle, and all 448
words of slice 3 read zero. On ECO 2's RTL every run passed at 8.51 and
7.407 ns, and the frame bits came 8,011, 8,015, 8,009 and 8,009 cycles
after the toggle for slices 0 to 3.

3. Build
========

The top of both grades is synthesized from the patched copy and laid out
anew by the flow of release 1.3. Release 1.1's top, ECO 1's metal-only
stage and its sign-off configuration leave the build and CI, and run at
commit 5cb12fe. The 117.5 MHz top now reads the slice's hand-off views in
its flow, since no earlier release is rebuilt. Both grades' slices rebuilt
byte for byte, and their committed views were equal to the ones built.

The 135 MHz top's first layout stopped in global-route repair:

.. code-block:: text

    [ERROR RSZ-9702] 1 port(s) under set_case_analysis keep nets over the
    limits of load, fanout or length, such as test_mode with 10 pins.

The grade's layout constraints hold ``test_mode`` at 0, and
``buffer_ports`` passes over inputs under case analysis, so the port drove
the reset bypass and four slice pins with their antenna diodes directly.
Release 1.3's layout had passed the same stage, and why its net stayed
within the limits there was not traced, since that build is gone. The
repair stage now inserts a
buffer on each input whose net still has more than one load after
``buffer_ports``. The 117.5 MHz top, where ``test_mode`` is free and
buffered by ``buffer_ports``, got none. The router's timing of the new
layouts:

================ ============= ============= ============= =============
Top              Slow setup    Fast setup    Slow hold     Fast hold
================ ============= ============= ============= =============
117.5 MHz        +1.234 ns     +2.557 ns     +0.221 ns     +0.054 ns
135 MHz          +0.704 ns     +1.682 ns     +0.276 ns     +0.095 ns
================ ============= ============= ============= =============

4. First whole runs
===================

In the working build the slice's whole run passed (H1) and the new
117.5 MHz top's (H2) passed every check but its record, whose figures were
release 1.1's (setup +1.179 ns against +0.908 ns recorded). Two of the own
checks failed on that layout:

.. code-block:: text

    clk_branch_0   u_slice0   3   1   0  FAIL
        narrowest 0.200 um on Metal2 at (987.26, 1543.82)
    APB replies    setup  34  0  -24.1  slow  apb_prdata[30]  FAIL
    scan chain 16  setup   2  0  -22.9  slow  scan_out[16]    FAIL

The router had entered slice 0's branch buffer at a low access point on its
output pin and left a taper of 1.68 um, over the 1.5 um of pin access that
the trunk check allows. The view of the top gives the ``pclk`` port's net
as one load on the pin, and that net ran 0.6 mm from the port to the tree's
root buffer, which the tree builder placed among the APB registers. The
final stage now draws every narrow shape of a trunk net but a short stub
into a pin at the trunk's width, as special wiring of the net, and the tree
stage puts a buffer beside the ``pclk`` port, at the core's east edge. On
the next layout the trunk check passed, with five shapes drawn on the root
net (two via patches on Metal4, three short pieces on Metal5), and the
views' comparison read 9.8 ps at worst against 20 ps, the APB groups 5.2
and 3.6 ps. The timing checks of that layout (H3) gave +0.725 ns setup and
+0.035 ns fast hold, against +1.179 and +0.047 ns on H2's layout. The worst
setup path moved to the filter's multipliers, since the layout changed
throughout.

5. Checks of the flow
=====================

The decoupling report had reported a miss of the 10% droop bound as open
and exited 0, without its cross-check against ``signoff/pending``, and its
self-test required the small bad layouts to pass. It fails again on a miss
without a pending row (``decap_LEVEL``, with the grade's suffix) and on a
row without a miss. The self-test requires the small layouts, which miss
the bound, to fail without rows and to pass with them, and the same
layouts at a ten-thousandth of the power, which meet it, to fail with a
row. The current layouts meet the bound, so ``signoff/pending`` stays
empty.

The router's message DRT-9890 (no metal density and no DC current limits
enforced) passed with the reason that GDS fill and the electromigration
check covered both. No stage draws metal fill, and the electromigration
check reads the supply nets alone. The reason now says so: density is left
to the chip's fill and density check, and the DC current limits of signal
and clock nets are not checked.
