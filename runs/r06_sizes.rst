================================================
Run 6: cell counts of the signed-off layouts
================================================

1. Purpose
==========

The documents quoted three synthesized totals and one placed total, and the
placed total lies a third over the plan's 76,000 cells. This record finds
what each figure counts, fixes one definition of a synthesized cell, and
counts the placed cells by class. No synthesis or layout was run. The inputs
are the synthesized netlists and final layouts of commit a7d6a3b, which runs
F5 and F6 signed off.

2. Figures
==========

The sign-off reports of F5 and F6 give these items of the size check and
these size figures:

.. code-block:: text

    pna_slice  cells: 14363 cells (at most 45000), buffers and ties aside; 30000 planned
               synth_cells 14822, logic_cells 14363, placed_cells 18621
    pna_core   cells: 17137 cells (at most 48000), buffers and ties aside; 32000 planned
               synth_cells 17634, logic_cells 17137, placed_cells 26949,
               all_levels_cells 74589

The figures that the documents quoted are explained below.

======== =================================== =====================================================
Figure   Where it stood                      What it counts
======== =================================== =====================================================
74,589   README, ``all_levels_cells``        17,137 + 4 x 14,363, synthesized cells less buffers
                                             and tie cells
76,873   specification, section 11.1         matches no netlist (the first synthesis gave 76,882)
76,922   ``synth_cells`` of F5 and F6        17,634 + 4 x 14,822, every standard cell of the
                                             synthesized netlists
101,433  ``placed_cells`` of F5 and F6       26,949 + 4 x 18,621, standard cells of the final
                                             layouts less fillers
======== =================================== =====================================================

The specification now defines a synthesized cell as ``synth_cells`` counts
it, buffers and tie cells included, since that figure stands in
``signoff.csv`` and the first synthesis record counted the same way.

3. Placed cells
===============

``make cell-classes`` (``scripts/cell_classes.py``) read both final DEFs and
put each of the 45,570 placed cells into one class. Its totals equal the
sign-off command's ``placed_cells`` at both levels, and its flip-flop count
over the core (17,782) equals the stages that the scan shift check shifts.
Its closing line was:

.. code-block:: text

    cell_classes: PASS, 45570 placed cells in 2 levels, every one in exactly one class

The placed logic, registers and clock gates of the core number 74,808,
within 2% of the plan. The other 26,625 placed cells of the core (top and
four slices) are listed below. Ten of the tie cells come from synthesis.

================================ =========
Class                            Core
================================ =========
Repair buffers                   14,231
Tie cells                        6,149
Clock tree                       3,510
Hold buffers                     1,823
Antenna diodes                   912
================================ =========

Three causes stand out. The library's fanout limit of 8 makes the router
build trees for scan enable, resets and constants (1,453 cells a slice, 830
in the top). The kit has no scan flop without a reset, so 3,404 tie cells
in the top and a 509-cell buffer tree in each slice hold the reset pins of
registers without reset high. Timing-driven global placement of the slice
keeps 1,798 of its rebuffer cells. The distribution wires across the spine
take only 272 buffers, since the distribution registers sit near the slice
edges (half of them within 71 um, in a spine 1,092 um wide).

A one-off timing query, not kept in the repository, read the hold slack at
the output of each of the 935 hold buffers on the sign-off netlists and
parasitics of F5 and F6. Every one has less slack at the fast corner, with
the smallest 0.088 ns in the slice and 0.056 ns in the top, against 0.222
and 0.197 ns at the slow corner.

4. Documents before and after
=============================

The changes to the documents are listed below.

=================================== ====================================== ======================================
Place                               Before                                 After
=================================== ====================================== ======================================
Specification, section 1.1          planned 76,000, no measured count      plan (logic), synthesized and placed
                                                                           counts of each level
Specification, section 11           76,873 synthesized, no definition      one definition, 76,882 and 76,922
Specification, section 11.2         growth put down to logic over 15,000   growth from the placed cell area
Specification, sections 11.3, 11.4  none                                   placed cells by class, ties, repair
                                                                           and hold buffers by the nets served
Run record 1                        "buffers included"                     the specification's definition
=================================== ====================================== ======================================

The README's size row still quotes ``all_levels_cells`` as synthesized cells
and is to be changed to the specification's figures.

5. Not checked
==============

The classes rest on the router's instance names. A cell that timing repair
inserts under a new name fails the count, but a cell that the flow adds
under a name of its own is counted as logic. The nets served are sorted by
the first rule that they meet, so a net that serves two purposes is counted
once. The regions are given for the top only. The hold query and the
distances of the distribution registers were read once and are not
repeated by any make target. The tables are of the a7d6a3b layouts and were
not made again on a new layout.
