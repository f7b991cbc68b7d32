Static drop estimate of the floorplan and placement stages
==========================================================

The floorplan and placement stages solve the block's grid for static drop
(flow/ir_estimate.tcl, ``make ir``). Each rail is fed only from its own
TopMetal1 taps, and each cell draws the power that the timer estimates at the
typical corner from an input activity of 0.2, without the workload and
without a clock tree. Before placement a quick global placement, which is not
saved, puts each cell's current where the cell will be.

On the signed-off layout the floorplan stage printed, on every run:

.. code-block:: text

   VDD_AO   4 taps, worst drop 26.90 mV, 2.24% of 1.20 V, over the 1.6% budget
   VDD_TRK  6 taps, worst drop 9.35 mV, 0.78% of 1.20 V, within the 1.6% budget
   VSS      6 taps, worst drop 15.40 mV, 1.28% of 1.20 V, within the 1.6% budget

Sign-off's drop check reads 5.14 mV (0.43%) on VDD_AO of the routed layout
(Static drop and tap currents of the signed-off layout).

Cause
-----

The estimate solved the grid at the wrong resistances. It sources the flow
platform's setRC.tcl for the wire capacitance of the power estimate, and
``set_layer_rc`` writes its values into the technology of the database, where
the grid solver reads them. The placement and later databases hold the same
values, because every stage sources setRC.tcl before it saves. The values are
a timing correlation for signal wires, not sheet and cut resistances:

========== ===================== ===================== =========
Layer      Technology LEF        After setRC.tcl       Ratio
========== ===================== ===================== =========
Metal1     0.135 ohm/sq          1.367 ohm/sq          10.1
Metal4     0.103 ohm/sq          0.126 ohm/sq          1.23
Metal5     0.103 ohm/sq          0.137 ohm/sq          1.33
Via1-Via4  20 ohm a cut          2 ohm a cut           0.1
TopVia1    4 ohm a cut           0.4 ohm a cut         0.1
TopMetal1  0.021 ohm/sq          0.021 ohm/sq          1
========== ===================== ===================== =========

A grid solve in OpenROAD on the routed layout, at sign-off's instance powers,
read 5.14 mV on VDD_AO with the technology LEF's resistances and 20.2 mV with
the setRC.tcl values. Metal1 alone at the setRC.tcl value gave 15.9 mV and
the cuts alone 2.96 mV, so the Metal1 rails account for the gap. The
estimate's worst VDD_AO cell lies at the east edge of the west always-on
column (x 166 um, y 1527 um), where that solve reads about 5 mV.

The taps are not the cause. The same solve fed from 10 um squares at the tap
centres, as the estimate feeds them, read 5.15 mV against 5.14 mV from the
whole tap boxes.

Fix
---

flow/ir_estimate.tcl now reads each layer's resistance from the technology
LEF and sets it in the database after the power estimate, before the solver
runs. The stage no longer judges a budget: its power leaves out the workload
and the clock tree, and it reads VDD_TRK at a third of sign-off's power, so
its report is labelled an early estimate and ends with the line ``not
judged``. The setting ``ir_budget_pct`` is removed. The rails' limit stays
with sign-off's drop check on the routed layout.

Results
-------

Every run used copies of the signed-off build's floorplan, placement and ECO
databases, with the Makefile's command line. Drop is the worst on the rail at
the power of the run, and the last column is sign-off's drop check on the
routed layout at the workload power.

============================ ============== ============== ============== ==============
Rail                         Floorplan,     Floorplan,     Placement,     Sign-off,
                             before         after          after          routed
============================ ============== ============== ============== ==============
VDD_AO power                 18.8 mW        18.8 mW        25.7 mW        18.93 mW
VDD_AO drop                  26.90 mV       8.15 mV        7.96 mV        5.14 mV
VDD_TRK power                44.5 mW        44.5 mW        32.7 mW        139.78 mW
VDD_TRK drop                 9.35 mV        4.36 mV        4.31 mV        9.59 mV
VSS drop                     15.40 mV       10.20 mV       11.00 mV       11.33 mV
============================ ============== ============== ============== ==============

Against sign-off's routed figures, the floorplan estimate now reads VDD_AO 1.6
times high, VSS 0.9 times and VDD_TRK 0.45 times, low because of its power.
The placement estimate before the fix read 20.40, 7.63 and 18.20 mV.

On the routed layout with sign-off's own instance powers and the LEF's
resistances, the estimate's solver read 6.06, 13.8 and 17.6 mV, 1.18, 1.44
and 1.55 times sign-off's figures. That part of the gap lies between the
router's grid solver and OpenROAD's on the same grid, power and resistances,
and was not pursued.

Not run
-------

The flow was not rerun, so no stage log of the new script exists beyond these
runs on copies. The estimate at 1.25 times the power was not run, since the
drop is linear in current.
