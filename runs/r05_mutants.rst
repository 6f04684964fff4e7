================================================
Run 5: the surviving mutants
================================================

1. Survivors
============

The mutants checks of the whole sign-off runs at a7d6a3b (F5 and F6) left
five mutants that no bench run caught. Both levels passed the check's bars
with them. The survivors are listed below as the check reported them.

======= ========= ======= ============================= =================================================
Number  Level     Draw    Place                         Change
======= ========= ======= ============================= =================================================
91      pna_slice control ``pna_slice_fill.v:151``      ``u_fill.second_half`` is never reset
108     pna_slice control ``pna_slice_accum.v:322``     bit 12 of the next ``u_accum.event_wait`` inverted
6       pna_core  all     ``pna_slice_fill.v:144``      ``~fill_active`` inverted in
                                                        ``u_slice1.u_fill.start_blocked``
14      pna_core  all     ``pna_slice.v:52``            ``u_slice3.acc_req_q`` is never reset
93      pna_core  control ``pna_chan_xbuf.v:215``       ``beat`` inverted as the condition that loads
                                                        ``u_chan.u_xbuf.out_bin``
======= ========= ======= ============================= =================================================

The slice-level check places its mutated slice in all four instances of the
top's bench. A register that is never reset keeps its asynchronous reset
pin tied off and takes the logic of its other branches in every cycle,
reset or not.

2. Analysis
===========

Each mutant was worked through the RTL against the specification and then
run as a patched copy of the RTL (section 3). None of them can be seen at
the ports under legal traffic, that is the bench's reset, ``scan_en`` and
``test_mode`` at 0, and the traffic that the specification allows. No test
was added, because no test can catch them.

2.1 Survivor 91
---------------

``second_half`` is high for one cycle between the two halves of a beat. With
no reset it keeps that value into a reset, but in the first ``clk`` edge of
the reset ``send_b`` takes it low, and ``send_a`` stays low because
``frame_open`` and ``frame_filled`` are held in reset. Every reset lasts at
least 11 edges (specification, section 2.1), so ``second_half`` is 0 when
the reset ends, as in the RTL. Only ``issue_i`` and ``issue_q`` may load a
word during that edge. They have no reset and are loaded again before any
beat is issued.

2.2 Survivor 108
----------------

The mutation inverts bit 12 of the multiplexer that gives the next count,
in every cycle and not only at the load. After ``fill_done`` the count holds
3,837 instead of 7,933, and then runs down with bit 12 toggling, so it
reaches zero after 3,837 + 4,096 = 7,933 ticks, the same cycle as the RTL.
The difference is that an idle count opens the event for one cycle in every
4,097 instead of staying open. The event then differs only when the last
accumulator write of an offset frame comes more than 7,933 cycles after its
fill completed, which is the late-write case of specification section 5.6.

A probe on a copy of the RTL timed every last write in the eight bench runs
and found it between 7,063 and 7,097 cycles after ``fill_done``. The 7,097
is slice 0 in the readout run, where hammered reads delayed it by 34 cycles.
Each readout takes one read slot, and APB fetches at most one accumulator
word in about 21 ``clk`` cycles, so the 836 cycles of margin cannot be used
up. The event times of the workload run were identical with and without the
mutant.

2.3 Survivor 6
--------------

``start_blocked`` holds a frame strobe from opening between the close of a
fill's last frame and the second cycle after ``fill_done``. The mutant
releases the strobe in that window instead, and blocks only while a new
fill is active and the previous one is not yet done. A strobe can meet the
window only where a frame closes at the next strobe, and that is slice 3
alone, whose frames have no next-tone beat. Slices 0 to 2 close each frame
at the eighth beat, which comes no later than about 66 cycles after the
strobe, and strobes are at least 128 cycles apart. The probe saw the window
with a strobe pending only in ``u_slice3``, for 12 cycles at the end of
every fill. In slice 3 the mutant would start the next fill up to 12 cycles
earlier with the same ``fill_ready``, because the transform engine is idle
by then, so the stored words and every port stay the same.

2.4 Survivor 14
---------------

``acc_req_q`` takes ``acc_req`` in every cycle. The top drives ``acc_req``
from a register that the same synchronized core reset clears, so the first
``clk`` edge inside any reset loads 0, as the reset would. Only
``readout_address``, which has no reset, may load an address in that edge.
It is read only for a readout that the next request starts, and that
request loads it again.

2.5 Survivor 93
---------------

With the condition inverted, ``out_bin`` loads in every cycle without a
beat and holds in a beat cycle. Beats come in odd cycles, and
``scaled_position`` holds its value over each even cycle and the odd cycle
after it, so in the cycle where ``out_valid`` is high ``out_bin`` carries
the same bin as in the RTL. It differs only while ``out_valid`` is low, and
the distribution, its only reader, qualifies every use with ``out_valid``.

3. Mutated copies in the bench
==============================

Each mutation was written as a patch under ``tests/cases/mutants`` and
applied to a copy of ``rtl/``. The bench was built on each copy as the
sign-off command builds it and ran its nine runs twice, from an all-ones
start (as the mutants check runs them) and from zeros. The results are
listed below.

=================== =========== ==========================================
Copy                Runs passed Failing runs
=================== =========== ==========================================
RTL                 18 of 18
survivor 91         18 of 18
survivor 108        18 of 18
survivor 6          18 of 18
survivor 14         18 of 18
survivor 93         18 of 18
bad case            10 of 18    the seven traffic runs from all ones, and
                                ``test=coef_reset`` from zeros
=================== =========== ==========================================

The bad case removes the reset of ``u_fill.frame``, the frame parity in the
same block as survivor 91. A parity that does not start at 0 takes the
queued beats for the next frame's, so they are not issued, and the
assertion that a next-tone beat finds its holding register free fails in
``u_fill``. A core reset in mid-traffic leaves the same fault behind. The
patches of survivors 6 and 14 change every slice instance, not only the one
that was drawn.

4. Proofs
=========

``make mutant-proof-NAME`` (``mk/mutants.mk``) applies a patch to a copy of
the RTL, synthesizes the mutated unit with every register kept, proves that
netlist equal to the mutated RTL (proof A), and then compares it with the
original RTL (proof B). The equivalence checker starts from any power-up,
holds ``rst_n`` low for 11 ``clk`` ticks, ties ``scan_en`` and ``test_mode``
to 0 in the harness, and leaves every other input free. Only its exit code 0
is a pass. The units and harnesses are described in the cases' README, and
the tool settings in ``tools/``. The runs were made with
``MUTANT_BUDGET=3600`` for survivors 91 and 14 and 1200 for the others, and
four threads. Their results are listed below.

=========== ============ ========= ======================== ==========
Case        Unit         Proof A   Proof B                  Time
=========== ============ ========= ======================== ==========
93          xbuf         equal     equal                    9 s
91          slice_phase  equal     no answer                2,800 s
14          slice_accum  equal     no answer                587 s
108         slice_accum  equal     differs, tick 40         3 s
6           slice_phase  equal     differs, tick 2,322      102 s
bad case    slice_phase  equal     differs, tick 58         26 s
=========== ============ ========= ======================== ==========

The targets are ``mutant-proof-core93_out_bin``,
``mutant-proof-slice91_second_half``, ``mutant-proof-core14_acc_req``,
``mutant-proof-slice108_event_wait``, ``mutant-proof-core6_start_blocked``
and ``selftest-mutant-proof``. Time is proof B's.

Survivor 93 is proved: its unit holds the transform buffer and the
distribution with the core's reset synchronizer and cycle parity, and every
run of the mutated unit is a run of the original.

Survivors 108 and 6 differ in their units, as expected, because the unit's
inputs are free. In the accumulator unit a last write can come at any time,
and in the phase unit frames can be a few cycles long, so a strobe meets
the window of section 2.3 in all slices. Both differences need the transform
engine's timing or the channelizer's beat schedule to be excluded, which no
unit small enough for the checker holds. Earlier proofs of survivor 91 in
the whole slice and of survivor 93 in the whole top ran for 19 to 28
minutes each and ended without an answer.

Survivors 91 and 14 end without an answer. The input of a unit includes
``rst_n``, so the checker must also cover a later reset. There the mutated
register keeps its value until the first edge, and a register without reset
behind it (``issue_i`` or ``readout_address``) loads a word that the RTL
does not load. That word is never read, but the checker finds no relation
between the registers that shows it. The checker's verdicts stand in
``tools/``.

The bad case is rejected at the transform engine's ``fill_we`` pin in tick
58, so the proof fails on a mutant that the bench catches.

5. Mutants checks before and after
==================================

The sign-off command's own check was run again at f3ba221 with ``--only
mutants -j 4`` (runs M1 and M2), after ``--only bench`` passed on both
levels with 12 and 13 items. The figures are listed below.

========== ======== ================= =================== ============================
Level      Draw     F5 and F6         M1 and M2           Survivors
========== ======== ================= =================== ============================
pna_slice  all      30 of 30          30 of 30            none (1 set aside)
pna_slice  control  18 of 20          18 of 20            91, 108 (1 proved equal)
pna_core   all      28 of 30          28 of 30            6, 14
pna_core   control  19 of 20          19 of 20            93
========== ======== ================= =================== ============================

The bench and the RTL did not change, so the draw and the counts are the
same. Both levels stay above the bars of 26 of 30 and 14 of 20.

6. What stays open
==================

* No survivor can be caught by a test under legal traffic, so none is.
* Survivor 93 is the only one proved. Survivors 91 and 14 rest on the
  analysis of sections 2.1 and 2.4 and on the bench, survivors 108 and 6 on
  the timing arguments of sections 2.2 and 2.3 and the probe's figures.
* The proofs cover units with free inputs, not the whole core. They do not
  check the readers of a unit's outputs, which is why each unit holds every
  reader of the mutated signal.
* The bench checks that offset frame events are 8,192 cycles apart but not
  that an event comes 7,936 cycles after its fill, since the fill's
  completion is not seen at the ports. A delay constant that moved all
  events alike would survive.

Run record 11 takes the four open survivors further: survivor 14 is proved
there by comparing two netlists, and two probes show why no test at the
ports reaches survivors 108 and 6.
