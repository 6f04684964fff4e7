================================================
Run 11: the surviving mutants, second round
================================================

1. Runs
=======

Run record 5 left four of the five surviving mutants without a test or a
proof. The runs below take them further. The RTL, the bench and the draw
of the mutants check are those of a7d6a3b and did not change.

===== ============================ ========= ===================================================
Run   Target                       Commit    Result
===== ============================ ========= ===================================================
Q1    ``make probe-late-write``    d2ac780   no last write later than 7,362 cycles after its fill
Q2    ``make probe-fill-window``   c5be1a9   strobes held by the start block in slice 3 only
E1    ``make mutant-proofs``       781ca25   survivors 93 and 14 proved
E2    proofs of 91, 108 and 6      781ca25   91 without an answer, 108 and 6 differ in their units
===== ============================ ========= ===================================================

2. Survivor 14 proved
=====================

Proof B of run record 5 compared the mutated netlist with the reference of
the original RTL and ended without an answer for survivors 14 and 91. The
checker's diagnosis named the register whose reset the mutant removes:

.. code-block:: text

    diagnosis: points that differ, with registers paired by name or behaviour (1): _176_[0]:clear
    diagnosis: suspect: u_slice.acc_req_q$_DFF_P_ (sg13g2_dfrbpq_1) net at its clear, should be
               the complement of the golden's u_core_reset_sync.u_sync.stage2
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The reference keeps the original register's clear as a word-level cell,
while the mutated netlist holds a flip-flop with its clear tied off. The
mutant proof now synthesizes the original unit as well, in the same way as
the mutated one, and compares the two netlists (proof M). Proofs A and O
tie each netlist to its own RTL. All three run in mode replace from any
power-up, with ``rst_n`` held low for 11 ticks and free afterwards, so
later resets of any length are covered. The results of E1 and E2 are
listed below (four threads, 1,200 s budget, with the search's share of it
left at the checker's default).

====================== ============ ======== ======== ============================== ========
Case                   Unit         Proof A  Proof O  Proof M                        M wall
====================== ============ ======== ======== ============================== ========
core93_out_bin         xbuf         equal    equal    equal                          6 s
core14_acc_req         slice_accum  equal    equal    equal                          207 s
slice91_second_half    slice_phase  equal    equal    no answer                      623 s
slice108_event_wait    slice_accum  equal    equal    differs at evt_frame, tick 40  1 s
core6_start_blocked    slice_phase  equal    equal    differs at fill_we, tick 712   7 s
bad_frame              slice_phase  equal    equal    differs at fill_we, tick 58    2 s
====================== ============ ======== ======== ============================== ========

Two other settings were tried first and are not used. With
``unset_registers: chosen_after_reset`` against the original RTL's
reference, survivor 14 again ended with no relation found after 776 s, and
survivor 91 was stopped at 2,000 s without an answer. With ``clears:
at_edge`` the netlists of survivor 14 were proved equal in under a minute,
but that setting takes every clear at the clock's edge, which leaves out
the asynchronous assertion in which the mutant acts, so it proves less.

Survivor 91 ended without an answer in proof M as well. Its diagnosis
shows where the search stops:

.. code-block:: text

    diagnosis: no trace: runs made paired registers differ, but no port showed it
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
             share at 623 s; difference-under-a-guessed-pairing u_slice.u_fill.issue_i[0]$_DFFE_PP_@1
             differs under a pairing that names do not give

When a reset is asserted between two edges while ``second_half`` is high,
the mutated fill loads ``issue_i`` and ``issue_q`` in the first edge of the
reset, which the RTL does not. The CORDIC's data registers load in every
cycle, so that word runs down its stages with the valid bit low and is
never written. A relation that shows it has to allow different words in
every stage whose valid bit is low, and the search did not find one.
Two longer runs of the same comparison, with the search's share raised to
3,300 s by the checker's own setting and with and without
``unset_registers: chosen_after_reset``, ended the same way after 3,140 s,
and a third with the share raised to 7,000 s ran out after 5,434 s.
With ``clears: at_edge`` the search ran out at 712 s as well, because the
registers that the reset clears only at the edge let the mutated fill
issue a beat in the first tick of the reset. In mode reset, ``unset_registers:
unseen`` fails because the original netlist alone shows its power-up at
the ports, and ``unset_registers: coupled`` ran out at 640 s.

3. Survivor 108
===============

Survivor 108 shows only when the last accumulator write of an offset frame
comes more than 7,933 cycles after its fill completed, the late-write case
of the specification's section 5.6. At the top, APB reads move that write
by at most 34 cycles (run record 5, section 2.2). At the slice's own ports
readouts can come faster, since the interface allows a new request as soon
as the previous one has been answered. Q1 drives the slice's ports with
the beat schedule of slice 0 at the top and with the fastest readouts that
this rule allows. The figures are listed below, in cycles after the fill.

================== ========== ============ =====================================
Readouts           Last write Worst reply  Events of survivor 108
================== ========== ============ =====================================
none               7,064      none         equal to the RTL's
after each reply   7,362      6            equal to the RTL's
in the reply cycle 7,362      7            equal to the RTL's
every cycle (bad)  8,402      n/a          7,936 where the RTL's come at 8,404
================== ========== ============ =====================================

Post-processing hands over its 448 results between 6,166 and 7,064 cycles
after the fill, one every two cycles, which is all the accumulator can
take, because read and write slots alternate. Each readout takes one read
slot and so costs two cycles. With one request outstanding and at least six
cycles from request to reply, a window of 898 + d cycles holds at most
(898 + d) / 6 readouts, so the delay d stays below about 449 cycles. The
late-write case needs 869. No test at either level's ports can therefore
catch survivor 108. The bad case breaks the one-outstanding rule, makes the
write late and parts the mutated copy's events from the RTL's, so the
probe can see the difference where it exists.

Proof M differs in the accumulator unit, whose inputs are free, because a
result may then come at any time. A proof needs the transform engine's
schedule and the readout rule inside the unit, and the whole-slice proofs
of run record 5 ran for up to 28 minutes without an answer. Survivor 108
has no proof.

4. Survivor 6
=============

Survivor 6 lets a pending frame strobe open its frame in the cycles where
only the fill's start block holds it back, in ``u_slice1``. Q2 binds a
probe into every fill of the top-level testbench and counts those cycles.
The figures are listed below, by run and slice.

============ ======= ======= ======= =======
Run          Slice 0 Slice 1 Slice 2 Slice 3
============ ======= ======= ======= =======
workload     0       0       0       60
regs         0       0       0       24
coef_reset   0       0       0       48
apb_reset    0       0       0       24
readout      0       0       0       48
overflow     0       0       0       36
clear        0       0       0       24
reset_sweep  0       0       0       0
============ ======= ======= ======= =======

Slices 0 to 2 close each frame at its eighth beat, which includes the
next-tone beat, no later than about 66 cycles after the strobe, while
strobes come at least 128 cycles apart. Only slice 3, whose frames have no
next-tone beat and close at the next strobe, meets such cycles, 12 at the
end of every fill. The survivor was drawn in slice 1, where the testbench
never reaches the changed logic, and run record 5 (section 2.3) argues that
it changes no port in slice 3 either. The probe runs eight of the
testbench's nine runs; the seeded reset sweep is left out.

Proof M differs in the phase unit, whose transform engine is a box with a
free ``fill_ready``. Survivor 6 has no proof.

5. What stays open
==================

* Survivors 108 and 6 have neither a killing test nor a proof. Q1 and Q2
  show why no test at the ports can catch them under the traffic that the
  specification and the interface allow.
* Survivor 91 has no proof: proof M ended without an answer, and the
  analysis of run record 5 (section 2.1) stands.
* The probes read signals inside the design and are not benches of the
  sign-off command, so they count for neither its bench nor its mutants
  check.
