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

The block described here is release 1.4. Its function is that of the
frozen RTL with the changes of ECO 1 and ECO 2 (section 1.4). The top is
synthesized from that RTL and laid out anew with release 1.1's outline,
pin table, power grid, taps and clock trunk, so that it replaces the top of
releases 1.1 to 1.3 in place. The slice is not changed, and its layout
equals release 1.3's byte for byte. The figures of this document come from
run R9 of the runs table (*Genesee-PNA runs*, section 1), ``make signoff``
of commit 550eb52 on a fresh clone. R9 built both levels of both speed
grades from synthesis to GDS and judged each by its whole sign-off run. It
also ran the power and IR runs at the fast corner (``make reports-fast``)
and the project's own checks and reports, which are named here by their
make targets. Every sign-off run and view times the cells by the kit's
cell library, revision 0.1.4. The ports and registers are specified in
*Genesee-PNA interface*, and the function, floorplan and clocking in
*Genesee-PNA multi-tone phase noise analyzer core* (the specification).

1.1 Views
---------

``make views`` builds the hand-off views of both levels, lists the 22 files
and fails on a missing or empty one. The GDS of each level is
``build/NAME/final.gds``, and the other views stand in
``build/NAME/views/`` under the names below, where NAME is ``pna_core`` or
``pna_slice``.

============ ========================== ===================================================
View         File                       Content
============ ========================== ===================================================
Layout       ``final.gds``              GDS of the level, the top's with the slices and
                                        SRAMs in it
Abstract     ``NAME.lef``               outline, pins and obstructions
Timing       ``NAME_slow.lib``          one Liberty model a corner, timed with the
             ``NAME_typ.lib``           kit's cell library 0.1.4, the top's with the slices
             ``NAME_fast.lib``          by their own model of the same corner
Netlist      ``NAME.v``                 final netlist without filler and decap cells, with
                                        the slices as instances in the top
Parasitics   ``NAME_slow.spef``         OpenROAD's extraction of the final DEF, made as
             ``NAME_typ.spef``          the sign-off makes its own, with the capacitance
             ``NAME_fast.spef``         scaled to the corner (section 1.2)
Constraints  ``NAME_func.sdc``          stand-alone constraints, one file a mode for all
             ``NAME_shift.sdc``         three corners (section 5)
============ ========================== ===================================================

A stand-alone SDC file sources no other file. Each port budget in it is
resolved into a fixed reference register, the one nearest the mean clock
arrival at all three corners, so the file is valid only with the final
netlist of its level (``NAME.v``). The views folder also holds the
extraction from which the corner files are scaled (``NAME_nominal.spef``),
and the netlist, constraints and extraction that the final stage writes for
its own reports (``NAME.spef`` and ``NAME.sdc``). None of them is a hand-off
view.

The views that chip integration reads are committed in ``views/pna_slice/``
and ``views/pna_core/``. They are listed below.

=========================== ==================================================
File                        Content
=========================== ==================================================
``NAME.lef``                abstract
``NAME_slow.lib``,          timing views
``NAME_typ.lib``,
``NAME_fast.lib``
``NAME_func.sdc``,          stand-alone constraints
``NAME_shift.sdc``
``NAME_spares.csv``         spare-cell map (instance, master, location and
                            island)
=========================== ==================================================

Every file begins with a header that names the script that wrote it:
``flow/views.tcl`` for the slice's abstract and timing views,
``flow/pna_core/views.tcl`` for the top's, ``flow/sdc.tcl`` for the
constraints and ``flow/spare_cells.tcl`` for the spare-cell maps. The build
writes the header itself and leaves out every time stamp, so two builds of
one layout give equal files. ``make views-commit`` copies the files from
the build into ``views/`` and fails on a file without that header. Each
whole sign-off run compares the committed abstract and timing views of its
level with the ones it has just built, and fails where the LEF differs or a
Liberty figure differs by more than 1% and 0.5 ps. In R9 the committed
files of both levels equal the ones that R9 built, byte for byte.

The timing views must be read with propagated clocks. Each clock pin
carries the block's insertion delay as a clock tree path, and with an ideal
clock the timer takes that delay off the required time of every input
(about 1 ns at the slice's slow corner). The setup and hold checks at the
inputs include the 5% on-chip variation of the constraints. The
clock-to-output arcs include none, so the chip's timing must derate them as
it derates its own cells, as the top's sign-off does with the slice. Each
pin presents the capacitance of its whole routed net as one load.

Each timing view is placed alone in a harness with the constraints of its
level (clocks, uncertainty, derates, driving cells and loads), with each
port's external delay taken from the sign-off timing of that port, and
timed at each corner in func mode, one corner a session. The sign-off
timing is read in OpenSTA from the sign-off's own extraction and libraries,
which gives the worst slack of its reports. ``make compare-views`` runs this
comparison and fails where a port group differs by more than 20 ps. The
worst difference from the sign-off timing of the same paths in R9 is
listed below for each port group, over the three corners, in ps. A
positive difference means that the view gives more slack than the
sign-off.

=========== ============================ ========== ==========
Level       Port group                   Setup      Hold
=========== ============================ ========== ==========
pna_slice   ``bin_*``                    +1.6       -2.0
pna_slice   ``nxt_*``                    +1.4       -1.7
pna_slice   ``ctl_*``                    +1.0       -1.8
pna_slice   ``acc_req``, ``acc_addr``    +1.4       -1.8
pna_slice   ``acc_valid``, ``acc_data``  -2.8       +1.6
pna_slice   ``evt_*``                    -2.7       +1.7
pna_slice   ``rst_n``                    -2.0       +0.8
pna_slice   scan ports                   -2.3       -2.6
pna_core    ``smp_*``                    +3.0       -3.5
pna_core    APB requests                 +2.7       -3.6
pna_core    APB replies                  -5.2       +3.8
pna_core    ``irq``, ``status``          -8.4       +2.2
pna_core    scan chains 0 to 15          -9.8       -5.3
pna_core    scan chain 16                -4.5       +2.7
=========== ============================ ========== ==========

The slice's views agree with its sign-off within 2.8 ps and the top's
within 9.8 ps. The ``pclk`` groups of the top (the APB groups and chain
16) agree within 5.2 ps, since a buffer beside the ``pclk`` port drives the
wire to that tree's root (section 4.1), so the net that the view gives as
one load on the pin is short. The ``clk`` groups keep up to 9.8 ps, from
the lumped load of the ``clk`` pin and from the second clock-to-output arc
that each of the top view's outputs carries (section 8). The worst case of
nearly every group lies at the slow corner. The resets of the top are
timed by a path-delay exception alone, which a view cannot carry, and
``scan_en`` and ``test_mode`` are held by case analysis in func mode, so
none of them is compared. Nor are ``apb_paddr[1:0]``, which have no path
to a register in either timing.

``make check-views`` holds each abstract to its netlist and layout, and
reads each stand-alone SDC file alone in fresh timer sessions, with the
netlist and the corner SPEF. The results on the views of R9 are listed
below.

========================== ============================================ ==========================================
Check                      pna_core                                     pna_slice
========================== ============================================ ==========================================
Abstract                   200 signal pins as in the netlist, 67 west   225 signal pins as in the netlist, all
                           and 133 east, on Metal3 and Metal5, six      east on Metal3, ten TopMetal1 straps a
                           TopMetal2 taps a rail, every used layer      rail, every used layer closed (13 items,
                           closed (17 items, pass)                      pass)
Stand-alone SDC            same setup and hold slack as the original    the same (24 items, pass)
                           constraints in both modes at every corner,
                           every port budget unchanged (24 items, pass)
========================== ============================================ ==========================================

1.2 Corners
-----------

The timing views and parasitics are given at the three corners below. Setup
is signed off at the slow corner and hold at the slow and fast corners, with
5% on-chip variation on cells and wires. Power, IR drop, electromigration
and clock slew are judged at the typical corner. Power, IR drop and
electromigration are also judged at the fast corner, where the supply
current is highest. The capacitance column gives the factor on the nominal
extraction's capacitance in each corner's SPEF.

====== ================= ================= ============ ==============================================
View   Cells             SRAMs             Capacitance  Judged there
====== ================= ================= ============ ==============================================
slow   slow_1p08V_125C   slow_1p08V_125C   1.12         setup and hold
typ    typ_1p20V_25C     typ_1p20V_25C     1.00         power, IR drop, electromigration, clock slew
fast   fast_1p32V_m40C   fast_1p32V_m55C   0.88         hold, power, IR drop, electromigration
====== ================= ================= ============ ==============================================

The kit has no SRAM view at -40 C, so the fast corner uses its -55 C view.

1.3 Spare cells and tie cells
-----------------------------

Both levels hold islands of spare cells for metal-only fixes
(specification, section 7.3): 34 islands in the slice and 106 in the top.
Each island holds two NAND2, two NOR2, two inverters, a MUX2, an XOR2, an
AOI21, an OAI21, a buffer and a scan flop with reset, with every input tied
by the island's own tie cells and every output open. The flop's clock pin
hangs on the ``clk`` register tree, so a fix that uses it changes no tree.
The island among the top's APB registers holds two more flops on ``pclk``.
Every placed cell lies within 150 um of an island's centre. The spares are
named ``spare_ISLAND_KIND_N`` and are listed with master, place and
orientation in ``views/NAME/NAME_spares.csv``. The spare flops are on no
scan chain, so a fix that uses one must accept the loss of test coverage of
its cone or reach a chain as well.

A fix is drawn by connecting the spare's inputs and output in metal and
taking the inputs off their tie cells. A tie cell drives at most 8 pins of
its island, so a fix can leave the other pins tied. Outside the islands
each tie cell drives at most 8 pins within 50 um, with no buffer on the
net, and these nets are kept from timing repair.

No spare is in use in release 1.4, and neither map marks one. The top was
placed anew, so its islands stand at new places. ``make check-spares``
holds every spare and tie cell of both levels to its map and to the rules
above. In R9 it passed on both levels. The
top's farthest logic cell lies 134.3 um from an island's centre and its
farthest tied pin 37.0 um from its tie cell (132.3 um and 36.8 um in the
slice).

1.4 ECO 1 and ECO 2
-------------------

Release 1.4 implements two changes to the frozen RTL, each a patch in
``eco/`` that make applies to a copy of the sources, from which the tops of
both grades are synthesized (specification, sections 13 and 15). Both lie
in the top, and the slice is not changed. What each changes at the ports is
listed below. The registers are specified in *Genesee-PNA interface*,
section 3.

======= ======== ================================================================
Change  Release  Seen at the ports
======= ======== ================================================================
ECO 1   1.2      ID reads 0x504E4102. A CLEAR also zeroes IRQ_STATUS, so that
                 ``irq`` falls one cycle after a CLEAR unless an event came in
                 the clear's cycle.
ECO 2   1.4      Slice 3 sets its offset frame bit of IRQ_STATUS (bit 3) 8,009
                 cycles after FRAME_TOGGLE, as slice 2 does, for every fill,
                 the last before the stream stops included. Before, the bit
                 came one channelizer frame later, and never for that last
                 fill.
======= ======== ================================================================

ECO 2 keeps the ID, so software cannot tell release 1.4 from releases 1.2
and 1.3 by it. The views of release 1.4 differ from release 1.3's as listed
below.

=================== ===================================================================
View                Change in release 1.4
=================== ===================================================================
``pna_core.lef``    pins, outline and obstructions unchanged
                    (``compare_lef_pins.py`` of R9's abstract against release
                    1.3's: 202 pins, 212 pin shapes), antenna figures from the
                    new routing
``pna_core_*.lib``  new, from the new layout
``pna_core_*.sdc``  new, each port budget resolved into a register of the new
                    netlist
``pna_core.v``,     new netlist and extraction
SPEF
top GDS             new at every layer, with the same outline, pins, taps, power
                    grid and clock trunk
``pna_core_spares`` new places, no spare in use
slice views         none
=================== ===================================================================

2. Outline and pins
===================

2.1 Outline
-----------

The outlines and layers of both levels are listed below. Coordinates are in
um from the lower left corner of the die.

===================== ============================ ============================
Item                  pna_core                     pna_slice
===================== ============================ ============================
Die                   3,024.00 x 3,024.00 um       890.40 x 1,417.50 um
Core                  2,873.28 x 2,872.80 um       880.80 x 1,409.94 um
Core origin           (75.36, 75.60)               (4.80, 3.78)
Signal routing        Metal2 to TopMetal1          Metal2 to Metal5
Supply grid           Metal1, Metal5, TopMetal1    Metal1, Metal5, TopMetal1
                      and TopMetal2
Signal pins           200, Metal3 and Metal5,      225, Metal3, east edge
                      west and east edges
Supply pins           six TopMetal2 taps a rail    ten TopMetal1 straps a rail
Obstructions          whole die, Metal1 to         whole die, Metal1 to
                      TopMetal2                    TopMetal1
===================== ============================ ============================

The supply straps of the slice are 6 um wide and run the height of the
core. The straps of each rail are on a 90 um pitch, and the VDD and VSS
straps alternate 45 um apart. The top places the slices as the
specification gives (section 7.2), with their port edges facing the spine.

2.2 Signal pins
---------------

The top has 202 pins, the 200 signal pins and the two supply pins of
section 3.1. Every signal pin except ``clk`` is a 0.72 um by 0.20 um
rectangle at the die edge, 103 of them on Metal3 and 96 on Metal5. Pins of
the two layers share tracks on a 0.84 um pitch. ``clk`` is a fixed Metal5
pin 0.40 um wide, drawn from the die edge to x = 2.665 um and centred on
y = 1,512.00 um (section 4.1).

All signal pins lie on the west and east edges, between y = 1,468.74 um and
y = 1,555.26 um, around the mouth of the channel between the two slices of
each column. The north and south edges carry only the supply taps. The pin
groups are listed below from south to north, with the centre of each pin.

====== =========================================== ======================== ===============
Edge   Ports                                       y (um)                   Layers
====== =========================================== ======================== ===============
west   ``smp_valid``, ``smp_data[31:0]``           1,493.10 to 1,508.22     Metal3, Metal5
west   ``clk``                                     1,512.00                 Metal5
west   ``rst_n``                                   1,515.78                 Metal3
west   ``smp_data[63:32]``                         1,518.30 to 1,555.26     Metal3, Metal5
east   ``scan_in``, ``scan_out``, ``scan_en``,     1,468.74 to 1,509.90     Metal3, Metal5
       ``test_mode``, ``status``, ``irq``
east   ``presetn``                                 1,510.74                 Metal3
east   ``pclk``                                    1,513.26                 Metal3
east   ``apb_*``                                   1,514.10 to 1,555.26     Metal3, Metal5
====== =========================================== ======================== ===============

The west edge holds 67 pins and the east edge 133. Every pin keeps the
place, size and layer that release 1.0 gave it (``flow/pna_core/pins.csv``).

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
In R9 ``check-tm2-spacing`` found no pair among the top's 43 TopMetal2
parts wider than 5 um that runs closer than 5 um for over 50 um.

3. Supply
=========

3.1 Taps
--------

Each rail has six taps on TopMetal2, three on the north edge and three on
the south, near a quarter, half and three quarters of the die width. They are
the block's only supply pins, and all twelve must be connected. Each tap is
20 um wide. A VDD tap reaches 10.6 um into the die and a VSS tap 15.6 um.

The taps and their currents at the peak workload in R9 (section 3.2) are
listed below at the typical corner and at the fast corner, where the current
is highest. The current of a tap is the sum of the branch currents at its
feed point in the static analysis, which holds the taps at the ideal supply.
The column at 1.25 times takes the fast corner's current. The last column
gives that current as a share of the derated limit of the narrowest wire in
the block that carries the whole of it. For a VDD tap this is the 20 um
TopMetal1 bridge that passes under the VSS ring (180 mA), and for a VSS tap
its own 20 um TopMetal2 stub (192 mA).

===== ====== ==================== ========== ========== ========== ==========
Rail  Edge   x (um)               typ (mA)   fast (mA)  At 1.25 x  Wire use
===== ====== ==================== ========== ========== ========== ==========
VDD   north  736.00 to 756.00     12.80      14.44      18.05 mA   10.0%
VDD   north  1,492.00 to 1,512.00 22.53      25.42      31.78 mA   17.7%
VDD   north  2,248.00 to 2,268.00 13.69      15.45      19.31 mA   10.7%
VDD   south  736.00 to 756.00     12.02      13.57      16.96 mA   9.4%
VDD   south  1,492.00 to 1,512.00 19.01      21.45      26.81 mA   14.9%
VDD   south  2,248.00 to 2,268.00 12.76      14.40      18.00 mA   10.0%
VSS   north  766.00 to 786.00     11.54      13.01      16.27 mA   8.5%
VSS   north  1,522.00 to 1,542.00 30.33      34.23      42.79 mA   22.3%
VSS   north  2,278.00 to 2,298.00 11.10      12.53      15.66 mA   8.2%
VSS   south  766.00 to 786.00     7.39       8.34       10.42 mA   5.4%
VSS   south  1,522.00 to 1,542.00 21.73      24.51      30.64 mA   16.0%
VSS   south  2,278.00 to 2,298.00 10.73      12.10      15.12 mA   7.9%
===== ====== ==================== ========== ========== ========== ==========

The six currents of each rail add up to 92.82 mA at the typical corner and
104.72 mA at the fast corner. The middle taps carry the most. The busiest,
the middle VSS tap on the north edge, carries 42.79 mA at 1.25 times the
fast corner's current, which needs 4.5 um of TopMetal2 at the derated limit
of 9.6 mA/um (specification, section 9.3). The tap's own stub and a feed of
the full 20 um tap width use under a quarter of that limit. A chip grid that
feeds the taps unequally will shift these shares.

3.2 Power, drop and electromigration
------------------------------------

The peak-workload power of R9 is listed below at both corners. It is
averaged over the workload run (``test=workload``) from 160,000 ns to the
run's end at 434,420 ns in the top and 434,980 ns in the slice. By then the
first offset frame has passed, so every slice transforms and the
accumulators are read over APB, which is the peak workload of the
specification (section 9.2). The top counts each slice with the power of the
slice's own run at the same corner.

======================== ============== ================
Part                     typ_1p20V_25C  fast_1p32V_m40C
======================== ============== ================
Standard cells of top    32.19 mW       39.61 mW
SRAMs of top             12.40 mW       16.16 mW
Four slices              66.93 mW       82.99 mW
Block                    111.52 mW      138.76 mW
One slice, its own run   16.73 mW       20.75 mW
======================== ============== ================

The static drops of each level and their sum are listed below, in percent of
the corner's supply (1.2 V typical, 1.32 V fast), against the shares of the
2% budget that the specification gives (section 9.2). The sums are those of
``check-ir-budget`` and of its fast-corner run in ``make reports-fast``.

===== =========== ========== ========== ============== ============== ========
Rail  Level       typ        fast       typ at 1.25 x  fast at 1.25 x Budget
===== =========== ========== ========== ============== ============== ========
VDD   pna_core    0.592%     0.600%     0.740%         0.750%         1.25%
VDD   pna_slice   0.072%     0.072%     0.090%         0.090%         0.75%
VDD   both                              0.829%         0.839%         2.0%
VSS   pna_core    0.469%     0.474%     0.586%         0.593%         1.25%
VSS   pna_slice   0.050%     0.049%     0.062%         0.062%         0.75%
VSS   both                              0.648%         0.655%         2.0%
===== =========== ========== ========== ============== ============== ========

The top's worst drop lies at the die centre, among the buffers of the
``clk`` root and the top's own tree. It is 7.10 mV on VDD and 5.62 mV on
VSS at the typical corner, and 7.92 mV and 6.26 mV at the fast corner. The
slice's worst drop lies at a decap cell on its west edge (VDD) and at one in
its south-east corner (VSS). The sums above add the two levels' worst drops
as if they met. Adding instead the top's drop at the worst slice instance
(``u_slice2``) to the slice's own worst drop gives 0.703% (VDD) and 0.560%
(VSS) at the typical corner and 0.719% and 0.572% at the fast corner, at
1.25 times. The analysis holds the taps at the supply voltage, so the drop
of the chip grid up to the taps comes on top of these figures.

The worst electromigration items at 1.25 times the peak current are listed
below, as shares of the LEF's DC limits derated to 60% (``check-em`` and its
fast-corner run). No item of either level is over its limit, and every layer
and via not listed stays below 4% at both corners.

=========== ========== ============================================ ====== ======
Level       Layer      Item                                         typ    fast
=========== ========== ============================================ ====== ======
pna_slice   Metal1     VSS at (213.8, 956.7) um                     34.9%  38.3%
pna_core    Metal1     VSS rail at (1548.0, 1504.4) um              57.7%  61.4%
pna_core    Via1-Via4  VSS rail's stack at (1479.5, 1504.4) um      8.5%   9.1%
pna_core    TopMetal1  bridge of the middle VDD tap, north edge     15.6%  17.7%
pna_core    TopMetal2  middle VSS tap, north edge, at the ring      10.1%  11.3%
pna_core    TopVia2    middle VDD tap, north edge                   9.4%   10.6%
=========== ========== ============================================ ====== ======

The top's worst Metal1 items are two pieces of the VSS rail at
y = 1,504.44 um in the spine, at x = 1,544.5 to 1,548.2 um, between the
buffers of the ``clk`` root and the rail's via stack at x = 1,549.5 um. The
analysis takes them at the rail's drawn width of 0.44 um. The cause of the
figure was not traced further.

In the analysis each VSS tap is fed at a node next to the ring, so the
part of its stub toward the die edge carries no current, and ``check-em``
judges the tap's TopMetal2 only where it joins the ring. A chip feed that
enters the stub from the die edge passes the whole tap current through the
stub's 20 um width, which section 3.1 counts.

The slice's TopMetal1 straps are its ideal feed in its own run, so they
carry no current there. Its busiest supply pin, the VDD strap at
x = 339.8 um, carries 2.99 mA at 1.25 times the fast corner's current, 5.5%
of the derated limit of the 6 um strap.

3.3 Decoupling
--------------

Both levels hold the kit's decap cells, placed ahead of detailed routing
wherever one fits: 40,744 in each slice and 182,140 in the top. With the
fill-cap cells inside the SRAMs, the block holds 12.07 nF of on-die
decoupling at the typical corner and 12.55 nF at the fast corner. At the
peak workload the block draws 895 pC in one ``clk`` cycle at the fast
corner, which would lower VDD by 5.4% if the decoupling alone supplied it,
against the bound of 10% that the specification sets (section 9.4). Each
level meets the bound on its own, the slice at 7.0% and the top's own logic
at 4.1%, the worst of the two corners (``make reports``). This is a sizing
figure, not a droop. The chip's package and board decoupling must cover the
current steps that it leaves out, and dynamic drop across the block was not
analysed.

4. Clocks
=========

4.1 Clock pins and trunk
------------------------

``clk`` enters on the west edge through a fixed Metal5 pin at the trunk's
own width of 0.4 um, on the Metal5 track nearest the middle of the core
(section 2.2). No other pin lies within 3 um of it. The nearest pins,
``smp_data[12]`` and ``smp_data[15]`` below and ``rst_n`` above, are
3.48 um from its edges. ``pclk`` enters on the east edge, also at the
middle of the die height.

The ``clk`` trunk leaves the pin straight along its Metal5 track. It runs
east through the west channel, at y = 1,512 um, and through three buffers
(at x = 77, 436 and 796 um) to a root buffer at the die centre. The root
drives a branch buffer beside each slice's clock pin and the buffer of the
top's own tree. From the pin to each slice's clock pin the trunk is routed
at twice the minimum width and spacing on every layer that it uses, the
port pin included (specification, section 8). Where the router leaves a
narrower shape on a trunk net, other than a stub of at most 1.5 um into a
pin, the final stage draws it at the trunk's width as special wiring of the
net. In R9 it drew five such shapes on the root net (two via patches on
Metal4 and three short pieces on Metal5). ``check-clock-trunk`` passes on
all nine trunk nets. It takes 48 router stubs into buffer and slice pins
narrower than the rule as pin access, the longest 1.400 um. The rule ends
at the block's edge. A chip wire that continues it meets the pin on Metal5
along the same track.

The ``pclk`` tree clocks only the 88 APB-side registers near the east edge
and the two spare flops beside them. Its root buffer lies among them, about
0.58 mm from the port. A buffer (sg13g2_buf_16) beside the port, about
94 um inside the east edge, drives the wire to that root, so the port's own
net is short.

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

The insertion delays from the clock pins in R9 are listed below in ns. The
mean is taken over the registers on port paths, as the sign-off runs report
it, and is the arrival from which the port budgets count (section 5). The
ranges cover all registers of the top and of the four slices, as the latest
arrival with the 5% late derate (``check-clock-tree``, which reads the slow
and fast corners only). The shift mode has the same figures.

====================================== ================ ========== ================ ==========================
Path                                   slow             typ        fast             Source
====================================== ================ ========== ================ ==========================
``clk`` pin to top port registers      2.030            1.310      0.902            sign-off, mean
``pclk`` pin to port registers         1.129            0.718      0.490            sign-off, mean
slice ``clk`` pin to port registers    1.197            0.771      0.530            sign-off, mean
``clk`` pin to each register           1.964 to 2.494   not run    0.873 to 1.175   ``check-clock-tree``
``pclk`` pin to each register          1.189 to 1.234   not run    0.512 to 0.547   ``check-clock-tree``
``clk`` pin to the slice clock pins    0.862 to 0.890   not run    0.397 to 0.425   ``check-clock-tree``
====================================== ================ ========== ================ ==========================

The registers on port paths are clocked within 0.242 ns of their mean at
the slow corner on ``clk`` and within 0.037 ns on ``pclk``. The four slice
clock pins agree within 27 ps, where the check allows 0.05 ns. The worst
slew at a register clock pin at the typical corner is 57.3 ps in the top
and 67.7 ps in the slice, and the worst at any of the 26,040 clock tree
pins is 0.258 ns at the slow corner.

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
clock, without clock latency and without a hold check. R9 found 88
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
therefore needs a buffer near the pin. In R9 the worst port path of the top
is the ``status[3]`` output, with +0.911 ns of setup slack at the slow
corner, and the worst path inside the top, +0.725 ns, runs through the
filter bank's multiplier of channel B (``u_chan.u_filter.sample_b[2]`` to
``product_b_im[30]``).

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
and writes (``test=reset_sweep``, passed on the RTL and on the
synthesized and final netlists in the sign-off runs of R9).

While the core reset is seen in the ``pclk`` domain, an APB transfer ends in
its first access cycle with ``apb_pslverr`` high and has no effect. Software
can therefore read ID (0x504E4102) after the core reset until it returns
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

The sequence below was simulated on the final netlists of release 1.4 (run
R9) without cell delays (``sim-scan-shift``).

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

ID then read back as 0x504E4102 without an error.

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
8 to 11    clk    226         ``u_slice2``, 0 to 3   1,106
12 to 15   clk    226         ``u_slice3``, 0 to 3   1,106
16         pclk   88          none                   88
========== ====== =========== ====================== ========

The chains hold 17,783 stages in all, one for each scan flop (3,703 in the
top and 3,520 in each slice), as ``sim-scan-shift`` measured them on R9.
The spare flops of section 1.3 are on no chain.

8. Estimates
============

The figures below rest on estimates or on analyses that leave something out.

* Power takes its activity from the workload run (``test=workload``)
  simulated without cell delays, so glitch power is left out.
* The top counts each slice with the power of the slice's own run at the
  same corner (16.73 mW typical and 20.75 mW fast), not with activity from its place in the top.
  The slice's run takes the activity of ``u_slice0`` in the top's workload,
  and the other three copies are taken to draw as much. Each SRAM is counted
  by the kit's Liberty model of the corner (section 1.2).
* The fast-corner power run of the top takes each slice's power from the
  slice's own fast-corner run on the same slice layout (``make
  signoff-fast-power``), which refuses a slice run on another layout. The
  top's fast-corner power and drop count the slices by that figure alone,
  so they are estimates.
* IR drop and the tap and wire currents are static, with the taps as ideal
  supplies. Dynamic drop was not analysed. The decoupling of section 3.3 is
  sized by the charge of one cycle (specification, section 9.4), not by a
  dynamic analysis.
* The grid has the same sheet resistance at every corner, so the higher
  resistance of the metal at a 125 C junction is not modelled.
* The drops of the two levels are added as if their worst points met
  (``check-ir-budget``).
* Electromigration is judged on average currents against the LEF's DC
  limits. RMS and peak limits were not applied, and wires inside the cells
  and SRAMs were not judged.
* The corner SPEF files of the views are one extraction of the final DEF by
  OpenROAD, made as the sign-off makes its own, with the capacitance scaled
  by 1.12 (slow), 1.00 (typ) and 0.88 (fast) and the resistance left
  nominal. The kit's own maximum and minimum rule sets were not used,
  because with the router's extractor they gave 2.4 times the nominal
  capacitance.
* The timing views differ from the sign-off timing of the same paths by up
  to 2.8 ps in the slice and 9.8 ps in the top (section 1.1). The ``clk``
  groups of the top differ most, for two reasons. The ``clk`` pin is one
  lumped load, and the view's tables take a ramp at that pin, so the clock
  reaches the view's registers a few ps later than the chip's driver on the
  routed net would bring it. This costs the inputs hold and the outputs
  setup. Every output of the top's view also carries two clock-to-output
  arcs, and the timer takes the slower for setup and the faster for hold.
  Every difference lies below 170 ps of setup (2% of 8.51 ns) and 20 ps of
  hold, so none is open.
* At the fast corner the SRAMs are timed by the kit's view at -55 C, while
  the cells are timed at -40 C.

9. Open items
=============

The slice and the top of release 1.4 passed the sign-off command in R9, the
top with its committed views compared (``rebuilt``) and the slice's run as
its level (``levels``). Every own check passes on both levels.
``signoff/pending`` holds no row. The open items and the limits of what was
run are listed below.

* The top's whole sign-off runs leave out the kit's extra DRC rules, which
  the slice's run includes. They ran on their own on the 117.5 MHz top's
  GDS (run X4, ``make signoff-extra-drc``) and left no marker. X4 read a
  build whose DEF equals R9's byte for byte and whose GDS differs from
  R9's only in its time stamps, with the slices and SRAMs as black boxes.
  On the 135 MHz top's GDS (run X5) one part of the deck was killed by the
  kernel for want of memory while other runs ran beside it, so the extra
  rules are undecided there.
* Metal density was checked at neither level. The block holds filler and
  decap cells but no metal fill, so the chip's fill and density check must
  cover it.
* The router's DC current limits on signal and clock nets are not checked.
  ``check-em`` reads the supply nets alone, so the clock trunk and the signal
  nets have no electromigration check of their own.
* Scan capture (``scan_en`` at 0 with ``test_mode`` at 1) is neither timed
  nor simulated.
* The kit's SRAMs enter DRC and LVS as black boxes. The top's DRC and LVS
  check each slice at its edge only, since the slice's own run checked its
  inside.
* The top's hold slack at the fast corner is +0.035 ns, on a scan chain
  link into the sample input register ``u_sample_input.middle_data[6]``.
* No test case raises an overflow in slices 1 and 3, so the testbench sees
  a CLEAR clear IRQ_STATUS bits 0 to 4 and 6 but not bits 5 and 7. The
  sign-off's equivalence of the layout with the patched RTL covers all
  eight bits.
* The spares take 4.7% of the top's standard-cell area, above the 1 to 2%
  usually given, because the 150 um bound covers the whole spine and both
  channels (specification, section 7.3).
* The slice's worst static drop of 0.090% at 1.25 times is a feature of the
  drop analysis's rail model beside decap cells, not of the metal
  (specification, section 9.2). The reported figure stands.
* The top's worst electromigration figure, 57.7% of the derated limit at
  the typical corner and 61.4% at the fast corner, lies on the Metal1 VSS
  rail in the spine beside the buffers of the ``clk`` root (section 3.2).
  Its cause was not traced.
* R9's ``make signoff`` ended with an error in the table of placed cells
  by class (``make cell-classes``) alone, whose script then had no class
  for the buffer beside the ``pclk`` port and for the 135 MHz top's
  ``test_mode`` input buffer. With the script mended, run R10 repeated the
  whole ``make signoff`` on a fresh clone, built the same layouts byte for
  byte, gave the same figures and passed in one piece.
* Register skew and insertion delay have no limit in the specification.
* The block has not been placed in a chip, and no chip flow has read its
  views.
* The 135 MHz grade has open items of its own (section 10).

10. 135 MHz speed grade
=======================

The 135 MHz grade of the block runs ``clk`` at 7.407 ns in func mode and is
built from the same RTL, with the changes of ECO 1 and ECO 2, as a layout
of its own (specification, section 14). It is a drop-in replacement for
the 117.5 MHz block. Its outline, pins, pin layers, supply taps, power grid
and clock trunk are release 1.1's, and its abstract's pins and outline equal
those of the 117.5 MHz top (``compare_lef_pins.py`` on R9's abstracts). Its
top also has the ``pclk`` port buffer of section 4.1, and its layout
constraints hold ``test_mode`` at 0, so the port gets an input buffer of its
own from the repair stage (specification, section 14.3). Both grades read
the ID 0x504E4102, so the chip must tell them apart by its own means.

The views of the grade are committed in ``views/pna_core_135/`` and
``views/pna_slice_135/``, and are read as section 1.1 describes. In R9 the
committed files equal the ones that R9 built, byte for byte. Its slice is a
layout of its own, with the same outline and clock pin as the 117.5 MHz
slice but its other pins placed anew, so the slice views of the two grades
cannot be mixed. The figures of both grades from the whole sign-off runs of
R9 are listed below.

================================ ================ ================
Figure                           117.5 MHz        135 MHz
================================ ================ ================
``clk`` period, func             8.51 ns          7.407 ns
Setup slack, slow, top           +0.725 ns        +0.587 ns
Setup slack, slow, slice         +1.059 ns        +0.301 ns
Hold slack, fast, top            +0.035 ns        +0.062 ns
Hold slack, fast, slice          +0.082 ns        +0.064 ns
``clk`` pin to port registers    2.030 ns (slow)  2.117 ns (slow)
Slice ``clk`` pin to registers   1.197 ns (slow)  1.169 ns (slow)
Power of the workload, typical   111.52 mW        127.16 mW
Power of one slice, typical      16.73 mW         18.97 mW
Static drop of the top, typical  0.592%           0.695%
Views against sign-off, top      9.8 ps           9.8 ps
Views against sign-off, slice    2.8 ps           4.2 ps
================================ ================ ================

The port budgets of section 5 hold, except the scan ports in func mode,
which take a fifth of the 7.407 ns period (1.481 ns). The budgets count
from the mean clock arrival at the port registers, which is 2.117 ns from
the ``clk`` pin at the slow corner (1.372 ns typical, 0.947 ns fast) and
1.169 ns from the ``pclk`` pin. A chip register clocked at the ``clk`` pin
itself, rather than at that arrival, would take those 2.117 ns from the
4.7 ns of the status and interrupt outputs, more than their setup slack of
+0.587 ns (``status[4]``). The chip's clock tree must therefore reach its
status registers about as late as the block's, as at 117.5 MHz, where the
arrival is 2.030 ns.

The workload draws 14% more power than at 117.5 MHz, close to the ratio of
the clocks (1.149), and the supply currents and drop grow with it. At 1.25
times, both levels' static drops added come to 0.953% of VDD and 0.701% of
VSS at the typical corner and 0.964% and 0.710% at the fast corner, against
2% a rail. The worst electromigration figures are 34.9% of the derated
limit in the slice's Metal1 and 49.7% in the top's Metal1, both at the fast
corner. The two tops were placed separately, and this grade's worst Metal1
figure lies below that of the 117.5 MHz top (61.4%, section 3.2).
``make report-grades`` sets the EM and IR figures of both grades side by
side at both corners and estimates, from the figures measured at 135 MHz,
the clock at which the worst of each would reach its limit: about 272 MHz
for EM (the top's Metal1) and about 280 MHz for the static drop of both
levels added (VDD at the fast corner). From the figures of the 117.5 MHz
grade the same estimate gives about 191 MHz for the top's Metal1. All are
estimates that take every current to grow in proportion to the clock
(specification, section 14.5).

Both levels of the grade passed the sign-off command in R9, with the
committed views compared, and every own check passed on them. The open
items of the grade are listed below, beside those of section 9 that hold
for both grades.

* The top's hold slack at the fast corner is +0.062 ns, on the write data
  of the SRAM ``u_coef.u_mem``.
* The top's worst electromigration figure, 47.0% of the derated limit at
  the typical corner and 49.7% at the fast corner, lies on pieces of the VSS
  rail at y = 1,504.44 um in the spine that the drop analysis takes as
  0.26 um wide. It was not traced further.
* The hold-corner report (``make GRADE=135 hold-corners``) times ideal
  clocks, so it reads -0.040 ns at the slice's SRAM inputs, whose clocks
  lead by 0.3 ns in the layout. The sign-off reads +0.064 ns as the slice's
  worst hold.
