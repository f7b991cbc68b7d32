Static drop and tap currents of the signed-off layout
=====================================================

The signed-off layout (CI flow of ``59e6b82``) feeds each of its three rails
only from its own TopMetal1 taps: VDD_AO from one tap at each end of the
north and south edges, VDD_TRK from three taps on each edge over the middle
third of the width, and VSS from six taps beside those of VDD_TRK. The
requirement allows 2% of the supply on each rail at 1.25 times the power of
the peak workload. The specification turns this into 1.6% at the workload
power (Budgets), which is the ``ir_drop_pct`` limit that sign-off holds.

Every figure below comes from the whole sign-off run of that layout: its
power check on the ``test=workload`` bench run (mode func, typical corner,
extracted parasitics) and its static drop check, one solver run a rail.

Supply and power level
----------------------

The drop check ran at the workload power, not at 1.25 times it. Its script
for each rail sets every power net to 1.2 V (the typical corner's supply) and
the ground to 0 V, and gives each instance its power from the power check, so
each instance draws its power over 1.2 V as a fixed current. The log of each
rail reads ``Supply voltage : 1.20e+00 V`` (VSS: ``0.00e+00 V``), and the
drop is taken as a share of 1.2 V on all three rails. The grid is a network
of resistors fed at the taps, so drop and tap currents are linear in the load
currents: the figures at 1.25 times the power are the workload figures times
1.25, derived and not run.

Results
-------

Drop is the worst on the rail, as a share of 1.2 V; the limit at 1.25 times
the workload power is 24.0 mV (2%) on every rail. Each tap is 16 um (VDD_AO)
or 20 um (VDD_TRK, VSS) wide on TopMetal1 at the die edge, named by the x of
its west side.

======= ========== ========== ============== ============== ============== ========== ==========
Rail    Power      Current    Worst drop     Worst drop     Tap, x from    Tap        Tap
        (mW)       (mA)       workload       1.25 x         (um)           workload   1.25 x
                              (mV, %)        (mV, %)                       (mA)       (mA)
======= ========== ========== ============== ============== ============== ========== ==========
VDD_AO  18.93      15.77      5.14 (0.43%)   6.43 (0.54%)   south 16.04    6.51       8.14
VDD_AO                                                      north 16.04    5.58       6.98
VDD_AO                                                      south 2973.16  2.17       2.72
VDD_AO                                                      north 2973.16  1.51       1.88
VDD_TRK 139.78     116.47     9.59 (0.80%)   11.99 (1.00%)  south 1135.52  18.15      22.69
VDD_TRK                                                     north 1135.52  21.60      27.00
VDD_TRK                                                     south 1435.52  16.72      20.90
VDD_TRK                                                     north 1435.52  19.55      24.44
VDD_TRK                                                     south 1885.52  18.66      23.32
VDD_TRK                                                     north 1885.52  21.79      27.24
VSS     158.71     132.25     11.33 (0.94%)  14.16 (1.18%)  south 1165.52  23.92      29.90
VSS                                                         north 1165.52  22.33      27.91
VSS                                                         south 1465.52  19.34      24.17
VSS                                                         north 1465.52  20.39      25.49
VSS                                                         south 1915.52  23.43      29.29
VSS                                                         north 1915.52  22.84      28.55
======= ========== ========== ============== ============== ============== ========== ==========

VDD_AO and VDD_TRK add up to VSS and to the power check's 158.7 mW. The worst
points are ``clkbuf_leaf_85_clk`` at (16, 1527) um on VDD_AO,
``u_trk/u_track/_50443_`` at (2881, 1097) um on VDD_TRK and
``clkbuf_leaf_108_clk`` at (16, 1531) um on VSS.

The two west taps carry 77% of the VDD_AO current; the west column holds the
input ports, the configuration and the sequencer. VDD_TRK enters only over
the middle third, so its worst point lies at the east end of PD_TRK
(x 2881 um), 975 um east of the nearest taps, as the specification expects.
The VSS and VDD_AO worst points sit together in the west column at y 1527 to
1531 um.
The worst rail, VSS, keeps 9.8 mV (41%) of its 24 mV limit at 1.25 times the
power.

How each figure was obtained
----------------------------

- Rail power: the sum of the instance powers that the rail's drop script sets
  (the log prints the same to three digits, ``Total power : 1.89e-02 W`` for
  VDD_AO, ``1.40e-01 W`` for VDD_TRK and ``1.59e-01 W`` for VSS).
- Worst drop and place: the largest difference from the supply in the rail's
  voltage table, fill cells left out, which equals the log's ``Worstcase IR
  drop`` and the item text of sign-off's report (``0.4285 %``, ``0.79917 %``,
  ``0.944 %``).
- Tap currents: the currents of the grid segments that cross the edge of
  each tap's box (the source boxes of the rail's script) in the rail's
  current table. The rail current is the sum over its taps, which equals
  the rail power over 1.2 V to within 0.02%.
- Figures at 1.25 times: the workload figures times 1.25.

``python3 tests/tap_currents.py --ir IR_FOLDER`` prints every figure above
from sign-off's ``ir`` folder. It fails when a table, log or script is
missing, or when the taps of a rail do not carry that rail's current; it
failed on a current table cut to its first 40,000 rows (``FAIL VDD_AO: the
taps carry 0.00 mA, and 18.9 mW at 1.2 V needs 15.77 mA``).

Not checked
-----------

The drop check is static and takes the power of a bench run without cell
delays, so glitch power is left out. Current density on the grid is not
judged: the largest currents of the solver's report (6.51 mA on VDD_AO,
21.8 mA on VDD_TRK and 23.9 mA on VSS) were not held to the kit's limits. The
drop in the chip's TopMetal2 straps, which adds to the block's own, and the
drop while VDD_TRK switches on were not analysed.
