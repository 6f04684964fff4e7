================================================
Run 4: the first whole sign-off runs
================================================

1. Slice
========

The first whole run of ``pna_slice`` failed three checks:

.. code-block:: text

    FAIL  structure  fail unread_input: 1 unread inputs not listed ...: test_mode
    FAIL  rtl        fail sync/rst_n: the design's JSON says "sync": true, but
                     rst_n resets registers only asynchronously
    ERROR record     runs/signoff.csv has no row for pna_slice

The slice holds no reset synchronizer, so ``test_mode`` is listed as an
unread input with that reason. The slice's flops take ``rst_n`` on their
asynchronous reset pins, so the design description now says so. The second
run was recorded. After the top's RTL changed (section 2) the slice was run
once more, since its bench reads the top's RTL, and passed every check.

2. Top
======

The first whole run of ``pna_core`` showed three faults that the sub-runs of
the layout had not:

* ``equiv`` found 16 slice scan inputs differing from the synthesized
  netlist, because the layout puts a top scan segment in front of each slice
  chain. The RTL now gates each slice scan input with ``scan_en``, and the
  layout stitches the segment in front of that gate, so both netlists give 0
  in functional mode.
* ``lvs`` found the slice cell of the top GDS differing from the slice's own
  GDS. The GDS merge had moved the slice's numbered copies of the kit cells
  to the top's copies and lost their instances, so the top held four slices
  without standard cells. The slice now keeps its own copies.
* ``ir`` could not start, since the supply taps had moved with the spine
  straps and two feed points lay on no wire. The configuration now takes
  the taps from the grid stage's report.

The second run then failed only ``levels``, because the slice's passing run
was older than the change to the top's RTL.

The figures before and after are listed below.

=========================== ================ ================
Check                       First run        Second run
=========================== ================ ================
equiv                       16 pins differ   pass
lvs                         slice differs    pass
ir                          not reached      no feed point
levels                      not reached      slice run older
passed checks               21 when stopped  28
=========================== ================ ================

The first run was stopped once the GDS fault was found, so the checks after
``lvs`` did not run.
