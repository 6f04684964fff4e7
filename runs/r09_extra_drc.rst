================================================
Run 9: the top's DRC with the kit's extra rules
================================================

1. Why a run of its own
=======================

The whole sign-off run of the top leaves out the kit's extra rules, as the
sign-off command's release bars do for a design of over 10,000 cells, so
``signoff/pna_core.toml`` keeps ``[decks] extra_rules = false``. The
configuration ``signoff/pna_core_extra_drc.toml`` holds the same settings
with the extra rules on, and is run with ``--only drc`` and an output folder
of its own, beside other work::

    signoff run signoff/pna_core_extra_drc.toml --only drc -j 6 --out build/signoff/extra_drc

The slice, which the top holds four times, is a black box in this run: its
own whole run checks it with the extra rules.

2. Results
==========

X1 ran on the top GDS of commit a7d6a3b, the GDS of run F6, in a separate
work tree (its sha256 begins d37c866e). The deck ran 862 KLayout rules in
2,519 s and left no marker in any of its parts:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2519 s
            note: black boxes, not checked inside: pna_slice (passed in build/signoff/pna_slice/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

X2 ran on the top GDS of the release layout, built from nothing in a clean
clone of commit bff753b (its sha256 begins 82a72fad). That layout is the one
of run R1, whose flow and inputs are the same and whose GDS is byte for byte
equal but for the time stamps of its library and cell records (24fc049b as
written by R1). The deck ran in 2,090 s beside other runs and again left no
marker:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2090 s

The markers of each part of both runs are listed in
``extra_drc_pna_core_excerpt.txt`` (front end, back end, wells and the six
extra parts, none with a marker).

3. Not checked
==============

Density was not checked. The kit's SRAMs are black boxes, as in every run.
