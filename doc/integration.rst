==============================
Genesee-PNA integration notes
==============================

1. Block
========

The core is handed to chip integration as one hard block, ``pna_core``, a
square of 3,024 um in IHP SG13G2. It contains four placed copies of the
hardened slice ``pna_slice``, the channelizer, distribution and control
logic, four SRAMs, a power ring and the clock trunk. It has one supply pair
(VDD at 1.2 V and VSS), fed through six TopMetal2 taps a rail. The chip
places ``pna_core`` alone. The slice's views are handed off beside it for
timing and LVS through the hierarchy.

The figures below come from the whole sign-off runs F5 (``pna_slice``) and
F6 (``pna_core``) of the runs table (*Genesee-PNA runs*, section 1), both at
commit a7d6a3b, and from the project's own checks on the same layouts, named
by their make targets. The outline and pin places are those of the layout
that F6 signed off. The ports and registers are specified in *Genesee-PNA
interface*, and the function, floorplan and clocking in *Genesee-PNA
multi-tone phase noise analyzer core* (the specification).

1.1 Views
---------

``make views`` writes the views of each level into ``build/pna_core/views/``
and ``build/pna_slice/views/``, under the names below.

============ ====================== ======================= ==========================================
View         pna_core               pna_slice               Content
============ ====================== ======================= ==========================================
Layout       ``pna_core.gds``       ``pna_slice.gds``       the top's GDS holds the slices and SRAMs
Abstract     ``pna_core.lef``       ``pna_slice.lef``       outline, pins and blockages
Timing       ``pna_core_slow.lib``  ``pna_slice_slow.lib``  one Liberty model a corner
             ``pna_core_typ.lib``   ``pna_slice_typ.lib``
             ``pna_core_fast.lib``  ``pna_slice_fast.lib``
Netlist      ``pna_core.v``         ``pna_slice.v``         routed netlist without filler cells, with
                                                            the slices as instances in the top
Parasitics   ``pna_core_slow.spef`` ``pna_slice_slow.spef`` one extraction a corner
             ``pna_core_typ.spef``  ``pna_slice_typ.spef``
             ``pna_core_fast.spef`` ``pna_slice_fast.spef``
Constraints  ``pna_core_func.sdc``  ``pna_slice_func.sdc``  one file a mode (section 5)
             ``pna_core_shift.sdc`` ``pna_slice_shift.sdc``
============ ====================== ======================= ==========================================

1.2 Corners
-----------

The timing views and parasitics are given at the three corners below. Setup
is signed off at the slow corner and hold at the slow and fast corners, with
5% on-chip variation on cells and wires. Power, IR drop and clock slew are
judged at the typical corner.

====== ================= ================= ==========================
View   Cells             SRAMs             Judged there
====== ================= ================= ==========================
slow   slow_1p08V_125C   slow_1p08V_125C   setup and hold
typ    typ_1p20V_25C     typ_1p20V_25C     power, IR drop, clock slew
fast   fast_1p32V_m40C   fast_1p32V_m55C   hold
====== ================= ================= ==========================

The kit has no SRAM view at -40 C, so the fast corner uses its -55 C view.

2. Outline and pins
===================

2.1 Outline
-----------

The outlines and layers of both levels are listed below. Coordinates are in
um from the lower left corner of the die.

===================== ============================ ==========================
Item                  pna_core                     pna_slice
===================== ============================ ==========================
Die                   3,024.00 x 3,024.00 um       890.40 x 1,417.50 um
Core                  2,873.28 x 2,872.80 um       880.80 x 1,409.94 um
Core origin           (75.36, 75.60)               (4.80, 3.78)
Signal routing        Metal2 to TopMetal1          Metal2 to Metal5
Supply grid           Metal1, Metal5, TopMetal1    Metal1, Metal5, TopMetal1
                      and TopMetal2
Signal pins           Metal3 and Metal5            Metal3, east edge
Supply pins           TopMetal2 taps               TopMetal1 straps
===================== ============================ ==========================

The supply pins of the slice are eleven VDD and eleven VSS straps, 6 um
wide on a 90 um pitch. The top places the slices as the specification gives
(section 7.2), with their port edges facing the spine.

2.2 Signal pins
---------------

Each signal pin of the top is a 0.72 um by 0.20 um rectangle at the die
edge, on Metal3 or Metal5. All of them lie on the west and east edges,
between y = 1,468.74 um and y = 1,555.26 um, at the mouth of the channel
between the two slices of each column. The north and south edges carry only
the supply taps. The pin groups are listed below from south to north.

====== =========================================== ======================== ===============
Edge   Ports                                       y (um)                   Layers
====== =========================================== ======================== ===============
west   ``smp_valid``, ``smp_data[31:0]``           1,493.10 to 1,510.74     Metal3, Metal5
west   ``clk``                                     1,511.58                 Metal3
west   ``rst_n``                                   1,513.26                 Metal3
west   ``smp_data[63:32]``                         1,516.62 to 1,555.26     Metal3, Metal5
east   ``scan_in``, ``scan_out``, ``scan_en``,     1,468.74 to 1,509.90     Metal3, Metal5
       ``test_mode``, ``status``, ``irq``
east   ``presetn``                                 1,512.42                 Metal3
east   ``pclk``                                    1,513.26                 Metal3
east   ``apb_*``                                   1,514.10 to 1,555.26     Metal3, Metal5
====== =========================================== ======================== ===============

2.3 Routing over the block
--------------------------

No layer is free over the block, so chip routing must treat the whole
outline as a blockage on Metal1 to TopMetal2. Below TopMetal2 the core is
filled by the signal routing of both levels and by the grids of the slices
and SRAMs. On TopMetal2 a ring of two 20 um lines closes the core on all four
sides (VSS from 15.36 to 35.36 um inside the die edge, VDD from 40.36 to
60.36 um), and pairs of 12 um straps (VDD and VSS, 5 um apart) cross the
core from west to east on an 80 um pitch. A chip wire could reach the 51 um
gaps between the pairs only by crossing the ring.

The ring stands 15.36 um inside the die edge, so chip TopMetal2 lines
outside the outline keep the 5 um that the kit requires beside lines wider
than 5 um over 50 um (TM2.bR). The VDD and VSS taps of each pair stand 10 um
apart, so feeds of the taps' width can run side by side to them.

3. Supply
=========

3.1 Taps
--------

Each rail has six taps on TopMetal2, three on the north edge and three on
the south, near a quarter, half and three quarters of the die width. They are
the block's only supply pins, and all twelve must be connected. Each tap is
20 um wide. A VDD tap reaches 10.6 um into the die and a VSS tap 15.6 um.

The taps and their currents at the peak-workload power of F6 are listed
below. The current of a tap is the sum of the branch currents at its feed
point in the static analysis of F6, which holds the taps at the ideal supply.
The six currents of each rail add up to 84.65 mA (101.6 mW at 1.2 V).

===== ====== ==================== ============ ============
Rail  Edge   x (um)               Current      At 1.25 x
===== ====== ==================== ============ ============
VDD   north  736.00 to 756.00     11.2 mA      14.0 mA
VDD   north  1,492.00 to 1,512.00 18.6 mA      23.2 mA
VDD   north  2,248.00 to 2,268.00 11.9 mA      14.9 mA
VDD   south  736.00 to 756.00     11.5 mA      14.4 mA
VDD   south  1,492.00 to 1,512.00 19.3 mA      24.1 mA
VDD   south  2,248.00 to 2,268.00 12.2 mA      15.2 mA
VSS   north  766.00 to 786.00     10.0 mA      12.5 mA
VSS   north  1,522.00 to 1,542.00 22.8 mA      28.5 mA
VSS   north  2,278.00 to 2,298.00 9.6 mA       12.0 mA
VSS   south  766.00 to 786.00     7.9 mA       9.9 mA
VSS   south  1,522.00 to 1,542.00 24.2 mA      30.3 mA
VSS   south  2,278.00 to 2,298.00 10.1 mA      12.7 mA
===== ====== ==================== ============ ============

The middle taps carry the most. The busiest, the middle VSS tap on the
south edge, carries 30.25 mA at 1.25 times the peak current, which needs
3.2 um of TopMetal2 at the derated limit of 9.6 mA/um (specification,
section 9.3). A feed of the full 20 um tap width uses about a sixth of that
limit. A chip grid that feeds the taps unequally will shift these shares.

3.2 Power, drop and electromigration
------------------------------------

The peak-workload power of the block is 101.6 mW at the typical corner (F6),
in which each slice counts 15.29 mW from its own run (F5). The static drops
of each level and their sum are listed below, in percent of 1.2 V, against
the shares of the 2% budget that the specification gives (section 9.2).

===== =========== ========= ========== ============= ===============
Rail  Level       Drop      At 1.25 x  Budget        Run
===== =========== ========= ========== ============= ===============
VDD   pna_core    0.489%    0.611%     1.25%         F6
VDD   pna_slice   0.024%    0.030%     0.75%         F5
VDD   both                  0.642%     2.0%          check-ir-budget
VSS   pna_core    0.377%    0.471%     1.25%         F6
VSS   pna_slice   0.043%    0.054%     0.75%         F5
VSS   both                  0.524%     2.0%          check-ir-budget
===== =========== ========= ========== ============= ===============

The analysis holds the taps at 1.2 V, so the drop of the chip grid up to
the taps comes on top of these figures. At 1.25 times the peak current the
busiest supply wire of the top uses 43.3% of its derated limit (Metal1), and
TopMetal2 and TopVia2 at the taps use at most 8.9% and 8.0% (``check-em`` on
F6). The busiest wire of the slice uses 32.8% (Metal1, on F5).

4. Clocks
=========

4.1 Clock pins and trunk
------------------------

``clk`` enters on the west edge and ``pclk`` on the east edge, both at the
middle of the die height (section 2.2). The ``clk`` trunk runs from the pin
through the west channel to a root buffer at the die centre, and from there
to each slice's clock pin and to the top's own tree. From the pin to each
slice's clock pin it is routed at twice the minimum width and spacing
(specification, section 8). The ``pclk`` tree clocks only the 88 APB-side
registers near the east edge.

The clocks are timed as listed below, with a 50% duty cycle. The
uncertainties must cover the jitter of the chip's clock sources.

====== =========== ========== ================== =================
Clock  func        shift      Setup uncertainty  Hold uncertainty
====== =========== ========== ================== =================
clk    8.51 ns     40 ns      0.25 ns            0.05 ns
pclk   20 ns       40 ns      0.6 ns             0.05 ns
====== =========== ========== ================== =================

4.2 Insertion delay
-------------------

The insertion delays from the clock pins are listed below in ns. The mean
is taken over the registers on port paths, as F5 and F6 report it, and is
the arrival from which the port budgets count (section 5). The ranges cover
all registers of the top and of the four slices, as the latest arrival with
the 5% late derate (``check-clock-tree`` on the layouts of F5 and F6, which
reads the slow and fast corners only). The shift mode has the same figures.

====================================== ================ ========== ================ ================
Path                                   slow             typ        fast             Run
====================================== ================ ========== ================ ================
``clk`` pin to top port registers      1.952            1.274      0.885            F6
``pclk`` pin to port registers         1.126            0.709      0.472            F6
slice ``clk`` pin to port registers    1.153            0.739      0.507            F5
``clk`` pin to each register           2.010 to 2.307   not run    0.890 to 1.066   check-clock-tree
``pclk`` pin to each register          1.176 to 1.220   not run    0.494 to 0.519   check-clock-tree
``clk`` pin to the slice clock pins    0.886 to 0.896   not run    0.418 to 0.429   check-clock-tree
====================================== ================ ========== ================ ================

The registers on port paths are clocked within 0.164 ns of their mean at the
slow corner, and the worst clock slew is 64.6 ps at the typical corner (F6).

4.3 Crossings between clk and pclk
----------------------------------

``clk`` and ``pclk`` are asynchronous, and the chip needs no phase relation
between them. The APB slave runs on ``pclk`` and the register file on
``clk``. A four-phase request and acknowledge handshake crosses between them
through two-stage synchronizers. The address, write data and direction are
held in ``pclk`` registers while the request is high, and the read data in
``clk`` registers while the acknowledge is high, so they are stable when the
other domain samples them. Each reset reaches the other domain through a
plain two-stage synchronizer and clears only that domain's end of the
handshake (section 6).

The constraints bound each crossing path to one period of its capturing
clock, without clock latency and without a hold check. F6 found 88
crossings, all of these kinds and each listed with its reason.

5. Port budgets
===============

The port budgets of the top are listed below by mode. A budget is the
chip's share of a port path, given as the external delay counted from the
mean clock arrival at the block's port registers (section 4.2). A chip
register clocked at that arrival has the whole budget for its clock-to-output
or setup time and the wire.

================ ====== ===== ========== ========== ================================================
Group            Clock  Dir   func       shift      Ports
================ ====== ===== ========== ========== ================================================
sample stream    clk    in    3.4 ns     3.4 ns     ``smp_valid``, ``smp_data``
status           clk    out   4.7 ns     4.7 ns     ``irq``, ``status``
APB requests     pclk   in    9.0 ns     9.0 ns     ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
                                                    ``apb_paddr``, ``apb_pwdata``
APB replies      pclk   out   9.0 ns     9.0 ns     ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
scan inputs      clk    in    1.702 ns   8.0 ns     ``scan_en``, ``test_mode``, ``scan_in[15:0]``
scan outputs     clk    out   1.702 ns   8.0 ns     ``scan_out[15:0]``
chain 16 input   pclk   in    1.702 ns   8.0 ns     ``scan_in[16]``
chain 16 output  pclk   out   1.702 ns   8.0 ns     ``scan_out[16]``
================ ====== ===== ========== ========== ================================================

The minimum delay of each port is 0.0 ns. The scan ports take a fifth of
the ``clk`` period of each mode. ``rst_n`` and ``presetn`` have no clock,
and each path from them is bounded by one ``clk`` period of the mode
(8.51 ns in func, 40 ns in shift), without a hold check.

The analysis drives each input with an sg13g2_buf_4 and loads each output
with 10 fF (20 fF on ``irq`` and ``status``). A long chip wire from an output
therefore needs a buffer near the pin. In F6 the worst port path is the
``status`` output, with +0.861 ns of setup slack at the slow corner, which is
also the worst setup path of the top.

Inside the top, each slice port has 4.0 ns on either side in both modes,
against ``clk``, and is driven and sampled by a register of the top.

6. Resets
=========

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. A reset is asserted asynchronously and released
through a two-stage synchronizer on its own clock. The two resets are
independent. Either can be asserted alone or with the other, in either
order, with the effects that the specification gives (section 2.1).

Each reset must be held for at least 100 ns with both clocks running. That
covers four ``pclk`` periods and eleven ``clk`` periods, so both
synchronizers and every pipeline see the reset. The testbench applies resets
of exactly this length, alone and together, at 3 ns steps through APB reads
and writes (``test=reset_sweep``, passed in F6).

While the core reset is seen in the ``pclk`` domain, an APB transfer ends in
its first access cycle with ``apb_pslverr`` high and has no effect. Software
can therefore read ID (0x504E4101) after the core reset until it returns
without an error.

7. Test mode
============

7.1 Entry and exit
------------------

Both levels have full scan. Scan shift runs with ``scan_en`` and
``test_mode`` at 1 and both clocks at 40 ns (25 MHz). ``test_mode`` bypasses
the reset synchronizers, so each flop takes its reset straight from
``rst_n`` or ``presetn``, and it may change only while both resets are
asserted. In functional mode ``scan_en`` and ``test_mode`` must be held at
0, and ``scan_in`` is then ignored.

The sequence below was simulated on the routed netlists of F5 and F6 without
cell delays (``sim-scan-shift``).

===== ================================================================ ==========
Step  Action                                                           Then wait
===== ================================================================ ==========
1     assert ``rst_n`` and ``presetn``                                 100 ns
2     set ``test_mode`` to 1                                           100 ns
3     release both resets and set ``scan_en`` to 1                     80 ns
4     shift, with each ``scan_in`` changed on the falling edge of its
      clock
5     set ``scan_en`` to 0, then assert both resets                    100 ns
6     set ``test_mode`` to 0                                           100 ns
7     return the clocks to their functional rates and release both
      resets
===== ================================================================ ==========

ID then read back as 0x504E4101 without an error.

7.2 Scan chains
---------------

The 17 chains are listed below. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 15 each hold a segment of top flops followed by
one slice chain of 880 flops, and chain 16 holds the ``pclk`` flops. No chain
inverts or changes clock domain.

========== ====== =========== ====================== ========
Chains     Clock  Top flops   Slice chains           Length
========== ====== =========== ====================== ========
0 to 3     clk    226         ``u_slice0``, 0 to 3   1,106
4          clk    225         ``u_slice1``, 0        1,105
5 to 7     clk    226         ``u_slice1``, 1 to 3   1,106
8          clk    225         ``u_slice2``, 0        1,105
9 to 11    clk    226         ``u_slice2``, 1 to 3   1,106
12 to 15   clk    226         ``u_slice3``, 0 to 3   1,106
16         pclk   88          none                   88
========== ====== =========== ====================== ========

The chains hold 17,782 stages in all, one for each scan flop (3,702 in the
top and 3,520 in each slice), as ``sim-scan-shift`` measured them.

8. Estimates
============

The figures below rest on estimates or on analyses that leave something out.

* Power is taken at the typical corner, with activity from the workload run
  (``test=workload``) simulated without cell delays, so glitch power is left
  out.
* The top counts each slice with the power of its own run (15.29 mW, F5),
  not with activity from its place in the top, and each SRAM by its typical
  Liberty model.
* IR drop and the tap and wire currents are static, with the taps as ideal
  supplies. Dynamic drop was not analysed, and the block holds no decoupling
  cells.
* The drops of the two levels are added as if their worst points met
  (``check-ir-budget``).
* The top's sign-off times each slice by its Liberty views, which were
  written from one extraction at nominal RC, and gives +0.861 ns of setup
  slack (F6). Flat timing, which reads each level's own extraction at each
  corner, gives +0.581 ns of setup and +0.057 ns of hold slack
  (``flat-timing`` on F5 and F6).
* At the fast corner the SRAMs are timed by the kit's view at -55 C, while
  the cells are timed at -40 C.

9. Open items
=============

Both levels pass the sign-off command (F5, F6), but the design is not yet
signed off as a whole. The open items and the limits of what was run are
listed below.

* Two of the nine trunk nets miss twice the minimum width or spacing
  outside the router's pin-access stubs (``check-clock-trunk``). The ``clk``
  port wire runs a 2.1 um Metal4 stub 0.215 um from the ``rst_n`` pin, where
  0.42 um is needed, and ``clk_root`` has a 70 nm Metal5 taper at a via. The
  four slice branches pass. The item stands in ``signoff/pending``.
* The top's DRC ran without the kit's extra rules, which the slice passed in
  F5. Metal density was checked at neither level. The block holds filler
  cells but no metal fill, so the chip's fill and density check must cover
  it.
* Scan capture (``scan_en`` at 0 with ``test_mode`` at 1) is neither timed
  nor simulated.
* The kit's SRAMs enter DRC and LVS as black boxes. The top's DRC and LVS in
  F6 check each slice at its edge only, since F5 checked its inside.
* The sign-off runs judge the layouts, not the hand-off views. F6 read the
  slice's LEF, GDS and Liberty views, and no other view was compared with
  its layout.
* Register skew and insertion delay are reported but have no limit in the
  specification.
* ``make signoff`` was not run in one piece. Its steps were run separately on
  the same commit.
* The block has not been placed in a chip, and no chip flow has read its
  views.
