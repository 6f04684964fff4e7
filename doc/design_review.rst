=================================
Genesee-PNA design review record
=================================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second review of the
plan added the cases R2-1 to R2-5. The plan of the 135 MHz speed grade had
a review of its own, with the cases G-1 to G-3 (section 3), and so did
ECO 2 of release 1.4, with the cases E2-1 to E2-5 (section 4). Each row gives
the failing case, its severity, the fix now in the specification, and the
test or run that covers it. Testbench runs are named by their plusargs.

2. Findings
===========

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The transform read one word a cycle while its channel A results and the filter's words were written, so 2.5 accesses per cycle reached a two-port buffer in cycles 33 to 63.
     - The transform takes one sample every two cycles, and each buffer port serves one request per cycle by a fixed even and odd schedule.
     - Assertions in the channelizer on both buffer ports. Run ``test=workload`` prints ``channelizer_frame_cycles``.
   * - DR-2
     - medium
     - A 128-word delay ring was overwritten by the next frame's samples while frame n still read its tap 3 samples.
     - The ring is addressed by an 8-bit sample counter over all 256 words (specification 4.2).
     - Assertion in the channelizer on the delay stores. Run ``test=workload`` has a distinct tone in every bin and is compared with the model.
   * - DR-3
     - high
     - An APB transfer waited through a core reset and ran when it ended. A core reset could raise ``apb_pready`` with cleared data, and an APB reset changed the held address and data under the core end.
     - Each reset reaches the other domain through a synchronizer. A transfer during core reset ends at once with ``apb_pslverr``, and the held address and data have no reset (specification 2.1).
     - Runs ``test=coef_reset`` (core reset in mid-traffic), ``test=apb_reset`` and ``test=reset_sweep``, the last also from a random start state.
   * - DR-4
     - high
     - The first offset frame after reset read unwritten delay, transform and coefficient words, which made every accumulator word unknown.
     - A frame is valid only after 128 samples and with an active coefficient set, and a slice fills only from a strobe (specification 4.3 and 5.1).
     - The sign-off netlist simulations from random and all-ones start states, run ``test=coef_reset`` (restart after a core reset, compared with the model), and the four-state reset simulation (``scripts/sim_reset_xcheck.py``).
   * - DR-5
     - medium
     - A core reset alone returned the set select to 0, and the filter read the unwritten set 0.
     - A core reset clears the record of an active set, and nothing is sent until a reload and swap.
     - Run ``test=coef_reset``.
   * - DR-6
     - medium
     - Leaving test mode with the core running handed the reset to synchronizers holding scan data.
     - ``test_mode`` changes only while both resets are asserted (specification 2.1).
     - The scan shift simulation, which ends with that sequence.
   * - DR-7
     - medium
     - A channel cell was fed along 845 um of Metal1 rail and dropped 1.5% against the top's 1.0%.
     - Short TopMetal1 straps in both channels feed the channel rails locally (specification 9.1).
     - The top's IR check, with the drop at the channel cells reported.
   * - DR-8
     - medium
     - Post-processing issued 14 accumulates per bin into a single-port store that serves one every two cycles, with no queue.
     - Post-processing issues a result only when the accumulator has a free slot.
     - Assertion in the accumulator. Run ``test=workload`` prints ``offset_frame_cycles``.
   * - DR-9
     - medium
     - The top's SRAMs and all its logic in the middle third of the spine reached 72% utilization.
     - Distribution spreads north and south, and control sits by the east channel.
     - The top's global route with no overflow, and the floorplan check's regional utilization.
   * - DR-10
     - medium
     - The locked cell counts are twice the plan.
     - Not changed. The count is a ceiling on synthesis alone, and the size is set by ``CORDIC_ITERATIONS`` and the outline.
     - The first synthesis, recorded in the runs table.

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - An asynchronous clear from the other domain's reset changed the coefficient write enable inside the SRAM's setup window.
     - Each reset enters the other domain through a plain synchronizer and acts there only as a synchronous clear of the handshake.
     - Run ``test=reset_sweep``, which asserts each reset every 3 ns across a read and a write.
   * - R2-2
     - medium
     - A 64-bit word read as two 32-bit halves could mix two offset frames.
     - A read of the real half fetches the whole word and holds the imaginary half (specification 6.3).
     - Runs ``test=workload`` and ``test=readout``.
   * - R2-3
     - medium
     - Coefficient writes after a swap request reached the set about to become active.
     - Writes are rejected with ``apb_pslverr`` while the swap is pending (specification 4.4).
     - Run ``test=coef_reset``.
   * - R2-4
     - medium
     - A clear during post-processing left old sums in part of the accumulator store.
     - A clear discards all work in progress and keeps write-instead-of-add until a whole new frame is written (specification 5.7).
     - Run ``test=clear``.
   * - R2-5
     - medium
     - After an APB reset a new accumulator read could take the previous read's reply.
     - The record of an outstanding slice read is kept through an APB reset (specification 6.4).
     - Run ``test=apb_reset``.

3. 135 MHz speed grade
======================

The plan of the 135 MHz grade (specification, section 14) was reviewed in
the same way, against the requirements, the locked limits of the grade and
the kit's Liberty views. The reviewer recomputed the budgets at a clk period
of 7.407 ns and found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G-1
     - high
     - The 512x64 store's read takes 6.481 ns at the slow corner, 6.806 ns with the 5% derate, and its capture flop needs 0.328 ns of setup, so a clock balanced to the capture flops leaves 7.407 - 0.25 - 6.806 - 0.328 = +0.023 ns. A clock path of 0.3 ns that the two do not share takes that away.
     - In the 135 MHz slice every SRAM clock pin is clocked 0.3 ns ahead of its capture flops. The SRAM inputs have over 2 ns of setup to spare, and their hold gains (specification 14.2).
     - The slice's sign-off run of the grade (setup and hold at both corners). The clock tree stage fails where a pin misses its lead by more than 0.15 ns.
   * - G-2
     - medium
     - With 4.7 ns of output delay, 2.457 ns of the 7.407 ns period is left for the top's clock insertion, the status register and the wire to the east edge. Counted from the ``clk`` port, an insertion of about 1.6 ns misses that by about 0.13 ns.
     - None in the design. The specification's port budgets count from the mean clock arrival at the registers, as in the 117.5 MHz part. The integration notes give the insertion delay at the status and interrupt registers, which the chip's own budget must hold.
     - The top's sign-off run of the grade (port budgets). The insertion is listed in *Genesee-PNA integration notes*, section 10.
   * - G-3
     - medium
     - The slice's pins are placed anew, while the top keeps its clock trunk. A slice clock pin moved by more than 1.5 um would leave a narrow taper on all four trunk branches.
     - The clock pin is a group of its own at the south end of the east edge, so it keeps its place, layer and width. The abstracts of both grades show it at the same place.
     - The clock trunk check on the grade's top and the comparison of the two slice abstracts (run record 17).

The reviewer worked the other cases through and found that they hold: the
accumulator's read-add-write cycle (about 4 ns of 7.157 ns), the top's SRAM
reads (+1.29 ns), the slice port budgets against 1.3 mm of spine wire
(+1.37 ns outside), hold at the SRAM inputs, the scan and APB budgets, the
bounds of the clock crossings, the reset length (13.5 clk periods), the
decoupling (one cycle's charge is the same, since power rises with the
clock), the slice's IR drop and the sizes of both outlines.

4. ECO 2
========

The fault that ECO 2 mends was found in release 1.3 (E2-1). The change was
then reviewed apart from its design work, against the requirements, the
specification and its RTL. The review worked the cases through on the RTL
and in a slice-level simulation that ran a slice with the new beat beside
one without it. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E2-1
     - high
     - Slice 3's next-tone inputs were tied to zero, so its frames carried seven beats and closed only at the next valid frame's strobe. After exactly 2,144 samples (one fill of frames 3 to 66) the stream stops, and slice 3 never finishes that fill: IRQ_STATUS stays 0x07 and slice 3's words keep their old contents.
     - ECO 2: slice 3 takes a beat of zero data in the slot of tone 28 as its next tone, so its frames close at their eighth beat (specification 4.6, 5.1 and 15).
     - Run ``test=eco2_fill_end``, which fails on ECO 1's RTL through its own checks alone (``make eco2-bench-base``).
   * - E2-2
     - medium
     - The requirements tie off the last slice's input of the next group's first tone. After ECO 2 only its data is tied to zero, and its valid input is driven.
     - None in the design: a strobe or a tie-off cannot close slice 3's last frame without a beat. The deviation is listed among the open items in the README for the customer's agreement.
     - Run ``test=eco2_fill_end``.
   * - E2-3
     - medium
     - The requirements build an ECO as a script on the frozen design's database, which make rebuilds, with a configuration of its own and a frozen table. ECO 2 synthesizes both tops again and lays them out anew, and make no longer rebuilds release 1.1's top or ECO 1's metal-only layout.
     - None in the design. Release 1.1's top and ECO 1's metal-only build run at commit 5cb12fe, and the README lists the deviation.
     - The whole sign-off runs of both tops in run R9.
   * - E2-4
     - low
     - Releases 1.2 to 1.4 read the same ID, 0x504E4102. A driver that stops the stream and waits for all four frame bits hangs on a part of release 1.3, and cannot tell the parts apart.
     - None in this release, which changes nothing but the mend. Listed among the open items in the README.
     - None.
   * - E2-5
     - low
     - The specification, the interface and the README still named release 1.2 or 1.3, and the layout figures of sections 14.4 and 14.5 were those of release 1.3's tops.
     - The documents name release 1.4 and give the figures of run R9.
     - Run R9 (run record 19).

The review worked the other cases through and found that they hold: the
zero beat's phase is the same in every frame at any iteration count from 12
to 18, so slice 3's store words for local tone 7 stay zero in every fill,
after a reset and after a clear; the beat reaches slice 3 29 cycles after
its frame's strobe, between its local beats and never in the same cycle as
one, and only for valid frames; slice 3's eighth beat is its local tone 0,
so no frame closes before all seven local beats; one next-tone beat a frame
fits the slice's holding register, and no assertion of the slice fired in
131 scenarios with gaps, clears at every offset and core resets; slice 3's
events now come with slice 2's, 8,009 cycles after FRAME_TOGGLE; the new
register has the asynchronous core reset of its neighbours and drives the
slice port directly; and the throughput of 8 beats in 128 cycles is that
of the other slices.

