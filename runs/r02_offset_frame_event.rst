================================================
Run 2: offset frame events moved by readouts
================================================

1. Failure
==========

The first sign-off bench run of the integrated RTL (commit fccf2fb's
predecessor, run ``test=workload``) failed its throughput bound:

.. code-block:: text

    BENCH FAIL: 427660.3 ns: offset frames up to 8262 cycles apart, limit 8192
    FIGURE offset_frame_cycles 8262

2. Diagnosis
============

Two causes added up. The slice raised ``evt_frame`` when the last of the 448
accumulator words was written, and readouts have priority over accumulates,
so every readout that met post-processing moved the event by about two
cycles. Successive events were therefore 8,192 cycles apart only on average.
The testbench also credited slice 3 with the interrupt of slices 0 to 2, and
slice 3 closes its last frame one strobe later than the others.

3. Fix
======

The specification (section 5.6) now places ``evt_frame`` 7,936 cycles after
the fill completes, or in the cycle after the last write if that comes later.
The last write comes about 7,063 cycles after the fill in simulation, so the
event never waits for it in steady state. The testbench attributes each
interrupt to its own slice.

The figures before and after are listed below.

=========================== ========= ========
Figure                      Before    After
=========================== ========= ========
offset_frame_cycles         8,262     8,192
channelizer_frame_cycles    128       128
=========================== ========= ========

The late-write path of the event is never taken by the bench, since about
870 cycles of margin separate the last write from the fixed point.
