====================================================
Run 12: surviving mutants proved with the open tools
====================================================

1. Runs
=======

Run record 11 left survivors 91, 108 and 6 with neither a killing test nor
a proof. The equivalence checker ended without an answer on survivor 91.
It takes no rule on a unit's inputs but held constants, survivors 108 and
6 differ in their units with free inputs, and its whole-slice comparisons
(run record 5) ended without an answer. The runs below use the open tools
(Yosys with its SystemVerilog reader, SymbiYosys with Yices and ABC)
for these steps. The RTL, the bench and the draw of the mutants check
are those of a7d6a3b and did not change.

===== =================================== ========= ==============================================
Run   Target                              Commit    Result
===== =================================== ========= ==============================================
E3    ``make mutant-induction``           6b2ecb5   survivor 91 proved, k-induction, 6 half cycles
E4    ``make mutant-window``              8039fe7   survivor 6 proved in slice 1, two parts
E5    ``make mutant-proofs``, fresh clone 8039fe7   93, 14, 91 and 6 proved, status 0
E6    ``make mutant-condition``           5c8ee4e   survivor 108 equal under the late-write
                                                    condition only; not a proof
===== =================================== ========= ==============================================

Each proof also has a bad case in ``make check-selftest`` that must fail
with a trace; all four did (section 5). Every miter and harness holds
``scan_en`` and ``test_mode`` at 0 and starts with the bench's reset, the
port reset low for 11 cycles. The wall times of E5 stand in
section 6.

2. Survivor 91
==============

``scripts/mutant_miter.sh`` builds a miter of two copies of the harness
``pna_slice_in_core``: copy o with the RTL and copy m with the mutant's
patch applied and every module renamed. The harness resets the slice
through the core's reset synchronizer and drives its ports from registers
that the same reset clears, as the top does. The transform engine, the
accumulator and the SRAM wrappers are boxes: their outputs are free and
equal in both copies, and their inputs are asserted equal, so they are
compared at their pins. The ports are free but for the reset, which is low
for the first 11 cycles and free afterwards; every proof step is half a
clock period, so the reset can fall between two edges, and the
synchronizer releases it at an edge, as in the top.

``scripts/mutant_relation.py`` reads the flattened miter and writes the
relation that the proof holds. Both copies power up alike: every register
that no reset clears, in either copy, starts equal to its namesake, and
the mutated ``second_half``, which has lost its clear, starts free. In
every step each of the 167 registers equals its namesake, but for 24 that
``slice91_second_half.rules`` names with a condition:

* ``second_half`` is equal while the slice is out of reset. The mutated
  register keeps its value in the reset, until the first clock edge clears
  it through ``send_b``.
* ``issue_i`` and ``issue_q`` are equal whenever the issue register holds a
  valid beat that is not a close. In that first edge the mutated fill loads
  them, which the RTL does not, with the valid bit low.
* The CORDIC's data registers, and the unwrap's step and output data, load
  in every cycle. Each is equal whenever its own stage holds a valid beat
  that is not a close (tag bit 5).

The proof is k-induction six steps deep (three clock cycles). E3 passed
the base case and the induction in 203 s with two other proofs running
beside it, and in 674 s with four. With the rules of ``second_half`` or of
the issue register left out, the induction fails, as it should, since the
copies do differ there.

3. Survivor 6
=============

3.1 What is proved
------------------

Survivor 6 changes the fill's start block from ``strobe_run & ~fill_active
& done_pending`` to ``strobe_run & fill_active & done_pending``. The block
is read only by ``strobe_open``, which also needs a pending strobe, no
second half, no close and no beat of the current frame. If the mutated
block has the RTL's value in every reachable state where ``strobe_open``
reads it, the two designs take the same steps from the same power-up and
the same inputs, so no port can tell them apart. The proof shows this for
slice 1, where the mutants check drew the survivor, in two parts, one step
a clock cycle (``scripts/fill_window_proof.sh``):

* Top (``pna_schedule_formal.sv``): the transform buffer and the
  distribution, wired as in ``pna_core`` with the cycle parity of
  ``pna_chan`` and free requests, branch words and results, give slice 1
  its exact beat schedule (``pna_slice_schedule.sv``): strobes at least
  128 cycles apart, the next-tone beat in the first cycle after the strobe,
  tone beats in the 15th to the 63rd cycle, every eighth, and no other
  beat. ABC's pdr proves it in about a minute. The masks were worked out
  from the distribution's tone map; the proof checks them.
* Slice (``pna_fill_window_formal.sv``): the RTL slice, with that schedule
  assumed at its beat ports and the control ports, beat data and the boxes'
  outputs free, never reaches a state where ``strobe_open`` reads a start
  block whose mutated value differs. k-induction 90 cycles deep proves it
  together with lemmas on the fill's timing: a filled frame closes in the
  67th cycle after its strobe; the close runs down the CORDIC and the
  unwrap one stage a cycle; ``done_pending``, set with the close of a
  fill's 64th frame, is cleared after the 79th cycle; a strobe is pending
  only in the second cycle; between frames the fill is idle; the issue and
  write frame counters differ by the closes in flight; the frame counter
  is 0 outside a fill; and the fill's frame parity is the input parity
  until the pending strobe opens. The next strobe is pending at the 130th
  cycle at the earliest.

The slice's clock gates become clock enables for these proofs (Yosys's
``formalff -declockgate``), which keeps the behaviour and allows one step a
cycle. Nothing flows from the slice back into the transform buffer, so the
top part's guarantee is what the slice part assumes.

3.2 Attempts
------------

================================= ========== ======================================================
Attempt                           Part       Result
================================= ========== ======================================================
one proof, half-cycle steps, pdr  both       no answer after 50 min, stopped
loose traffic, half-cycle steps   top, slice no answer after 11 and 45 min, stopped
loose traffic, one step a cycle   top        proved in 290 s
loose traffic, one step a cycle   slice      pdr without an answer after 39 min, stopped
exact schedule, one step a cycle  top        proved in 38 s (67 s beside other runs)
exact schedule, pdr               slice      no answer after 30 min, stopped
exact schedule, lemmas, 90 cycles slice      induction failed: frame counter after a fill start
  the same, counter 0 outside     slice      induction failed: an unfilled frame stays open
  the same, idle means no filled  slice      induction failed: frame parity against input parity
  the same, parity lemma          slice      proved in 576 s
the same at 20 and 45 cycles      slice      induction failed (the window covers no whole frame)
================================= ========== ======================================================

The loose traffic allowed any beat timing within 64 cycles of the strobe,
with seven tone beats and one next-tone beat; the exact schedule is the
one above. Each failed induction gave a trace whose first state the RTL
cannot reach, and the lemma added after it excludes that state.

4. Survivor 108
===============

Survivor 108 is not proved in this record; run record 13 completes its
proof. Its mutated ``event_wait`` opens at the same
cycle as the RTL's, 7,933 cycles after ``fill_done``, and closes again in
the next, while the RTL's stays open until the next ``fill_done``. The
event timer's open flag is read only by ``event_due`` and
``frame_written``, so the mutant is unseen exactly when no accumulator
write ends an offset frame (``write_last``) while the RTL's timer has been
open for a cycle or more: the late-write condition, which is the
specification's section 5.6 case.

Run E6 (``make mutant-condition``) proves the second half of that
sentence: a miter of the RTL's accumulator and the mutated one
(``pna_accum_miter.sv``), behind the core's reset synchronizer, with free
inputs and free SRAM read data, and the late-write condition assumed on
the RTL copy, keeps every port equal. The relation
(``slice108_event_wait.rules``) holds the mutated timer at the RTL's count
with bit 12 inverted while that count is odd and equal while it is even,
so both reach 0 together, and lets it go once the RTL's count has been 0
for a cycle; every other register is equal. k-induction six cycles deep
proves it in a few seconds. Without the condition, a write 19 cycles
after the start, where the RTL's timer is open since the reset and the
mutant's is not, parts the copies (its bad case).

What stays unproved is the condition itself: that under legal traffic the
slice never ends a frame's writes more than 7,933 cycles after its fill.
A proof needs bounds on the transform engine's schedule (about 6,150
cycles of transform and 900 of post-processing) and on the accumulator's
stalls under readouts, as inductive lemmas over counters thousands of
cycles long, with the spacing of ``fill_done`` proved at the top as for
survivor 6. One step towards it was tried: that in post-processing the
accumulator moves to the next offset bin within B cycles (with 32 bins,
B at most about 55 keeps the condition), on the slice with the fill side
as boxes and at most one readout outstanding. ABC's pdr gave no answer
for B = 48, 56, 64 and 96 after 20 to 25 minutes each, and the runs were
stopped. A bounded search (ABC's bmc3) of 1,700 cycles from the state in
which post-processing begins (its counters, credits and result queue empty,
at most one readout in flight) was to show that post-processing always ends
within 1,700 cycles; the first frame at which the bound can fail, 1,700,
was not solved after 50 minutes and the run was stopped. That search would
also have needed a proof that post-processing always begins in that state.
The condition therefore stayed unproved here. The late-write probe (run record 11, Q1)
shows the condition in simulation, with the last write at most 7,362
cycles after its fill.

5. Bad cases
============

================================ =========================================== ====================================
Self-test                        Bad input                                   Result
================================ =========================================== ====================================
``selftest-mutant-condition``    survivor 108's miter without the condition  fails at step 19 (bounded search)
``selftest-mutant-induction``    frame parity without reset, under survivor  base case fails in the reset, where
                                 91's relation                               the parities part
``selftest-mutant-window`` top   slice 0's schedule asserted at slice 1's    fails at step 164, the first
                                 ports                                       strobe's beats
``selftest-mutant-window`` slice start block without ``done_pending``        base case fails at step 15
================================ =========================================== ====================================

6. Fresh clone
==============

E5 ran ``make mutant-proofs`` on a fresh clone of 8039fe7. Every proof
passed and the make ended with status 0 after 18 min 23 s:

.. code-block:: text

    mutant core93_out_bin: equivalent
    mutant core14_acc_req: equivalent
    induction slice91_second_half: proved        (211 s)
    window top: proved                           (46 s)
    window slice: proved                         (709 s)

E6 ran ``make mutant-condition`` on a fresh clone of 5c8ee4e; it passed in
5.1 s:

.. code-block:: text

    induction slice108_event_wait: proved
    survivor 108: equal to the RTL under the late-write condition only
