==================================================
Run 17: the 135 MHz speed grade of both levels
==================================================

1. Change
=========

The 135 MHz grade runs ``clk`` at 7.407 ns in func mode with every other
limit of the 117.5 MHz part (specification, section 14). ``make GRADE=135``
builds it in ``build/pna_slice_135`` and ``build/pna_core_135`` with the
func constraints ``constraints/pna_*_func_135.sdc``, and the configurations
``pna_slice_135`` and ``pna_core_135`` judge it. The slice is synthesized
from the frozen RTL and the top from ECO 1's patched copy, so the grade has
release 1.2's function. The shared parts of each level's sign-off
configuration moved into ``signoff/pna_slice.common.toml`` and
``signoff/pna_core.common.toml``, and the func scan port budgets and the
slice's macro entry now stand with each configuration.

2. Runs
=======

The runs of the grade, in order, are listed below. Slack is in ns at the
slow corner for setup and the fast corner for hold, by the sign-off unless
marked.

===== ============= =============================================== ======== ======== =========
Run   Level         What                                            Setup    Hold     Commit
===== ============= =============================================== ======== ======== =========
G1    pna_slice_135 slack, clocks, electrical, corners only, PASS   +0.063   +0.035   7ec6402-
G2    pna_slice_135 whole run, FAIL on record only                  +0.063   +0.035   c4ffd90
G3    pna_core_135  layout, stopped at global route                 -0.013 r n/a      2d78b76
G4    pna_slice_135 whole run, PASS                                 +0.301   +0.064   3f32caa
G5    pna_core_135  whole run, PASS                                 +0.682   +0.013   3f32caa
C1    pna_slice     design, size, timing, views, on R6's layout     +1.059   +0.082   4b8a7d3
C2    pna_core      the same, release 1.1's top                     +0.908   +0.025   4b8a7d3
C3    pna_core_eco1 the same with the frozen check                  +0.909   +0.025   4b8a7d3
R7    both          make signoff-135 on a fresh clone, PASS         see 5    see 5    3a18b0c
P8    pna_slice_135 release run on R7's build, PASS                 +0.301   +0.064   9af7eca
P9    pna_core_135  release run on R7's build, PASS                 +0.682   +0.013   9af7eca
===== ============= =============================================== ======== ======== =========

The figure marked r is the router's own estimate at global route.

3. Slice
========

A slice derived from its netlist at 7.407 ns came out at 881.76 x
1,413.72 um of core, since synthesis gave 1,499 um2 more cells, and its die
of 1,266,872 um2 exceeded the specification's 1,262,200 um2. The grade
therefore keeps the 117.5 MHz slice's core of 880.80 x 1,409.94 um. Its
clock pin is a group of its own and keeps its place, layer and width
(Metal3, 889.68 to 890.40 by 14.60 to 14.80 um in both abstracts). The
other pins are placed anew in their groups, so 191 of them differ from
release 1.2's slice (``scripts/compare_lef_pins.py``).

On that core the first layout met 7.407 ns by 0.063 ns (G1 and G2). Every
one of the worst paths read the 512x64 accumulator store into the flops
``u_accum.read_data``:

.. code-block:: text

    u_acc.u_mem/A_CLK                  1.29 ns  (tree, 7 levels)
    u_acc.u_mem/A_DOUT[24]   6.78      8.06 ns
    u_accum.read_data[24]$_DFF_P_/D    8.06 ns
    clock edge + capture tree          8.56 ns, less 0.25 uncertainty, 0.32 setup
    slack                              +0.01 ns (router's timing, final stage)

The SRAM's own clock-to-output takes 6.8 ns of the 7.407 ns period, and the
tree balanced its clock pin to the capture flops, as the flow does at
117.5 MHz. The same layout gave the SRAM inputs 5.49 ns (``u_acc``) and
2.79 ns (``u_frame0``) of setup slack, and the read outputs 0.028 and
0.135 ns. The clock tree stage now moves each SRAM clock pin of the 135 MHz
slice up its own branch to the level that reaches it about 0.3 ns earlier
(``sram_clock_lead``). The leads came out as listed below.

================ ============= =============== ===========
SRAM             Clock pin, ns Capture flops   Lead, ns
================ ============= =============== ===========
``u_frame0``     4.661         5.011           0.350
``u_frame1``     4.662         5.017           0.355
``u_acc``        4.719         4.950           0.230
================ ============= =============== ===========

The router's final setup went from +0.075 to +0.304 ns, and the sign-off's
from +0.063 to +0.301 ns (G4). Fast hold rose from +0.035 to +0.064 ns.

4. Top
======

The first top of the grade, on the first slice, reached its final stage
with +0.683 ns by the router's timing. On G4's slice its netlist changed,
and the global route stage stopped on its setup check at -0.013 ns (G3):

.. code-block:: text

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
    slack -0.013 (the hold repair that followed the setup repair left it)

The layout's constraints leave ``scan_en`` and ``test_mode`` free, so that
the flow repairs the paths of both modes. ``test_mode`` only selects the
bypass of the two reset synchronizers and holds its value in either mode,
so the path from its 1.48 ns input budget through the reset tree to the
slices exists in neither. The 135 MHz layout's constraints hold it at 0,
and the top reached its final stage with +0.733 ns setup and +0.026 ns fast
hold by the router's timing. G5 passed with +0.682 ns and +0.013 ns. The
worst setup paths end at the ``status`` outputs, and the worst hold paths at
the write data of ``u_xform.u_mem``, as in release 1.2.

The top's pins and outline equal release 1.2's abstract
(``scripts/compare_lef_pins.py``: 202 pins and the outline unchanged).

5. Run R7
=========

R7 is ``make signoff-135 SIGNOFF_FLAGS=--record`` on a fresh clone of
3a18b0c, with its build folder empty. The sign-off command's lock check
compared the clone with the locked limits in both whole runs (3 of 3 items
passed). It rebuilt both levels
from synthesis to GDS and views, ran both whole sign-off runs with their
records, the own checks of the grade, the views' checks and comparison,
the fast-corner power runs and the EM, IR and decoupling reports, the cell
classes and the hold corners. The make ended with status 0 after 132 min,
beside a CI run on a clone of the same commit. The layouts and sign-off
figures equal G4's and G5's, and the committed views equal the ones just
built (``[[rebuilt]]``, 4 of 4 at each level). ``runs/r7_excerpt.txt``
holds the log's verdict lines:

.. code-block:: text

    SIGNOFF PASS pna_slice_135: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS pna_core_135: 31 passed; not applicable: frozen, faults, record

The figures of the grade against release 1.2 (R6) are listed below. Slack
is in ns and power at the typical corner.

============================== ============ ============ ============ ============
Figure                         slice, R6    slice, R7    top, R6      top, R7
============================== ============ ============ ============ ============
Setup, slow                    +1.059       +0.301       +0.909       +0.682
Hold, fast                     +0.082       +0.064       +0.025       +0.013
Setup, flat, slow              n/a          n/a          +0.908       +0.301
Power, mW                      16.73        18.97        111.22       126.79
Static drop at 1.25x, VDD      0.090%       0.084%       0.770%       0.951%
EM, worst Metal1, typical      34.9%        31.5%        38.1%        52.9%
Synthesized cells              14,822       15,042       17,612       17,777
Cell area, um2                 374,788      374,699      449,857      451,539
============================== ============ ============ ============ ============

Every own check passed. The drops of both levels added at 1.25 times come
to 1.035% of VDD and 0.653% of VSS at the typical corner, and 1.059% and
0.662% at the fast corner, against 2%. The worst electromigration figures
at 1.25 times are 31.5% (34.9% fast) in the slice's Metal1, 52.9% (55.4%)
in the top's Metal1, 17.8% (20.1%) in TopMetal1 and 10.7% (12.1%) in
TopVia2, each of the derated limit (60% of the LEF's DC limit), which
a figure may reach at 100%. The top's worst Metal1 figure lies on a 0.04 um piece
of a 0.28 um VSS rail at (1,484, 1,505) um in the spine, where release 1.2
read 38.1%. It was not traced further. One cycle's charge droops the
supply by 6.9% in the slice, 4.1% in the top's own decap and 5.4% over the
block at the typical corner, against 10%. The views agree with the sign-off
timing within 4.2 ps in the slice and 19.2 ps in the top, against 20 ps.
``runs/em_ir_pna_core_135_excerpt.txt`` and
``runs/em_ir_pna_slice_135_excerpt.txt`` hold the EM and IR reports of both
corners.

The hold-corner report times ideal clocks. It reads -0.013 ns (slow) and
-0.040 ns (fast) at hold buffers before the slice's SRAM inputs, whose
clocks lead by 0.3 ns in the layout, where the sign-off with the built tree
reads +0.064 ns as the slice's worst hold. The report was left as it is,
so that its figures of release 1.2 stand.

The release runs P8 and P9 followed on R7's clone and build, with R7's
record in ``runs/signoff.csv`` as commit 9af7eca holds it, and passed with
the release bars:

.. code-block:: text

    SIGNOFF PASS pna_slice_135: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pna_core_135: 32 passed; not applicable: frozen, faults

6. Open
=======

* The top's fast hold slack is +0.013 ns, on the write data of
  ``u_xform.u_mem``, as in release 1.2 (+0.025 ns).
* Both grades read the ID 0x504E4102.
* The status and interrupt budget counts from the mean clock arrival at
  the port registers, 2.090 ns after the ``clk`` pin (design review, case
  G-2).
* ``make GRADE=135 check-selftest`` fails in the decoupling report's
  self-test, whose small cases run clk at 8.51 ns. CI runs the self-tests
  without a grade.
* The whole ``make signoff`` of both grades was not run in one piece. The
  configurations of release 1.2 were run in part after their split
  (C1 to C3).
