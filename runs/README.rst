==========================
Genesee-PNA runs
==========================

1. Runs table
=============

Each run that decided something is listed below, newest last. Slack is the
func mode at the slow corner in ns, and hold the worse of the slow and fast
corners. Overflow is global-route overflow in tracks against the adjusted
capacity. DRC is the router's count after detailed routing. A figure marked
est. rests on slice views written from a placed database.

===== ========== ============================ ====== ===== ====== ======== ===== ===================== ==========
Run   Level      Stage reached                WNS    TNS   Hold   Overflow DRC   Area                  Commit
===== ========== ============================ ====== ===== ====== ======== ===== ===================== ==========
S0    both       synthesis                    -1.07  -53.6 n/a    n/a      n/a   609,680 um2 slice     3b989bd
S1    pna_slice  detailed placement           +1.04  0.00  n/a    n/a      n/a   53.1% utilized        3b989bd
S2    pna_slice  GDS and views                +0.96  0.00  +0.09  1        0     371,241 um2 cells     6b2b327
S3    pna_slice  GDS and views                +0.97  0.00  +0.09  0        0     371,263 um2 cells     f5170a8
T1    pna_core   detailed placement           +0.65  0.00  n/a    n/a      n/a   5.81 mm2 est.         7e47adf
T2    pna_core   detailed route, failed       n/a    n/a   n/a    3,480    340   n/a                   b3da63c-
T3    pna_core   GDS                          +0.23  0.00  +0.11  6        0     5.84 mm2              b3da63c
T5    pna_core   GDS                          +1.03  0.00  +0.09  13       0     5.84 mm2              a9c8726
T6    pna_core   GDS                          +0.59  0.00  +0.08  8        0     5.83 mm2              a7d6a3b
F1    pna_slice  whole sign-off, FAIL         +1.11  0.00  +0.10  n/a      0     371,263 um2 cells     6b2b327
F2    pna_slice  whole sign-off, PASS         +1.11  0.00  +0.10  n/a      0     371,263 um2 cells     6b60be7
F3    pna_core   whole sign-off, stopped      +0.86  0.00  +0.06  n/a      0     446,304 um2 cells     cf526e0
F4    pna_core   whole sign-off, FAIL         +0.86  0.00  +0.06  n/a      0     446,304 um2 cells     a7d6a3b
F5    pna_slice  whole sign-off, PASS         +1.11  0.00  +0.10  n/a      0     371,263 um2 cells     a7d6a3b
F6    pna_core   whole sign-off, PASS         +0.86  0.00  +0.06  n/a      0     446,304 um2 cells     a7d6a3b
T7    pna_core   GDS, trunk check FAIL        +0.93  0.00  -0.05  n/a      0     n/a                   11ab7cc-
T8    pna_core   GDS, trunk check FAIL        +0.83  0.00  +0.07  n/a      0     n/a                   11ab7cc-
T9    pna_core   GDS, trunk check PASS        +0.63  0.00  +0.09  2        0     n/a                   0aeebc5
X1    pna_core   DRC, kit extra rules, PASS   n/a    n/a   n/a    n/a      0     n/a                   a7d6a3b
R1    pna_slice  whole sign-off, PASS         +1.11  0.00  +0.10  n/a      0     371,263 um2 cells     c86d355
R1    pna_core   whole sign-off, PASS         +0.83  0.00  +0.10  2        0     449,019 um2 cells     c86d355
X2    pna_core   DRC, kit extra rules, PASS   n/a    n/a   n/a    n/a      0     n/a                   bff753b
P1    pna_slice  release run, PASS            +1.11  0.00  +0.10  n/a      0     371,263 um2 cells     f3ba221
P2    pna_core   release run, PASS            +0.83  0.00  +0.10  2        0     449,019 um2 cells     f3ba221
M1    pna_slice  mutants check, PASS          n/a    n/a   n/a    n/a      n/a   n/a                   f3ba221
M2    pna_core   mutants check, PASS          n/a    n/a   n/a    n/a      n/a   n/a                   f3ba221
R2    pna_slice  whole sign-off, PASS         +1.11  0.00  +0.10  n/a      0     371,263 um2 cells     5934572
R2    pna_core   whole sign-off, PASS         +0.83  0.00  +0.10  2        0     449,019 um2 cells     5934572
Q1    pna_slice  late-write probe, PASS       n/a    n/a   n/a    n/a      n/a   n/a                   d2ac780
Q2    pna_core   fill window probe, PASS      n/a    n/a   n/a    n/a      n/a   n/a                   c5be1a9
E1    both       mutant proofs, PASS          n/a    n/a   n/a    n/a      n/a   n/a                   781ca25
E2    both       mutant proofs, no proof      n/a    n/a   n/a    n/a      n/a   n/a                   781ca25
R3    pna_slice  whole sign-off, PASS         +1.11  0.00  +0.10  n/a      0     371,263 um2 cells     fc6d6e9
R3    pna_core   whole sign-off, PASS         +0.83  0.00  +0.10  2        0     449,019 um2 cells     fc6d6e9
E3    pna_slice  induction proof, PASS        n/a    n/a   n/a    n/a      n/a   n/a                   6b2ecb5
E4    pna_core   fill window proofs, PASS     n/a    n/a   n/a    n/a      n/a   n/a                   8039fe7
E5    both       mutant proofs, PASS          n/a    n/a   n/a    n/a      n/a   n/a                   8039fe7
E6    pna_slice  survivor 108 on a condition  n/a    n/a   n/a    n/a      n/a   n/a                   5c8ee4e
R4    pna_slice  whole sign-off, PASS         +1.11  0.00  +0.10  n/a      0     371,263 um2 cells     836f1bf
R4    pna_core   whole sign-off, PASS         +0.83  0.00  +0.10  2        0     449,019 um2 cells     836f1bf
E7    pna_slice  late-write engine, PASS      n/a    n/a   n/a    n/a      n/a   n/a                   ab72913-
E8    pna_slice  late-write bad case, FAIL    n/a    n/a   n/a    n/a      n/a   n/a                   f9e7aa3
E9    both       mutant proofs, PASS          n/a    n/a   n/a    n/a      n/a   n/a                   f9e7aa3
D1    pna_slice  whole sign-off, PASS         +1.15  0.00  +0.11  0        0     374,788 um2 cells     225ec11-
D2    pna_core   whole sign-off, FAIL record  +1.12  0.00  +0.03  0        0     449,857 um2 cells     3114833
R5    pna_slice  whole sign-off, PASS         +1.15  0.00  +0.11  0        0     374,788 um2 cells     8e83024
R5    pna_core   whole sign-off, PASS         +1.12  0.00  +0.03  0        0     449,857 um2 cells     8e83024
P3    pna_slice  release run, PASS            +1.15  0.00  +0.11  0        0     374,788 um2 cells     baf8ae1
P4    pna_core   release run, PASS            +1.12  0.00  +0.03  0        0     449,857 um2 cells     baf8ae1
L1    pna_slice  whole sign-off 0.1.4, PASS   +1.06  0.00  +0.08  0        0     374,788 um2 cells     afbf79b-
L2    pna_core   whole sign-off 0.1.4, PASS   +0.91  0.00  +0.02  0        0     449,857 um2 cells     afbf79b-
K1    pna_core   ECO 1, partial, FAIL rebuilt +0.36  0.00  +0.02  n/a      0     449,857 um2 cells     23ad526-
K2    pna_core   ECO 1, partial, goals only   +0.91  0.00  +0.02  n/a      0     449,857 um2 cells     23ad526-
X3    pna_core   DRC, kit extra rules, PASS   n/a    n/a   n/a    n/a      0     n/a                   23ad526-
R6    pna_slice  whole sign-off, PASS         +1.06  0.00  +0.08  0        0     374,788 um2 cells     ff1ed6c
R6    pna_core   whole sign-off, PASS         +0.91  0.00  +0.02  0        0     449,857 um2 cells     ff1ed6c
R6    eco1       whole sign-off, PASS         +0.91  0.00  +0.02  n/a      0     449,857 um2 cells     ff1ed6c
P5    pna_slice  release run, PASS            +1.06  0.00  +0.08  0        0     374,788 um2 cells     7a9bdaf
P6    pna_core   release run, PASS            +0.91  0.00  +0.02  0        0     449,857 um2 cells     7a9bdaf
P7    eco1       release run, PASS            +0.91  0.00  +0.02  n/a      0     449,857 um2 cells     7a9bdaf
G1    slice 135  slack only, PASS             +0.06  0.00  +0.04  0        0     376,110 um2 cells     7ec6402-
G2    slice 135  whole sign-off, FAIL record  +0.06  0.00  +0.04  0        0     376,110 um2 cells     c4ffd90
G3    top 135    global route, stopped        -0.01  n/a   n/a    0        n/a   n/a                   2d78b76
G4    slice 135  whole sign-off, PASS         +0.30  0.00  +0.06  0        0     374,699 um2 cells     3f32caa
G5    top 135    whole sign-off, PASS         +0.68  0.00  +0.01  0        0     451,539 um2 cells     3f32caa
C1    pna_slice  partial on R6, FAIL goals    +1.06  0.00  +0.08  n/a      n/a   n/a                   4b8a7d3
C2    pna_core   partial on R6, FAIL goals    +0.91  0.00  +0.02  n/a      n/a   n/a                   4b8a7d3
C3    eco1       partial on R6, FAIL goals    +0.91  0.00  +0.02  n/a      n/a   n/a                   4b8a7d3
R7    slice 135  whole sign-off, PASS         +0.30  0.00  +0.06  0        0     374,699 um2 cells     3a18b0c
R7    top 135    whole sign-off, PASS         +0.68  0.00  +0.01  0        0     451,539 um2 cells     3a18b0c
P8    slice 135  release run, PASS            +0.30  0.00  +0.06  0        0     374,699 um2 cells     9af7eca
P9    top 135    release run, PASS            +0.68  0.00  +0.01  0        0     451,539 um2 cells     9af7eca
R8    pna_slice  whole sign-off, PASS         +1.06  0.00  +0.08  0        0     374,788 um2 cells     712d712
R8    pna_core   whole sign-off, PASS         +0.91  0.00  +0.02  0        0     449,857 um2 cells     712d712
R8    eco1       whole sign-off, PASS         +0.91  0.00  +0.02  n/a      0     449,857 um2 cells     712d712
R8    slice 135  whole sign-off, PASS         +0.30  0.00  +0.06  0        0     374,699 um2 cells     712d712
R8    top 135    whole sign-off, PASS         +0.68  0.00  +0.01  0        0     451,539 um2 cells     712d712
P10   pna_slice  release run, PASS            +1.06  0.00  +0.08  0        0     374,788 um2 cells     712d712 
P11   pna_core   release run, PASS            +0.91  0.00  +0.02  0        0     449,857 um2 cells     712d712 
P12   eco1       release run, PASS            +0.91  0.00  +0.02  n/a      0     449,857 um2 cells     712d712 
P13   slice 135  release run, PASS            +0.30  0.00  +0.06  0        0     374,699 um2 cells     712d712 
P14   top 135    release run, PASS            +0.68  0.00  +0.01  0        0     451,539 um2 cells     712d712 
H1    pna_slice  whole sign-off, PASS         +1.06  0.00  +0.08  0        0     374,788 um2 cells     bfbd12e-
H2    pna_core   whole sign-off, FAIL record  +1.18  0.00  +0.05  0        0     451,300 um2 cells     47e227a-
H3    pna_core   partial, timing, PASS        +0.73  0.00  +0.03  0        0     n/a                   8616375-
X4    pna_core   DRC, kit extra rules, PASS   n/a    n/a   n/a    n/a      0     n/a                   550eb52-
X5    top 135    DRC, extra rules, ERROR      n/a    n/a   n/a    n/a      n/a   n/a                   91c4884-
R9    pna_slice  whole sign-off, PASS         +1.06  0.00  +0.08  0        0     374,788 um2 cells     550eb52
R9    pna_core   whole sign-off, PASS         +0.73  0.00  +0.03  0        0     451,495 um2 cells     550eb52
R9    slice 135  whole sign-off, PASS         +0.30  0.00  +0.06  0        0     374,699 um2 cells     550eb52
R9    top 135    whole sign-off, PASS         +0.59  0.00  +0.06  0        0     452,041 um2 cells     550eb52
R10   pna_slice  whole sign-off, PASS         +1.06  0.00  +0.08  0        0     374,788 um2 cells     a5da324
R10   pna_core   whole sign-off, PASS         +0.73  0.00  +0.03  0        0     451,495 um2 cells     a5da324
R10   slice 135  whole sign-off, PASS         +0.30  0.00  +0.06  0        0     374,699 um2 cells     a5da324
R10   top 135    whole sign-off, PASS         +0.59  0.00  +0.06  0        0     452,041 um2 cells     a5da324
===== ========== ============================ ====== ===== ====== ======== ===== ===================== ==========

Rows S0 to T9 give the layout's own timing with the router's extraction. A
commit with a trailing dash means uncommitted changes on top of it, which
the run's record describes.

Rows F1 to F6 give the sign-off command's figures, with its own extraction,
at the slow corner for setup and the fast corner for hold. F6 and F5 are the
signed-off runs of a7d6a3b. R1 is the clean ``make signoff`` of the release
layout, whose figures now stand in ``signoff.csv``, and P1 and P2 are the
release runs (``make signoff-release``). R2, R3 and R4 repeat R1's ``make
signoff`` in one piece on fresh clones. X1 and X2 run only the DRC with the
kit's extra rules. Q1 and Q2 are the probes of two surviving mutants, E1
the proofs of survivors 93 and 14 (``make mutant-proofs``), and E2 the
proofs of survivors 91, 108 and 6, which found no equality. E3 and E4
prove survivors 91 and 6 with the open tools, and E5 runs all the mutant
proofs on a fresh clone. E6 shows survivor 108 equal to the RTL only under
the late-write condition, which E7 proves the slice keeps; E8 is that
proof's bad case, which must fail, and E9 runs all five survivors' proofs
on a fresh clone.

D1 and D2 are the whole runs of release 1.1's layouts in the working
build, R5 the ``make signoff`` of release 1.1 on a fresh clone, and P3 and
P4 its release runs (run record 14).

L1 and L2 are the whole runs of release 1.1's layouts by the cell library
0.1.4 (run record 15), K1 and K2 partial runs of ECO 1's top in the working
build, X3 the kit's extra DRC rules on ECO 1's GDS and R6 the ``make
signoff`` of release 1.2 on a fresh clone, whose third run (eco1) is
``signoff/pna_core_eco1.toml`` on ECO 1's top, and P5 to P7 its release
runs (run record 16). A commit with a trailing hyphen marks a run of the
working tree before that commit landed.

G1 to G5 are the runs of the 135 MHz grade in the working build, R7 its
``make signoff-135`` on a fresh clone, and P8 and P9 its release runs on
R7's build (run record 17). G3 gives the
router's estimate at global route, where the stage stopped. C1 to C3 run
the design, size, timing, views and frozen checks of release 1.2's three
configurations on R6's layouts after the configurations were split into
shared and per-grade files. Their figures equal R6's. Each fails on its
goals only, because the bench and layout checks that measure the goals'
figures were left out.

R8 is the ``make signoff`` of release 1.3 on a fresh clone, which built
and judged all five configurations of both parts in one piece, and P10 to
P14 its release runs on R8's clone and build, each after its
configuration's whole run (run record 18). Their layouts and figures equal
those of R6 and R7, and R8's record equals the committed one.

H1 to H3 are runs of release 1.4 in the working build (run record 19): H1
the slice's whole run, H2 the first layout of the new 117.5 MHz top, which
failed only its record against release 1.1's figures and its own clock
trunk and views' checks, and H3 the timing, clock and electrical checks of
the layout that mended those two. X4 runs the kit's extra DRC rules on the
new 117.5 MHz top's GDS, and X5 on the 135 MHz top's, where the kernel
killed one part of the deck for want of memory, so it ended without a
verdict. R9 is the ``make signoff`` of release 1.4 on a fresh clone, which
failed on the cell classes report alone, and R10 the same on a fresh clone
after that report was mended, which passed in one piece and whose layouts
and figures equal R9's.

S0 is synthesis's own estimate with ideal clocks and wires by fan-out, before
any repair.

2. Records
==========

The records of the decisive runs are:

* ``r01_first_synthesis.rst``: cell counts and the choice of
  ``CORDIC_ITERATIONS``;
* ``r02_offset_frame_event.rst``: offset frame events moved by readouts;
* ``r03_top_first_route.rst``: the top's first detailed route and its grid
  faults;
* ``r04_first_signoff.rst``: the first whole sign-off runs of both levels;
* ``r05_mutants.rst``: the five surviving mutants, their analysis, the
  mutant proofs and the mutants checks M1 and M2;
* ``r06_sizes.rst``: what each quoted cell count counts, and the placed
  cells of both levels by class with the nets that the repair and hold
  buffers serve;
* ``r07_clock_trunk.rst``: the three attempts at the clock trunk's width
  and spacing, and the trunk check's rule for pin access;
* ``r08_em_ir.rst``: electromigration and IR drop of both levels at the
  typical and fast corners;
* ``r09_extra_drc.rst``: the top's DRC with the kit's extra rules;
* ``r10_release.rst``: release 1.0, runs R1, P1, P2, R2, R3 and R4;
* ``r11_mutant_survivors.rst``: the surviving mutants' second round, with
  the netlist comparison that proves survivor 14 and the probes of
  survivors 108 and 6;
* ``r12_mutant_induction.rst``: survivors 91 and 6 proved by induction
  with the open tools, the attempts on the way, and survivor 108 under the
  late-write condition;
* ``r13_late_write.rst``: survivor 108 proved, the late-write condition
  kept by the slice as the top drives it.
* ``r14_release_1_1.rst``: release 1.1, with its spare cells, decap cells,
  local tie cells, pins, rail stacks and views, runs D1, D2, R5, P3 and P4;
* ``r15_library_0_1_4.rst``: release 1.1's layouts signed off on the kit's
  cell library 0.1.4, runs L1 and L2;
* ``r16_eco1.rst``: ECO 1 in metal and release 1.2, runs K1, K2, X3, R6,
  P5, P6 and P7;
* ``r17_grade_135.rst``: the 135 MHz speed grade, runs G1 to G5, C1 to C3,
  R7, P8 and P9.
* ``r18_release_1_3.rst``: release 1.3, both parts in one ``make signoff``,
  runs R8 and P10 to P14, with the figures of both grades side by side.
