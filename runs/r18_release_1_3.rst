====================================================
Run 18: release 1.3, both speed grades in one piece
====================================================

1. Change
=========

Release 1.3 holds two parts: release 1.2 at 117.5 MHz, whose
configurations, scripts and views are unchanged, and the 135 MHz speed
grade of run record 17. ``make signoff`` now builds and judges all five
sign-off configurations (``pna_slice``, ``pna_core``, ``pna_core_eco1``,
``pna_slice_135`` and ``pna_core_135``) from a clean build, in three lanes
side by side:

* the 117.5 MHz part: its three whole runs, then its own checks, views'
  checks and comparison, fast-corner power runs and reports;
* the 135 MHz grade: its slice's whole run, its fast-corner power runs,
  its top's whole run, then its own checks, views and reports;
* the mutant proofs, the probes and ECO 1's testbench runs.

Every whole run takes one lock (``build/signoff/whole_run.lock``), so that
only one runs at a time, while the lanes' other runs and checks go on beside
it. The grade's fast-corner power runs stand between its two whole runs,
since the top's reads the slice's whole run. After the lanes,
``make report-grades`` sets the EM and IR figures of both grades side by
side and estimates the clock at which the worst of each would reach its
limit, and ``make report-slack`` gives the worst slack of each kind at every
corner of both grades.

2. Run R8
=========

R8 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 712d712,
with its build folder empty. The sign-off command's lock check compared the
clone with the locked limits in each of the five whole runs.

It started at 18:51 and rebuilt every level of both parts from synthesis
to GDS and views, the 117.5 MHz and 135 MHz builds side by side, in about
6 min. The whole runs then took the lock one after another, beside the
lanes' other runs:

============== ============= ========= ========= ============================
Whole run      Configuration Start     End       Verdict
============== ============= ========= ========= ============================
R8             pna_slice     18:57     19:17     PASS, 30 passed
R8             pna_slice_135 19:17     19:35     PASS, 30 passed
R8             pna_core      19:35     20:12     PASS, 30 passed
R8             pna_core_135  20:22     20:57     PASS, 31 passed
R8             pna_core_eco1 20:57     21:35     PASS, 32 passed
============== ============= ========= ========= ============================

The release run P10 of ``pna_slice`` took the lock from 20:12 to 20:22
(section 5). Beside the whole runs, the grade's fast-corner power runs
took 19:35 to 19:57, and the proofs' lane ended at 19:47: all five
surviving mutants proved unseen (the late-write engine in 7,952 steps and
2,183 s), both probes passed, and ECO 1's testbench passed on the patched
RTL and failed on release 1.1's RTL in exactly the checks of ECO 1.
The 135 MHz lane's own checks, views' checks and reports ended at 21:28,
and the 117.5 MHz lane's, with its fast-corner power runs, at 22:24. The
make ended with status 0 at 22:24, after 213 min (R6 and R7 had taken 169
and 132 min one after the other).

Every own check passed on the slice and the released top of each grade:
floorplan, the four-state reset run, EM at both corners, the IR budget at
both corners, TopMetal2 spacing, the clock trunk (9 nets), the clock tree,
flat timing with four slices, the scan shift through all 17 chains, spares
and ties, the abstracts and the views' SDC, and the views' comparison with
the sign-off timing (4.2 ps in the 135 MHz slice and 19.2 ps in its top,
against 20 ps). The committed views of both grades equal the ones just
built (``[[rebuilt]]`` in each whole run).

The layouts of all five configurations equal those of runs R6 and R7 byte
for byte (the MD5 sums of the five final DEF files), and every figure of
the five whole runs equals R6's and R7's but the bench's simulation time.
``runs/r8_excerpt.txt`` holds the log's verdict lines.

3. Figures of the two grades
============================

The figures of both parts from R8 are listed below. Each column is a
level of one grade: the slice and the released top (ECO 1's) at 117.5 MHz,
and the grade's slice and top at 135 MHz.

============================== ============ ============ ============ ============
Figure                         slice 117.5  slice 135    top 117.5    top 135
============================== ============ ============ ============ ============
``clk`` period, func           8.51 ns      7.407 ns     8.51 ns      7.407 ns
Synthesized cells              14,822       15,042       17,612       17,777
Placed cells                   18,724       18,753       25,855       25,759
Cell area, um2                 374,788      374,699      449,857      451,539
Utilization                    55.1%        55.1%        n/a          n/a
Power, typical, mW             16.73        18.97        111.22       126.79
Insertion delay, slow, ns      1.197        1.169        1.989        2.090
Insertion delay, typical, ns   0.771        0.756        1.286        1.348
Insertion delay, fast, ns      0.530        0.521        0.887        0.923
Register skew, slow, ns        0.139        0.131        0.332        0.260
Static drop at 1.25x, VDD      0.090%       0.084%       0.770%       0.951%
EM, worst use, fast            38.3%        34.9%        41.5%        55.4%
Decoupling droop, typical      7.0%         6.9%         4.1%, 5.4%   4.1%, 5.4%
Decoupling droop, fast         6.9%         6.8%         4.1%, 5.4%   4.1%, 5.3%
============================== ============ ============ ============ ============

Insertion delay is the sign-off's mean clock arrival at the registers from
the ``clk`` pin: at the top, at its port registers. The slice's
utilization is the floorplan check's (cells and macros, spares included);
the top has no bound of its own. Drop is each level's own worst, EM the
worst use of the derated limit (60% of the LEF's DC limit) at the fast
corner, both at 1.25 times the peak current. The top's droop is its own
decap's and the block's, against 10% of VDD for one cycle's charge.

The worst slack of each kind at every corner in func (``make
report-slack``, written from R8's whole runs by commit a3aa6e5) is:

.. code-block:: text

    ============================ ============ ============ ============ ============
    Slack in func, ns             slice 117.5    slice 135    top 117.5      top 135
    ============================ ============ ============ ============ ============
    setup, slow                        +1.059       +0.301       +0.909       +0.682
    setup, typ                         +3.438       +2.353       +3.276       +2.079
    setup, fast                        +3.723       +2.623       +3.883       +2.719
    hold, slow                         +0.326       +0.298       +0.256       +0.189
    hold, typ                          +0.178       +0.147       +0.151       +0.123
    hold, fast                         +0.082       +0.064       +0.025       +0.013
    output setup, slow                 +2.848       +1.483       +1.124       +0.847
    output setup, typ                  +3.426       +2.178       +2.106       +1.433
    output setup, fast                 +3.752       +2.568       +2.663       +1.772
    output hold, slow                  +0.434       +0.438       +1.148       +0.950
    output hold, typ                   +0.258       +0.252       +0.665       +0.563
    output hold, fast                  +0.150       +0.146       +0.400       +0.339
    recovery, slow                     +1.554       +0.464       +4.860       +2.537
    recovery, typ                      +2.574       +1.457       +6.134       +4.303
    recovery, fast                     +3.157       +2.027       +6.850       +5.319
    removal, slow                      +0.440       +0.504       +1.262       +1.054
    removal, typ                       +0.223       +0.272       +0.731       +0.613
    removal, fast                      +0.113       +0.159       +0.449       +0.378
    ============================ ============ ============ ============ ============

4. Power integrity and its margin
=================================

``make report-grades`` (written from R8's reports by commit a3aa6e5;
``runs/em_ir_grades_r8.txt``) sets the EM and IR figures of both grades side
by side at both corners. Its estimate of the clock at which each grade's
worst figure would reach its limit, with every current taken to grow in
proportion to the clock:

.. code-block:: text

    grade        figure                         where                                         value    limit  estimate MHz
    117.5 MHz    EM, pna_slice                  Metal1, fast_1p32V_m40C                       38.3%     100%           307
    117.5 MHz    EM, pna_core                   Metal1, fast_1p32V_m40C                       41.5%     100%           283
    117.5 MHz    IR, both levels added          VDD, fast_1p32V_m40C                         0.870%    2.00%           270
    135.0 MHz    EM, pna_slice                  Metal1, fast_1p32V_m40C                       34.9%     100%           387
    135.0 MHz    EM, pna_core                   Metal1, fast_1p32V_m40C                       55.4%     100%           244
    135.0 MHz    IR, both levels added          VDD, fast_1p32V_m40C                         1.059%    2.00%           255

The top's worst EM figure at 135 MHz was traced in the sign-off run's
current file of VSS and the layout (specification, section 14.5): the
drop analysis carries 71 uA there through pieces of the VSS rail at
y = 1,504.44 um, where the rail meets the supply pins of two decap cells
beside a buffer, about 4 um east of a via stack under a VSS strap, and
takes them as 0.28 um wide. The rail drawn there is 0.44 um wide, on which
the same current would read 33.6% (35.3% fast).

5. Release runs
===============

The release runs P10 to P14 ran on R8's clone and build with the release
bars, each once its configuration's whole run had ended, by the command
that ``make signoff-release`` gives (``signoff run signoff/NAME.toml --out
build/signoff/NAME_release --release``) under the same lock as the whole
runs, so that they ran between R8's whole runs and after them. They read
the record that R8 wrote, which equals the one that 712d712 holds, so
they judged 712d712 exactly.

===== ============= ========= ========= ========================================
Run   Configuration Start     End       Verdict
===== ============= ========= ========= ========================================
P10   pna_slice     20:12     20:22     SIGNOFF PASS, 31 passed
P11   pna_core      21:35     22:12     SIGNOFF PASS, 31 passed
P12   pna_core_eco1 22:12     22:50     SIGNOFF PASS, 33 passed
P13   pna_slice_135 22:50     23:00     SIGNOFF PASS, 31 passed
P14   pna_core_135  23:00     23:42     SIGNOFF PASS, 32 passed
===== ============= ========= ========= ========================================

.. code-block:: text

    SIGNOFF PASS pna_slice: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pna_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pna_core_eco1: 33 passed; not applicable: faults
    SIGNOFF PASS pna_slice_135: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pna_core_135: 32 passed; not applicable: frozen, faults

6. Open
=======

* The release runs ran beside R8's lanes, each once its configuration's
  whole run had ended, rather than after the whole ``make signoff``. They
  read the record that R8 wrote, which equals the committed one.
* The order in which the waiting lanes take the lock is not fixed, so the
  times above can differ from run to run; the results do not.
* After R8, make names the proofs' lane last among the lanes (b9e370d),
  since in R8 the proofs' parts took the free job slots first and the
  135 MHz lane started late. It still took the lock as the first whole run
  ended, so R8 lost no time by it. ``make signoff`` was not run in one
  piece again since.
* ``make report-grades`` and ``make report-slack`` came after 712d712 and
  ran on R8's build from a clone of a3aa6e5, not within R8.
* The kit's extra DRC rules were not run on the 135 MHz top's GDS.
* The open items of release 1.3 are listed in the README, section 1.3.
