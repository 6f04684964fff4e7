==================================
Run 13: survivor 108 proved unseen
==================================

1. Runs
=======

Run record 12 (section 4) left survivor 108 proved only under the
late-write condition: ``make mutant-condition`` shows the mutated
accumulator equal to the RTL's at its ports as long as no write ends an
offset frame (``write_last``) while the RTL's event timer has been open for
a cycle or more, and nothing showed that the slice keeps that condition.
The runs below prove it for the slice as the top drives it, with the open
tools (Yosys with its SystemVerilog reader, SymbiYosys with Yices, and
ABC). The RTL, the bench and the draw of the mutants check are those of
a7d6a3b and did not change.

===== ============================================= ========== ===========================================
Run   Target                                        Commit     Result
===== ============================================= ========== ===========================================
E7    engine part, development run                  ab72913-   proved after 7,952 steps in 1,907 s
E8    ``make selftest-mutant-late-write-margin``,   f9e7aa3    fails at step 7,250 as it must; 26 min
      fresh clone
E9    ``make mutant-proofs``, fresh clone           f9e7aa3    all five survivors proved, status 0; 53 min
===== ============================================= ========== ===========================================

A commit with a trailing dash means uncommitted changes on top of it: E7
ran on the harness that dcf1c2f commits, before its comments were written
and its stand-in's options were cut to the one used.

2. The argument
===============

Survivor 108 inverts bit 12 of the event timer on every load and step, and
keeps toggling it once the timer is open. Its timer opens in the same
cycle as the RTL's, 7,933 cycles after ``fill_done``, and closes again in
the next, where the RTL's stays open until the next ``fill_done``. The
timer is read only by the frame event, so the copies can part only when a
frame's last write comes while the RTL's timer has been open for a cycle,
more than 7,933 cycles after the fill (specification, section 5.6). Five
proofs close the argument; each holds for every cycle, and each rests only
on rules that another proves.

==== ============================== =================================================== ===================
Step Proof                          Shows                                               Rests on
==== ============================== =================================================== ===================
1    ``mutant-condition``           the mutated accumulator equals the RTL's at its     the late-write
     (``pna_accum_miter.sv``)       ports while no late write comes                     condition (step 2)
2    late write, engine             in the RTL slice's offset frame no late write       fill spacing (3, 4),
     (``pna_late_write_formal.sv``) comes, a reply comes only while a request is        one readout (5)
                                    outstanding, and the engine is idle again 7,937
                                    cycles after ``fill_done``
3    late write, fill               at least 63 strobes reach a slice's port between    none: every port
     (``pna_fill_count_formal.sv``) two ``fill_done`` pulses                            free
4    late write, strobe, and the    all four slices get the same strobe, and slice 1's  none: free requests
     window proof's top part        strobes come at least 128 cycles apart              and data
5    late write, readout            the control unit sends a slice a request only with  replies only while
     (``pna_readout_formal.sv``)    none outstanding there, or in the reply's cycle     outstanding (step 2)
==== ============================== =================================================== ===================

Steps 3 and 4 give a spacing of at least 62 x 128 + 1 = 7,937 cycles
between two ``fill_done`` pulses of any slice: 63 strobes at least 128
cycles apart span 7,936 cycles, and the later ``fill_done`` comes after the
last of them. Step 2 replaces the fill by a stand-in
(``pna_fill_spacing_stub.sv``) that sends ``fill_done`` once after each
reset, in any cycle without a clear, with free fill writes, which reach
only the frame stores and ``fill_ready``; it shows the engine idle again by
the time the next real ``fill_done`` can come, 7,937 cycles later, which
carries the proof from one offset frame to the next (section 3).

Steps 2 and 5 rest on each other. Both rules are about registered ports: a
reply at a cycle follows from requests before it, and a request at a cycle
from replies before it. If either rule broke, the first cycle in which one
did would have the other kept in every cycle before it, and the proof of
the one that broke covers every such history; so neither breaks.

Every harness holds ``scan_en`` and ``test_mode`` at 0 and starts with the
bench's reset (the port reset low for 11 cycles, free afterwards, through
the core's reset synchronizer); clears are free. Clock gates become clock
enables (Yosys's ``formalff -declockgate``), one proof step a clock cycle.

3. The engine part
==================

The late-write condition is a bound over thousands of cycles: 6,152 cycles
of transform, then post-processing whose length depends on the readouts,
against a timer of 7,933. k-induction and ABC's pdr had given no answer on
such bounds (run record 12, section 4), so this part computes every
reachable state instead. ``scripts/late_write_proof.sh engine`` writes the
harness as SymbiYosys prepares its AIGER models (registers without a reset
start free, the clock's own assumption stays in) and runs ABC's BDD-based
reachability (``&reachm``) after folding that assumption into the
property. The environment is built rather than assumed, so no run that
breaks a rule is ever explored: requests pass only while none is
outstanding or in the reply's cycle, and ``fill_done`` only with the
stand-in's spacing. The model holds 111 registers after cleanup: the
engine's phase, store roles, transform and post-processing counters, the
result queue's count, the accumulator's slots and pipeline, the event
timer, the stand-in's spacing counter and the readout rule.

The stand-in sends ``fill_done`` once after each reset, and the third
assertion states that from 7,937 cycles after it, the least spacing of two
real ``fill_done`` pulses (steps 3 and 4), the engine and the accumulator are
idle as after a reset: phase idle, both stores free, the transform and
post-processing counters, the result queue, the credits and the multiplier
stages at 0, no accumulate in the pipeline, no ``write_last``, and the event
timer open since the cycle before. Every later offset frame of the RTL
therefore starts from a state that the search meets after a reset, before
its ``fill_done``: the registers that the assertions read, and all that
feeds them, hold their reset values, but for the readout path and the slot
parity, which the free requests drive after a reset as before any frame;
the store selects, which the patch below leaves free; and registers without
a reset, which start free. Registers that feed none of the assertions (the
frame event, the overflow flag, write-instead-of-add) play no part. By
induction over the fills, no offset frame of the RTL has a late write. This
step from one frame to the next is argued here over the model's registers;
the search itself covers one frame after each reset.

Each fill swaps the roles of the two frame stores, so the RTL meets three
store roles at a ``fill_done``: both selects at 0 after the reset, and two
others that alternate from the second fill on. The engine part therefore
works on a copy of the transform engine whose two store selects have no
reset (``late_write_selects.patch``): they start free and keep their value
through a reset. That only adds runs: the copy's first reset may leave both
at 0 as the RTL's does, every other register takes the same reset value in
both, and registers without a reset start free, so every state after a
reset of the RTL is a state after the copy's first reset.

The search of run E7 (the development run, on the harness of dcf1c2f
before its comments were written) ended after 7,952 steps, in 1,907 s:

.. code-block:: text

    Reachability analysis completed after 7952 frames.
    Reachable states = 90186609. (Ratio = 0.0000 %)
    The miter is proved unreachable after 7952 iterations.  Time =  1907.36 sec

Run E9 (``make mutant-proofs`` on a fresh clone of f9e7aa3, beside E8 and
a CI run) repeated it in 2,210 s, with every other proof passing; the make
ended with status 0 after 52 min 56 s:

.. code-block:: text

    mutant core93_out_bin: equivalent
    mutant core14_acc_req: equivalent
    induction slice91_second_half: proved
    window top: proved                           (60 s)
    window slice: proved                         (495 s)
    induction slice108_event_wait: proved
    survivor 108: equal to the RTL under the late-write condition
    late write readout: proved
    late write strobe: proved
    late write fill: proved
      search: 7952 steps, 2210 s, status 0
      The miter is proved unreachable after 7952 iterations.  Time =  2210.54 sec
    late write engine: proved

Attempts on the way:

========================================== ========================================================
Attempt                                    Result
========================================== ========================================================
ABC ``reach``, rules as assumptions        the assumptions are folded into the property, so runs
                                           that break them are explored too; the fill side's BDDs
                                           grew past 10,000 nodes in the first steps, stopped
ABC ``reach`` on the engine part           the program crashed (segmentation fault) after 3,000 to
                                           6,800 steps, in every run, at the same address
ABC ``&reachy``                            1.5 s a step, stopped
ABC ``&reachm`` from the reset,            no late write through the first two frames (both store
spacing 8,000 and 7,937                    roles after the reset); each run crashed at the same
                                           address at the third ``fill_done`` (24,016, 23,827 and
                                           23,812 steps, 60 to 70 min), without an answer
``&reachm`` with free store selects,       the same crash at the second ``fill_done`` (7,921 and
``fill_done`` every 7,937 cycles           7,951 steps), with and without clustering and
                                           partitions; the crash follows the step where the search
                                           nears its end, so the stand-in was cut to one frame
``&reachm``, spacing counter to 16,383     passed the second ``fill_done`` and crashed when the
                                           counter saturated (16,397 steps)
``&reachm``, one frame, the final setting  proved in 7,952 steps (E7)
ABC pdr on the engine part                 no answer within its 60 min limit
fill spacing in cycles, by BDD             the beat queue and the CORDIC under a timed traffic rule
                                           took minutes a step by the 20th, stopped; replaced by
                                           the count of strobes (step 3), which needs no timing
strobe count, free ports, BDD and pdr      BDD stalled at the 20th step; pdr gave no answer in
                                           44 min; both stopped, and k-induction with the lemmas
                                           of ``pna_fill_count_formal.sv`` proves it in seconds
strobe spacing at all four slices, pdr     no answer after 38 min, stopped; replaced by the
                                           equality of the four strobes (step 4), proved at once
========================================== ========================================================

4. Bad cases
============

======================================= ================================================== ==================================
Self-test                               Bad input                                          Result
======================================= ================================================== ==================================
``selftest-mutant-late-write`` readout  slices reply at any time                           fails at step 23
``selftest-mutant-late-write`` strobe   slice 1's strobe of the cycle before               fails at step 163
``selftest-mutant-late-write`` fill     64 strobes between two ``fill_done`` pulses        bounded search fails at step 309
``selftest-mutant-late-write`` engine   requests while one is outstanding                  a reply with none outstanding,
                                                                                           step 21
``selftest-mutant-late-write-margin``   a write barred from the last 700 cycles before     fails at step 7,250 (E8)
                                        the timer opens
======================================= ================================================== ==================================

The margin case keeps the engine part's model but for the bound, so the
reachable states up to its failing step are the final run's; the final run
passed the same step. Its failure shows that the search reaches frames
whose last write comes between 7,233 and 7,933 cycles after the fill, as
the late-write probe's 7,362 cycles do. It takes about half an hour (26 min
in E8), so CI runs only the first four.

5. What the proof does not cover
================================

* The spacing of 128 cycles is proved at slice 1's ports, as part of its
  exact beat schedule (mutant-window's top part), and carried to the other
  slices by the equality of their strobes. The slice-level bench drives
  the slice alone; the proof covers its ports only under the top's traffic
  (strobes 128 cycles apart, one readout outstanding), which is the
  traffic that the interface and the fill's own design checks rely on.
* The step from one offset frame to the next (section 3) is argued over
  the model's registers, not searched: the search covers one frame after
  each reset, and its third assertion shows the idle state from which the
  next frame starts.
* ABC's BDD reachability crashed (segmentation fault) in every search that
  ran past the first frame, at the step where the search neared its end;
  only the one-frame search completes. A crash would show as a missing
  "proved unreachable" line, which the script reads as not proved.
* The proofs run on the RTL; the netlists are tied to the RTL by the
  equivalence check of the synthesis flow (``make equiv-slice``), not by
  these proofs.
