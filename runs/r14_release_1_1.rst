=====================================================================
Run 14: release 1.1, spare cells, decap cells, local ties and views
=====================================================================

Release 1.1 keeps the RTL of a7d6a3b, the outlines, pins and port budgets
of release 1.0, and prepares the layouts of both levels for metal-only
fixes. This record gives the changes, the runs that decided them and the
figures of both releases side by side.

1. Spare cells
==============

A stage after global placement (``flow/spares.tcl``, ``flow/pna_core/
spares.tcl``) lays islands of spare cells, each with two NAND2, two NOR2,
two inverters, a MUX2, an XOR2, an AOI21, an OAI21, a buffer and a scan
flop with reset, and five tie cells of its own (specification, section
7.3). The first layout placed island centres only where the globally placed
netlist had logic within reach. ``make check-spares`` then found 392 cells
of the top up to 505 um from an island, all placed by repair after the
spare stage: port, long-wire, slew and hold buffers on the east edge near
the channel and at the north and south ends of the spine. The islands now
cover every free point of the standard-cell area on a 10 um grid, so that a
cell placed anywhere later is also within reach. The top then needs 106
islands, 4.7% of its standard-cell area, against 34 islands and 1.8% in the
slice. The spare flops stay free for the tree builder, which refuses a sink
kept from change, and are held from change once the tree is built.

The spares are left out of the scan chains, so ``sim-scan-shift`` now
counts the scan flops without the spares.

2. Constant nets
================

In release 1.0 the slice's reset-tie net reached 2,781 flop resets through
509 buffers, and the top gave each tied pin a tie cell. The trees came from
timing-driven global placement, which buffers a large tie net like any
other: at the global placement of the slice the tie drove 4 of its 3,235
loads directly and the rest through 601 buffers and inverters of the
placer's rebuffering. The repair stage (``flow/constant_nets.tcl``) now
takes out every tie cell with the buffers and inverters behind it, keeps
the value that reaches each load, groups the loads in squares of 30 um, and
gives each group of up to 8 loads a tie cell at the centre of their bounding
box. The new nets and ties are kept from timing repair. Squares of 20 um
gave 1,254 ties in the slice, against 703 with 30 um, and the worst load of
the 30 um squares lies 37 um from its tie, beside an SRAM's keep-out, so the
bound is 50 um.

3. Decap cells
==============

The kit's decap cells are placed ahead of detailed routing, so that the
router keeps clear of their Metal1 (placed after routing, they break rule
M1.b beside some wires). The filler placement must close every gap, so the
narrowest fillers close the gaps under four sites and are taken out again
for the fill stage. Neither level needed antenna repair afterwards, and
both levels' DRC is clean with the decaps.

4. Pins of the top
==================

The top synthesizes against the slice's slow timing view, which the spare
flops and the new view flow changed, so the top's netlist changed too. The
pin stage placed the top's ports by groups from the netlist, and the first
1.1 layout moved 179 APB, status and scan pins of the east edge along their
edge, some between Metal3 and Metal5. The status outputs lost 0.9 ns: the
top's timing run gave ``status[2]`` 0.083 ns of setup slack, against
0.998 ns for the worst status output in release 1.0. The pin stage now
places every port from ``flow/pna_core/pins.csv``, a table that
``scripts/pin_table.py`` wrote from release 1.0's pin stage. The 1.1
abstracts of both levels equal release 1.0's in outline and pins
(``scripts/compare_lef_pins.py``)::

    compare_lef_pins: PASS, pna_slice: 227 pins and the outline unchanged
    compare_lef_pins: PASS, pna_core: 202 pins and the outline unchanged

Setup repair on the top's routed wires now works to a margin of 0.4 ns. The
status outputs cross 1.3 mm of spine to the east edge through weak repair
buffers, and the router's estimate read 0.33 ns more slack on them than
the sign-off's extraction.

5. Global-route overflow of the top
===================================

Global routing of the top ended with 2 tracks of overflow in release 1.0.
Both edges are vertical Metal2 edges under VDD spine straps: one at the
mouth of the east channel (2023.2 to 2030.4 um, 1519.2 to 1526.4 um, the
``pclk`` tree, two APB scan nets, a data and a reset net), and one 7.4 um
below the pin edge of ``u_delay_a.u_mem`` (1245.6 to 1252.8 um, 1728.0 to
1735.2 um), where eleven tie cells and a buffer feed four SRAM pins that
lie straight under the strap. Every Metal1 rail joined each TopMetal1
strap by a via stack as wide as the strap (29 cuts, 11.8 um), one every
3.78 um, so no Metal2 or Metal4 wire could cross a row under a strap, and
the adjusted Metal2 capacity was 623,041 tracks against 810,575. All 35
overflow edges seen on the 1.0 and early 1.1 layouts lay under straps but
for three beside SRAMs, and a Metal2 adjustment of 0.10, 0.15 or 0.25 left
6, 3 and 8 tracks on the 1.0 layout. The stacks now take four cuts a level
(``add_pdn_connect -max_columns``), which carry 0.96 mA at the derated
limit where a rail brings at most 0.52 mA. The global route of both levels
ends without overflow.

6. Hand-off views
=================

Timed from its Liberty views, the top had +0.376 ns of setup slack where
the sign-off gave +0.827 ns (R1). Each port group of both levels was timed
from its view alone, in a harness with the level's constraints, and
compared with the sign-off timing of the same paths: the views differed by
up to 237 ps of setup and 174 ps of hold in the top and 133 ps and 165 ps
in the slice. Three causes lay in the flow, and the driving cell, the clock
latency and the slices' own views added nothing:

* The views read the router's extraction, which gives 3 to 5% more
  capacitance than OpenROAD's with the same rules and took 2 ohm for a via
  cut, since the flow's wire estimates are written into the database's
  layers (the LEF gives 20 ohm). ``flow/extract.tcl`` now extracts each
  level with OpenROAD from its final DEF on the LEF's layers, as the
  sign-off does. Its SPEF equals the sign-off's on R1's layouts.
* The slice's views read the nominal extraction at every corner. Each now
  reads its own corner's file.
* The views were written with the kit's cell Liberty, revision 0.1.4, where
  the sign-off reads the flow platform's copy, revision 0.1.3. The views
  now use the sign-off's.

The top's worst internal path of R1 breaks down as listed below, at the
slow corner.

=================================== ==========
Libraries and extraction            Setup (ns)
=================================== ==========
sign-off's libraries and extraction +0.827
sign-off's libraries, views' RC     +0.507
kit's libraries, sign-off's RC      +0.578
kit's libraries, views' RC          +0.376
=================================== ==========

The worst difference, view minus sign-off, over the three corners is listed
below in ps, for R1's views and for those of the release 1.1 layouts.

========== ================== ========== ========== ============ ============
Level      Port group         R1 setup   R1 hold    1.1 setup    1.1 hold
========== ================== ========== ========== ============ ============
pna_slice  bin, nxt           -92        +49        +2           -2
pna_slice  ctl                -57        -41        +1           -2
pna_slice  acc_req, acc_addr  -81        +43        +2           -2
pna_slice  acc_valid, data    +77        -111       -3           +2
pna_slice  evt                +75        -105       -3           +2
pna_slice  scan               +133       -165       -2           -3
pna_core   smp                -172       +135       +3           -3
pna_core   APB requests       -55        -38        +12          -13
pna_core   APB replies        +46        -63        -16          +12
pna_core   irq, status        +153       -171       -8           +4
pna_core   scan               -237       -174       -16          -12
========== ================== ========== ========== ============ ============

What remains lies below the 170 ps (2% of the period) and 20 ps bounds. The
top's ``pclk`` groups keep 12 to 16 ps, because a view takes the ``pclk``
pin's 84 fF net as one load, where the sign-off drives it as a wire with
resistance. The stand-alone SDC is now written by OpenSTA, since the
router's timer picked another reference register of a 0.1 ps tie, which
failed ``check-sdc`` by 0.0001 ns on the new extraction. Two builds of the
views on the same layouts gave byte-equal LEF, Liberty, SDC and SPEF files.
``make views-commit`` copies the LEF, Liberty, SDC and spare-map views into
``views/``, and ``[[rebuilt]]`` in both sign-off configurations compares
the LEF and Liberty views with the ones just built.

The library revisions remain open. The layout flow, ``flat-timing`` and
``check-views`` read the kit's revision 0.1.4, and the sign-off and the
views the platform's 0.1.3.

7. Runs
=======

The runs that decided release 1.1 are listed below. Run D1 is the slice's
whole sign-off run on the first 1.1 layout of the slice, which equals
R5's. Run D2 is the top's whole run on the dev build of 3114833, whose
layouts equal R5's. D2 failed only its record check, since setup had moved
by more than 2% of the period from release 1.0's record, which R5 renewed.

===== =========== ========================================== ============ ==========
Run   Level       What                                       Verdict      Commit
===== =========== ========================================== ============ ==========
D1    pna_slice   whole sign-off run on the dev build        PASS         225ec11-
D2    pna_core    whole sign-off run on the dev build        FAIL, record 3114833
R5    both        ``make signoff`` on a fresh clone          PASS         8e83024
P3    pna_slice   release run (``make signoff-release``)     PASS         baf8ae1 
P4    pna_core    release run (``make signoff-release``)     PASS         baf8ae1 
===== =========== ========================================== ============ ==========

R5 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 8e83024,
with its build folder empty. The sign-off command's lock check compared the
clone with the locked limits in both whole runs (2 of 2 items passed). It started at 03:24 and ended at 06:22 with status 0, after 178 min, of
which the mutant proofs took about 55 (the late-write engine part proved in
7,952 steps and 2,552 s). Its
layouts equal those of D1 and D2, and its whole runs gave:

.. code-block:: text

    SIGNOFF PASS pna_slice: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS pna_core: 31 passed; not applicable: frozen, faults, record

Its rebuilt check passed at both levels, and all 14 files in ``views/``
equal R5's views byte for byte, the SDC files and spare-cell maps, which
the check does not name, included. Every own check passed on its layouts,
the decoupling report met its bound
at both levels, and the cell classes counted every cell once
(``runs/r5_checks_excerpt.txt``):

.. code-block:: text

    check_floorplan: PASS, 31 items
    check_floorplan: PASS, 73 items
    sim_reset_xcheck: PASS: 17630 clk cycles with every control output known
    check_em: PASS, 694023 items within the derated limit
    check_em: PASS, 2274769 items within the derated limit
    check_ir_budget: PASS, 6 budgets met
    check_tm2_spacing: PASS, 43 wide parts, none closer than 5 um over 50 um
    check_clock_trunk: PASS, 9 trunk nets at twice minimum width and spacing
    check_clock_tree: PASS
    flat_timing: PASS, no negative slack and every loaded net annotated in 4 runs
    sim_scan_shift: PASS: 17 chains shift and ID reads back after test mode
    check_spares: PASS, spare cells and constant nets of final.def
    check_spares: PASS, spare cells and constant nets of final.def
    check_abstract: PASS, 13 items
    check_abstract: PASS, 17 items
    check_sdc: PASS, 24 items
    check_sdc: PASS, 24 items
    check_em: PASS, 694023 items within the derated limit
    check_em: PASS, 2274769 items within the derated limit
    check_ir_budget: PASS, 6 budgets met
    decap_report: build/reports/decap_pna_slice.txt, bound 10% of VDD met
    decap_report: build/reports/decap_pna_core.txt, bound 10% of VDD met
    cell_classes: PASS, 44579 placed cells in 2 levels, every one in exactly one class

The release runs P3 and P4 (``make signoff-release``) ran on a clone of
baf8ae1, which adds R5's record to 8e83024, with R5's build, while R5 went
on with its mutant proofs. Both passed with the release bars and the
record compared (``runs/r5_release_excerpt.txt``):

.. code-block:: text

    SIGNOFF PASS pna_slice: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pna_core: 32 passed; not applicable: frozen, faults

``make ci`` passed through ``.ci/run`` with an empty ``HOME`` on a fresh
clone of e260158 in 11.0 min.

8. Figures
==========

The main figures of release 1.0 (R1) and release 1.1 (R5) are listed below.
Setup is the slow corner's and hold the fast corner's, both from the whole
sign-off runs. Utilization is the sign-off's figure. EM is the worst share
of the derated limit at 1.25 times the current, and IR the two levels' drops
added at 1.25 times.

=================================== ============ ============ ============ ============
Figure                              slice 1.0    slice 1.1    top 1.0      top 1.1
=================================== ============ ============ ============ ============
Placed cells                        18,621       18,724       26,817       25,855
Logic, registers and clock gates    14,366       14,362       17,297       17,711
Repair and hold buffers             3,117        2,359        3,662        3,420
Tie cells outside the islands       435          703          4,344        1,410
Spare cells                         0            578          0            1,804
Decap cells                         0            40,744       0            182,281
Decap area (um2)                    0            499,497      0            2,284,790
Cell area (um2)                     371,263      374,788      449,019      449,857
Utilization                         54.8%        55.1%        n/a          n/a
Setup slack, slow (ns)              +1.113       +1.146       +0.827       +1.122
Hold slack, fast (ns)               +0.100       +0.108       +0.099       +0.034
Power, typical (mW)                 16.80        16.58        109.76       110.09
Power, fast (mW)                    20.73        20.52        135.74       136.71
IR drop VDD, both levels, typ       0.702%                    0.853%
IR drop VSS, both levels, typ       0.634%                    0.596%
EM worst, typical                   32.8% Metal1 34.5% Metal1 30.1% Metal1 37.5% Metal1
EM worst, fast                      37.7% Metal1 37.7% Metal1 32.1% Metal1 40.7% Metal1
Global-route overflow (tracks)      0            0            2            0
Decoupling droop, typical           n/a          6.9%         n/a          4.0% own, 5.4% block
Decoupling droop, fast              n/a          6.8%         n/a          4.0% own, 5.3% block
=================================== ============ ============ ============ ============

The top's setup rose because the status outputs, its worst paths in
release 1.0, now get setup repair to a margin. Its hold fell to +0.034 ns on
the write data of ``u_xform.u_mem``, which the flow's hold repair read as
+0.084 ns by the router's extraction and the kit's library revision. The
top's logic rebuilt by timing repair rose from 107 to 1,070 cells with the
setup margin. The IR drop of VDD rose with the four-cut rail stacks, and
Metal1's worst EM item of the top with it.

9. Not checked
==============

* The kit's extra DRC rules were not run on the 1.1 top GDS (release 1.0's
  ran clean, run record 9). Density was checked at neither level.
* The library revision of the sign-off (0.1.3) and of the layout flow
  (0.1.4) differ. By 0.1.4 the top of R5 has +0.908 ns of setup and
  +0.025 ns of fast-corner hold slack, against the sign-off's +1.122 ns and
  +0.034 ns (``flat-timing`` and ``check-views``).
* The views' comparison with the sign-off timing of the same paths ran in
  a harness outside the project.
* The cause of the slice's higher worst IR drop (0.031% to 0.090% at 1.25
  times) was not traced.
* Dynamic drop was not analysed. The decoupling report sizes the decap
  cells by one cycle's charge.
