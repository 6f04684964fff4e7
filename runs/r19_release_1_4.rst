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

6. Run R9
=========

R9 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 550eb52,
with its build folder empty. The sign-off command's lock check compared
the clone with the locked limits in each of the four whole runs. It started
at 07:24 and rebuilt every level of both grades from synthesis to GDS and
views in about 3 min. The whole runs then took the lock one after another:

============== ============= ========= ========= ============================
Whole run      Configuration Start     End       Verdict
============== ============= ========= ========= ============================
R9             pna_slice     07:27     07:42     PASS, 30 passed
R9             pna_slice_135 07:42     07:57     PASS, 30 passed
R9             pna_core      07:57     08:22     PASS, 31 passed
R9             pna_core_135  08:22     08:49     PASS, 31 passed
============== ============= ========= ========= ============================

All five surviving mutants were proved unseen, both probes passed, ECO 1's
testbench passed on its RTL and failed on release 1.1's in exactly its own
checks, and ECO 2's failed on ECO 1's RTL in exactly its own. Every own
check passed on the slice and the top of each grade: floorplan, the
four-state reset run, EM and the IR budget at both corners, TopMetal2
spacing, the clock trunk (9 nets), the clock tree, flat timing, the scan
shift through all 17 chains, spares and ties, the abstracts and the views'
SDC. The views agreed with the sign-off timing within 2.8 and 9.8 ps at
117.5 MHz and 4.2 and 9.8 ps at 135 MHz, and the decoupling report met the
bound at both levels of both grades.

The cell classes report failed at both grades, on one cell of each top:

.. code-block:: text

    pna_core: 1 cells unclassified
      pclk_port3012 (sg13g2_buf_16, 0 classes)
    cell_classes: FAIL, pna_core has unclassified cells

The report classes cells by the names that the flow and the router give
them, and knew neither the new buffer beside the ``pclk`` port nor the
buffers of inputs under case analysis. Both now count with the clock tree
and the port buffers, and the report then passed on both grades' layouts
(a5da324). The make ended with status 2 at 09:13, after 108 min, on that
report alone. ``runs/r9_excerpt.txt`` holds the log's verdict lines and
``runs/em_ir_grades_r9.txt`` the EM and IR of both grades.

The layouts of the slices equal release 1.3's byte for byte (their
committed views were equal to the ones built), and those of both tops
equal the ones of the working build (the MD5 sums of the final DEF files),
on which the kit's extra DRC rules ran. On the 117.5 MHz top (X4) they
left no marker in 1,891 s. On the 135 MHz top (X5) the kernel killed one
part of the deck at 16.7 GB while R9's whole runs ran beside it, and the
run ended without a verdict after 7,345 s:

.. code-block:: text

    ERROR drc          2 of 3 items passed, 7345 s
            error run: klayout exited with -9: no output

The extra rules are therefore undecided on the 135 MHz top, as they were
in release 1.3.

The figures of both grades are in the specification, sections 14.4, 14.5
and 15.3, and the slack of every kind at every corner is listed below, from
``make report-slack``.

.. code-block:: text

    Slack in func, ns             slice 117.5    slice 135    top 117.5      top 135
    setup, slow                        +1.059       +0.301       +0.725       +0.656
    hold, fast                         +0.082       +0.064       +0.035       +0.062
    output setup, slow                 +2.848       +1.483       +0.911       +0.587
    output hold, fast                  +0.150       +0.146       +0.374       +0.292
    recovery, slow                     +1.554       +0.464       +4.976       +3.140
    removal, fast                      +0.113       +0.159       +0.468       +0.298

7. Run R10
==========

R10 repeats R9's ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone
of a5da324, the commit that mends the cell classes report, with its build
folder empty. It started at 09:05 and ended with status 0 at 11:01, after
116 min, so release 1.4 passed in one piece:

============== ============= ========= ========= ============================
Whole run      Configuration Start     End       Verdict
============== ============= ========= ========= ============================
R10            pna_slice     09:08     09:23     PASS, 30 passed
R10            pna_slice_135 09:23     09:37     PASS, 30 passed
R10            pna_core      09:37     10:04     PASS, 31 passed
R10            pna_core_135  10:04     10:34     PASS, 31 passed
============== ============= ========= ========= ============================

Its final DEF files equal R9's byte for byte, every figure of its whole
runs equals R9's but the bench's simulation time, its record equals R9's
and is now ``runs/signoff.csv``, and the cell classes report passed on
both grades:

.. code-block:: text

    cell_classes: PASS, 44721 placed cells in 2 levels, every one in exactly one class
    cell_classes: PASS, 44249 placed cells in 2 levels, every one in exactly one class

Every other own check, report, proof, probe and ECO testbench run passed as
in R9. ``runs/r10_excerpt.txt`` holds the log's verdict lines. The release
runs (``make signoff-release``) were not run.

