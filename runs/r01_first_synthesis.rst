================================================
Run 1: first synthesis of both levels
================================================

1. Purpose
==========

The first synthesis of the full RTL gives each level's cell count against the
plan's estimate and sets ``CORDIC_ITERATIONS``, the parameter that moves size
most. The RTL was at commit 3b989bd with 16 iterations. Synthesis ran at the
slow corner with scan-ready register keeping on, and the slice was a black box
at the top.

2. Results
==========

The counts are listed below. They are synthesized cells as the
specification defines them (section 11), buffers and tie cells included.

============================== ============ ============ ==============
Level                          Planned      Synthesized  Logic area
============================== ============ ============ ==============
pna_slice, 16 iterations       15,000       16,043       300,138 um2
pna_slice, 12 iterations                    14,815
pna_slice, 18 iterations                    16,621
pna_core, own logic            16,000       17,622       312,533 um2
Total, 16 iterations           76,000       81,794
Total, 12 iterations           76,000       76,882
============================== ============ ============ ==============

Each iteration costs about 300 cells and 4,300 um2 per slice. The top is
larger than planned because the channelizer needs four 16x16 filter
multipliers and two 20x17 twiddle multipliers at the data rate (16,036 cells
for the channelizer alone).

3. Decision
===========

``CORDIC_ITERATIONS`` is set to 12, the end of the accepted range that brings
the total nearest 76,000 cells. Placement adds buffers, so the placed total
will lie above the synthesized one in any case. At 12 iterations the CORDIC's
phase error against atan2 is at most 5.9 LSB of a 16-bit turn for inputs
above 8,192 in magnitude (reference model self-check), against 1.5 LSB at 16.

The slice outline derived from the 16-iteration netlist at 56% utilization
and 1.6:1 is 893.76 x 1,432.62 um of core, about 6% over the plan's
845 x 1,350 um on each side.
