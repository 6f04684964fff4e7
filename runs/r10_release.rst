================================================
Run 10: the clean make signoff and release 1.0
================================================

1. Run R1
=========

R1 is ``make signoff`` on a fresh clone of commit c86d355, with its build
folder empty. The sign-off command's lock check compared the clone with the
locked limits in both whole runs::

    git clone <checkout> release && cd release && ln -s <empty folder> build
    make signoff SIGNOFF_FLAGS="--record --release"    # stopped, see below
    make signoff-runs SIGNOFF_FLAGS="--record"

Both levels were rebuilt from synthesis to GDS and all 22 hand-off views in
2 min 45 s (07:46:40 to 07:49:25). The first call asked for ``--record``
and ``--release`` together, which the sign-off command refuses at once
("CI and releases compare figures with the record; write it in a run of
your own"), so both whole runs ended without a verdict and the checks after
them had nothing to read. The runs were started again on the same build
with ``--record`` alone at 08:03:32; the release runs became a target of
their own (``make signoff-release``). The whole runs took 16.5 min (slice)
and 20.5 min (top).

Both levels gave SIGNOFF PASS, with the lock compared:

.. code-block:: text

    SIGNOFF PASS pna_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pna_core: 30 passed; not applicable: frozen, rebuilt, faults, record

Every project check passed:

.. code-block:: text

    check_floorplan: PASS, 31 items
    check_floorplan: PASS, 73 items
    sim_reset_xcheck: PASS: 17630 clk cycles with every control output known
    check_em: PASS, 261726 items within the derated limit
    check_em: PASS, 696487 items within the derated limit
    check_ir_budget: PASS, 6 budgets met
    check_tm2_spacing: PASS, 43 wide parts, none closer than 5 um over 50 um
    check_clock_trunk: PASS, 9 trunk nets at twice minimum width and spacing
    check_clock_tree: PASS
    flat_timing: PASS, no negative slack and every loaded net annotated in 4 runs
    sim_scan_shift: PASS: 17 chains shift and ID reads back after test mode
    check_abstract: PASS, 13 items
    check_abstract: PASS, 17 items
    check_sdc: PASS, 24 items
    check_sdc: PASS, 24 items

2. Figures
==========

The main figures of R1 are listed below against the signed-off runs of
a7d6a3b (F5 and F6). The slice's layout is byte for byte that of F5. Its
power is higher because it is now averaged from the first offset frame on.

=================================== ============ ============ ============ ============
Figure                              F5 slice     R1 slice     F6 top       R1 top
=================================== ============ ============ ============ ============
Setup slack, func slow (ns)         +1.113       +1.113       +0.861       +0.827
Hold slack, fast (ns)               +0.100       +0.100       +0.064       +0.099
Setup slack, shift slow (ns)        +32.60       +32.60       +26.60       +27.14
Power (mW)                          15.29        16.80        101.58       109.76
IR drop at 1.0 x (%)                0.043        0.043        0.489        0.537
Placed cells                        18,621       18,621       26,949       26,817
Cell area (um2)                     371,263      371,263      446,304      449,019
Router and DRC markers              0            0            0            0
Trunk nets at the rule              n/a          n/a          7 of 9       9 of 9
=================================== ============ ============ ============ ============

The flat timing of R1 gives +0.577 ns setup at the slow corner and
+0.075 ns hold at the fast corner. The two levels' drops add to 0.702%
(VDD) and 0.634% (VSS) at 1.25 times the power, against 2%. The worst EM
items at 1.25 times the current are 32.8% of the derated limit on the
slice's Metal1 and 30.1% on the top's, with TopMetal1 at 14.5%, TopVia2 at
8.7% and TopMetal2 at 9.6%.

The same make also ran power and IR drop of both levels at the fast corner
(``make reports-fast``), where the supply current is highest. Both levels
passed there too, and the EM and IR budget checks passed on those files.
The figures at 1.25 times the workload are listed below.

=================================== ============== ================ ==========
Figure                              typ_1p20V_25C  fast_1p32V_m40C  Limit
=================================== ============== ================ ==========
Slice power                         16.80 mW       20.73 mW
Top power, four slices included     109.76 mW      135.74 mW
Top current a rail                  91.47 mA       102.83 mA
Top drop, VDD and VSS               0.672, 0.580%  0.683, 0.585%    1.25%
Both levels added, VDD and VSS      0.702, 0.634%  0.714, 0.641%    2.0%
Worst EM, slice Metal1              32.8%          37.7%            100%
Worst EM, top Metal1                30.1%          32.1%            100%
Worst EM, TopMetal1                 14.5%          16.3%            100%
Worst EM, TopVia2                   8.7%           9.8%             100%
Worst EM, TopMetal2                 9.6%           10.8%            100%
=================================== ============== ================ ==========

EM shares are of the LEF's DC limit derated to 60%. The excerpts
``em_ir_r1_pna_core_excerpt.txt`` and ``em_ir_r1_pna_slice_excerpt.txt``
give every layer, each tap's current and what the analysis leaves out, and
``em_ir_r1_pna_core_VDD_fast_1p32V_m40C.png`` shows the top's VDD drop at
the fast corner. The whole ``make signoff-runs`` took 73 min.

3. Release runs
===============

The release runs P1 and P2 (``make signoff-release``, the sign-off
command's ``--release`` bars, each into its own folder) ran on R1's build
after the record of R1 was committed (f3ba221). Nothing was open, and the
record check compared every main figure with R1's. Both passed:

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pna_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pna_core: 31 passed; not applicable: frozen, rebuilt, faults

Every line of both runs is in ``signoff_release_excerpt.txt``.

4. Run R2
=========

Because R1's whole runs were started a second time, R2 ran ``make
signoff SIGNOFF_FLAGS="--record"`` in one piece on a fresh clone of
5934572, which adds to f3ba221 records, documents, the mutant proof cases
and a corrected note in the EM and IR report, none of which the layout or
the sign-off runs read. The top's
final DEF is byte for byte R1's, the record it wrote equals R1's, both
levels gave SIGNOFF PASS with the lock compared, and every own check and
view check passed again. Its EM and IR reports at both corners equal R1's
figure for figure (only the generator's corrected note on the power window
differs). The make ran from 09:33:39 to 10:56:06 and ended with status 0:

.. code-block:: text

    views: all 22 files present
    SIGNOFF PASS pna_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pna_core: 30 passed; not applicable: frozen, rebuilt, faults, record
    check_clock_trunk: PASS, 9 trunk nets at twice minimum width and spacing
    cell_classes: PASS, 45438 placed cells in 2 levels, every one in exactly one class

5. Run R3
=========

R3 ran ``make signoff`` in one piece on a fresh clone of fc6d6e9, which
adds to 5934572 the mutant proofs of run record 11, the two mutant probes
and the make rules that run them after the whole runs. No input of the
layout changed. Both final DEFs are byte for byte R2's, both levels gave
SIGNOFF PASS with the lock compared and the record within its bounds, and
every own check, view check, mutant proof and probe passed. The make ran
from 13:09:06 to 14:16:34 and ended with status 0:

.. code-block:: text

    views: all 22 files present
    SIGNOFF PASS pna_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pna_core: 31 passed; not applicable: frozen, rebuilt, faults
    check_clock_trunk: PASS, 9 trunk nets at twice minimum width and spacing
    cell_classes: PASS, 45438 placed cells in 2 levels, every one in exactly one class
    mutant core93_out_bin: equivalent
    mutant core14_acc_req: equivalent
    after_reply  PROBE PASS last write at most +7362 cycles after the fill, limit 7933

6. Run R4
=========

R4 ran ``make signoff`` in one piece on a fresh clone of 836f1bf, which
adds to fc6d6e9 the induction proofs of survivors 91 and 6 (run record 12)
to ``make mutant-proofs`` and their self-tests. No input of the layout
changed. Both final DEFs are byte for byte R3's, both levels gave SIGNOFF
PASS with the lock compared, and every own check, view check, mutant proof
and probe passed. The make ran from 17:03:45 to 18:28:23 and ended with
status 0:

.. code-block:: text

    views: all 22 files present
    SIGNOFF PASS pna_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pna_core: 31 passed; not applicable: frozen, rebuilt, faults
    check_clock_trunk: PASS, 9 trunk nets at twice minimum width and spacing
    cell_classes: PASS, 45438 placed cells in 2 levels, every one in exactly one class
    mutant core93_out_bin: equivalent
    mutant core14_acc_req: equivalent
    induction slice91_second_half: proved
    window top: proved
    window slice: proved
    with_reply   PROBE PASS last write at most +7362 cycles after the fill, limit 7933

Survivor 108's conditional proof (``make mutant-condition``) came after
836f1bf and ran on its own (run E6, run record 12).

7. Not checked
==============

Mutants: five survive at the two levels in R1 (two in the slice's run,
three in the top's), as in F5 and F6; see records 5, 11 and 12. Four are
proved unseen; survivor 108 is not. The top's DRC in R1
leaves out the kit's extra rules, which record 9 ran on the same layout.
Density was not checked.
