=====================================================
Run 8: electromigration and IR drop at two corners
=====================================================

1. Runs
=======

The whole sign-off runs of commit a7d6a3b (F5 and F6) compute power and IR
drop at the typical corner. The supply current is highest at the fast corner
(fast_1p32V_m40C), so both levels were also run there with
``signoff/pna_slice_fast_power.toml`` and ``signoff/pna_core_fast_power.toml``,
slice first, by the two commands that ``make reports-fast`` runs. Each
includes its level's own configuration and sets the power corner. The top
would count every slice copy at the power of the slice's whole run, which is
typical, so the top's file also gives each copy the slice's fast-corner
power (``macro_mw.pna_slice = 18.872``).

The runs read by this record are listed below. Every one used the layouts of
a7d6a3b. The DEF that the fast runs exported is byte-identical to that of
the whole runs.

======================= ================= ================ =============================
Run                     Level             Corner           Checks
======================= ================= ================ =============================
F5                      pna_slice         typ_1p20V_25C    whole run, PASS
F6                      pna_core          typ_1p20V_25C    whole run, PASS
pna_slice_fast_power    pna_slice         fast_1p32V_m40C  power and ir (-j 4), PARTIAL
pna_core_fast_power     pna_core          fast_1p32V_m40C  power and ir (-j 4), PARTIAL
======================= ================= ================ =============================

Both fast runs passed ``power`` and ``ir``. ``check_em.py`` and
``check_ir_budget.py`` then passed on their files, and
``scripts/em_ir_report.py`` wrote the report of each level with both
corners side by side. Excerpts stand in ``em_ir_pna_slice_excerpt.txt`` and
``em_ir_pna_core_excerpt.txt``.

2. Results
==========

The fast corner draws 23% more power in the slice and 24% more in the top.
The drop in millivolts grows by the same 12% as the current, but the supply
is 10% higher, so the drop as a share of the supply grows by only about 2%.
The figures are listed below, with currents and drops at 1.25 times the
workload where a limit applies.

=================================== ============== ================ ==========
Figure                              typ_1p20V_25C  fast_1p32V_m40C  Limit
=================================== ============== ================ ==========
Slice power                         15.29 mW       18.87 mW
Top power, four slices included     101.58 mW      125.61 mW
Top current a rail                  84.65 mA       95.16 mA
Slice drop, VDD and VSS             0.030, 0.054%  0.031, 0.056%    0.75%
Top drop, VDD and VSS               0.611, 0.471%  0.623, 0.478%    1.25%
Both levels added, VDD and VSS      0.642, 0.524%  0.654, 0.534%    2.0%
Worst EM, top Metal1                43.3%          45.6%            100%
Worst EM, slice Metal1              32.8%          37.7%            100%
Worst EM, TopMetal1                 13.4%          15.1%            100%
Worst EM, TopVia2                   8.0%           9.0%             100%
Worst EM, TopMetal2                 8.9%           10.0%            100%
Worst VDD tap (1502, 5.3)           24.10 mA       27.10 mA         180 mA
Worst VSS tap (1532, 7.8)           30.25 mA       34.01 mA         341.8 mA
Worst slice pin, VDD at x = 339.8   2.33 mA        2.63 mA          54 mA
Worst tap as a share of its limit   13.4%          15.1%            100%
=================================== ============== ================ ==========

EM shares are of the LEF's DC limit derated to 60%. A tap's limit is that of
the narrowest wire that carries its whole current: the 20 um TopMetal1 strap
below each VDD tap, and the 35.6 um TopMetal2 stub of each VSS tap. A slice
pin is a 6 um TopMetal1 strap.

The worst drop of the top lies at ``clock_trunk_1`` on the west edge at
mid-height, far from every tap, at both corners. The worst Metal1 segment of the top is the VSS rail beside
``clock_top`` (sg13g2_buf_16) at the die centre::

    Metal1        0.2739   45.6%  VSS (1539.41, 1504.44) to (1540.56, 1504.44), 0.44 um wide
    TopMetal1     1.3550   15.1%  VDD (1510.82, 7.26) to (1510.82, 41.78), 20.00 um wide
    VDD    fast_1p32V_m40C     6.577   0.498       0.623       1.25  pass    (83.3, 1515.3)        clock_trunk_1

The picture below shows the top's VDD drop at the fast corner, from 0 to
6.58 mV, with the slices in grey and the taps in black.
``em_ir_pna_core_VSS_fast_1p32V_m40C.png`` and the slice's pictures stand
beside it.

.. image:: em_ir_pna_core_VDD_fast_1p32V_m40C.png
   :alt: VDD drop of the top at the fast corner

3. What was left out
====================

No figure misses its limit at either corner, so nothing was added to
``signoff/pending``. The analysis has the following limits, which the
reports also list:

* Power is the average over the whole workload run. The transforms start
  only after the first fill and the readout after the first offset frame
  (clk cycle 18,201 of slice 0). Two power-only runs at the fast corner that
  counted activity from 160,000 ns onwards (``[power] from_ns``, in
  configurations that include the fast ones and were not kept) gave
  20.73 mW for the slice against 18.87 mW, and 52.04 mW for the top's own
  cells and SRAMs against 50.13 mW. With the slices at their own steady
  power the top would draw about 135 mW, 7% above 125.61 mW. The steady
  workload is therefore up to 10% above the figures of this record, inside
  the factor of 1.25. Drop and EM were not run on that window.
* Glitch power is not counted, since the activity comes from a simulation
  without cell delays.
* The drop is static, with ideal sources at the taps or pins, and the grid
  has the same sheet resistances at both corners.
* Each slice copy counts at the power of ``u_slice0`` in the top's workload,
  and its current enters the top's grid as the solver spreads an instance's
  power. The slice's own grid is judged only in its own runs.
* The two levels' worst drops are added as if they met. At the worst slice
  instance (``u_slice2``) the top's drop and the slice's own come to 0.607%
  (VDD) and 0.490% (VSS) at the fast corner.
* The slice's TopMetal1 straps are its ideal feed, so they carry no current
  in the solver, and only the pin table bounds them.
* EM uses DC average currents against the LEF's single DC value. Wires
  inside the cells and SRAMs are not judged.

The slow corner was not run for power. A whole sign-off run at the fast
corner was not made, only ``power`` and ``ir``.
