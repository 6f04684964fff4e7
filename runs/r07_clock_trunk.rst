================================================
Run 7: clock trunk attempts
================================================

1. Starting point
=================

At commit a7d6a3b (run T6) the trunk check passed 7 of the 9 trunk nets. Its
report, with the check as it then stood:

.. code-block:: text

    clk_root    -   37   1   0  FAIL
        narrowest 0.200 um on Metal5 at (1275.67, 1497.62)
    clk         -    8   2   1  FAIL
        narrowest 0.200 um on Metal5 at (0.38, 1513.58)
        0.215 um from rst_n on Metal4 near (0.38, 1511.48)

The routed database shows the causes. The ``clk`` port was a Metal3 pin of
0.72 by 0.2 um, 2.1 um below the first trunk buffer's input track. The
router left it by a via to a Metal4 wire at the default width, ran that
wire 2.3 um up past the ``rst_n`` pin's via, 0.215 um away, and turned onto
Metal5 by a second short stub. The Metal5 shape on ``clk_root`` is a
0.27 by 0.2 um router segment from a via's centre to the start of the
0.4 um wire, and lies wholly inside that wire, so the drawn metal there is
0.4 um wide.

2. The check
============

The check counted any stub of at most 1.5 um near a pin of its net as pin
access, the port pin itself included. It now counts such a stub only where
the pin's own shape is narrower than the rule on the stub's layer, holds
port pins to the rule, lists a segment lying wholly inside a wider shape of
its net, and prints every allowed stub with its place and pin. Its bad case
gained a narrow port pin and a taper into a slice pin as wide as the rule,
and the check fails on both. On the T6 layout the new check fails only
``clk`` (its Metal3 pin, both stubs and the 0.215 um gap), and lists the
``clk_root`` segment as inside wider metal.

3. Attempts
===========

Each attempt was one layout of both levels from the pins stage in a build
folder of its own, judged by the trunk check on its final DEF.

T7 (first attempt). The slice's clock pin was widened to 0.4 um on Metal3
in its layout and abstract. The top's ``clk`` became a fixed Metal5 pin of
2.0 by 0.4 um on the track nearest the core's middle, with no other pin
within 3 um, and two Metal5 keep-out bands 0.48 um off the pin closed its
track from the die edge to the first trunk buffer. The router still tapered
each branch into the widened slice pin, and those stubs now counted as
trunk wire. It also left the Metal5 pin by a via to Metal4 instead of along
the track, which the bands left too narrow for the trunk with the widest
spacing of the layer's table (0.6 um). ``clk_root`` passed.

T8 (second attempt). The slice pin went back to the layer's width, which
leaves the slice's sign-off as it was (the rebuilt slice DEF was byte for
byte the signed-off one). The bands moved to 1.2 um, twice that widest
spacing. The router's own setting against tapering was tried on the trunk
nets first: the router does not keep to it and stopped the stage (see
``tools/README.rst``), so it was dropped. The trunk then left the pin
straight along its track, but with a 0.2 um taper from the pin's access
point to 0.28 um past the pin's end, and ``clk_branch_0`` had a 2.0 um
taper from the middle of its buffer's output pin to the branch wire.

T9 (third attempt). Each branch buffer is placed in the row that brings its
output pin nearest the slice pin's track, and the final stage draws the
``clk`` pin over the router's taper past its end (to 2.665 um). Every trunk
net passes.

The attempts compare as follows.

===== ======================================== ========== ======== ============ ===========
Run   Change                                   Nets met   Stubs    Router setup Router hold
===== ======================================== ========== ======== ============ ===========
T6    none (old check)                         7 of 9     59       +0.587       +0.082
T7    wide slice pin, Metal5 port pin, bands   4 of 9     44       +0.930       -0.050
T8    slice pin as before, bands at 1.2 um     7 of 9     37       +0.826       +0.066
T9    branch rows, pin over the taper          9 of 9     47       +0.627       +0.088
===== ======================================== ========== ======== ============ ===========

Setup is the router's own at the slow corner and hold the worse of its slow
and fast corners, in ns, with the router's extraction. Stubs counts the
shapes taken as pin access. T7's hold miss came with the rebuilt slice's views
and did not recur once the slice was restored.

The report of T9:

.. code-block:: text

    clk_branch_0  u_slice0   3   0   0  pass
    clk_branch_1  u_slice1   8   0   0  pass
    clk_branch_2  u_slice2   3   0   0  pass
    clk_branch_3  u_slice3   8   0   0  pass
    clk_root      -         38   0   0  pass
    clk_trunk_3   -          8   0   0  pass
    clk_trunk_2   -          9   0   0  pass
    clk_trunk_1   -          9   0   0  pass
    clk           -          7   0   0  pass
    inside wider metal: clk  Metal5  at (1.62, 1511.90) 1.040 x 0.200 um
    pin access stubs, not judged: 47 shapes (reach 1.50 um, into pins narrower than the rule)
    check_clock_trunk: PASS, 9 trunk nets at twice minimum width and spacing

The longest allowed stub is 1.335 um, on Metal3 into the root buffer's
output. The picture ``r07_clk_pin.png`` shows the ``clk`` pin of T9 on the
west edge (yellow, Metal5) with the taper inside it, and ``rst_n`` 3 um
above.

4. Not checked
==============

The check does not measure spacing to instance pins and obstructions, or
cut layers. The T7 to T9 layouts were not given to the sign-off command.
The whole runs of the clean ``make signoff`` judge the layout that this
flow now builds.
