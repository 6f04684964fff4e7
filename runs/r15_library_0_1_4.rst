==========================================================
Run 15: release 1.1's layouts on the kit's cell library
==========================================================

1. Change
=========

Release 1.1 was signed off with the cells timed by the flow platform's copy
of the cell library (revision 0.1.3, June 2025), while its layout flow read
the kit's own revision 0.1.4 (November 2025). Every sign-off configuration
now gives the kit's 0.1.4 Liberty at the slow, typical and fast corners
(``[[corner]]`` entries in ``signoff/pna_slice.toml`` and
``signoff/pna_core.common.toml``), and the hand-off views are written from
the same files (``flow/view_files.tcl``).

The SRAMs were compared view by view. The platform holds only
``RM_IHPSG13_1P_512x64_c2_bm_bist`` of the four macros used, so the
sign-off already read the kit's views of the other three. For the 512x64
macro the LEF, Verilog model and CDL are equal. The GDS has the same 140
cells and shapes, except for a boundary box (layer 189/4) in the kit's top
cell that the platform's lacks and that neither the DRC nor the LVS deck
reads. The Liberty files differ in one line at every corner, where the
platform gives ``A_DOUT``'s max_capacitance as the string ``"6.4e-14"``
and the kit gives 0.064 pF. Read as it stands, the string makes every
``A_DOUT`` pin over its limit at any load. The sign-off rewrites that value
in its own copy, so the figures of release 1.1 were not affected. The
configurations now name the kit's Liberty for this macro too, so every
SRAM view is the kit's.

The top's synthesis and layout flow read the slice by its timing views. A
slice view by 0.1.4 changes the top's synthesized netlist (the diff of the
two netlists runs to 165,155 lines), so make would no longer build release
1.1's top. The top's flow therefore reads views of the slice written by 0.1.3
into ``build/pna_slice/views/top_flow/``, which are byte for byte release
1.1's committed views, and the hand-off, the sign-off and every timing
check read the 0.1.4 views. With that, make rebuilt release 1.1's top
database bit for bit (the md5 of ``final.odb`` equals R5's).

2. Runs L1 and L2
=================

L1 and L2 are whole sign-off runs with ``--record`` of the slice and of
release 1.1's top, rebuilt by make in the working build, by revision 0.1.4.
Both passed:

.. code-block:: text

    SIGNOFF PASS pna_slice: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS pna_core: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures by 0.1.3 (R5) and 0.1.4 (L1, L2) are listed below. Slack is in
ns, func mode unless marked.

======================== ============ ============ ============ ============
Figure                   slice, R5    slice, L1    top, R5      top, L2
======================== ============ ============ ============ ============
Setup, slow              +1.146       +1.059       +1.122       +0.908
Setup, typical           +2.618       +2.574       +2.110       +2.108
Setup, fast              +3.193       +3.157       +2.666       +2.663
Hold, slow               +0.368       +0.326       +0.275       +0.257
Hold, typical            +0.202       +0.178       +0.170       +0.151
Hold, fast               +0.108       +0.082       +0.034       +0.025
Setup, shift, slow       +32.636      +32.549      +26.727      +26.720
Power (mW, typical)      16.58        16.73        110.09       111.22
IR drop (sign-off)       0.072%       0.072%       0.610%       0.616%
Clock skew               0.138        0.139        0.332        0.332
Clock slew (ps)          65.3         67.7         62.1         63.7
======================== ============ ============ ============ ============

The slower revision costs the top 0.214 ns at the slow corner. The top's
worst path moved from the ``status[0]`` output (+1.122 ns) to the
channelizer's filter multiplier (``u_chan.u_filter.coefficient[3]`` to
``product_a_re[30]``, +0.908 ns), which the layout flow had already timed
by 0.1.4. The top's least hold slack stays on the SRAM write data of
``u_xform.u_mem`` at the fast corner, now +0.025 ns. No check failed, so the
base flow needed no fix, and ECO 1 starts from release 1.1's layout as make
builds it.

3. Not checked
==============

The own checks, the EM and IR reports and the views' comparison were not
run on L1 and L2. They run on the released top in the ``make signoff`` of
release 1.2.
