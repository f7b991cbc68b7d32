Closure of release 1.2
======================

Release 1.2 keeps the frozen RTL, the outline and the limits of 1.1 and adds
to the layout what a chip needs from a hard block: decap in both domains,
groups of spare cells for metal-only changes, and timing views of both modes.
No RTL changed. This record covers the flow runs that built the 1.2 layout,
the sign-off of that layout and the attempts on the setup margin with fill.

Causes and fixes
----------------

1. **Decap never reached the signed-off layout.** The route stage placed
   none, and the ECO stage's remove_fillers would have deleted any that it
   had placed (design review, row U1). The route stage now places decap in
   every free span of a row but its last 8 sites, after its last
   legalization and before detailed routing, and locks it. The ECO stage
   removes fill cells by name only. The decap probe (runs/decap_probe.rst)
   found no rule broken by decap_4 or decap_8 beside any cell that the flow
   places.
2. **The routed repair and the decap.** Placed FIRM, the decap was taken for
   fillers by the routed repair, which removed it and could not refill a
   2-site gap with it (DPL-0002), so its setup round was undone and setup
   stayed at -1.22 ns (run f1). Locked, the same happened with the fill cells
   removed beforehand, since the repair then found decap masters alone and
   could not fill gaps of 1 to 5 sites (run f3, setup -1.64 ns). The fill
   cells now stand in the rows while the repair runs, and are taken out
   again after it (run f4).
3. **Spare cells.** 121 groups (108 in PD_TRK, 13 in PD_AO) are placed after
   the placement's last legalization, fixed, inputs tied low by tie cells of
   their own domain. In run f2 the tie loop skipped the flops' CLK pins
   (type CLOCK, not SIGNAL), and the floorplan check failed all 242 spare
   clock pins; CLK is now tied with D and RESET_B. The clock report and the
   clock groups script count spare flops apart.
4. **Views of both modes.** The shift constraints no longer hold scan_en, and
   the views are written for each mode and corner in a session of its own
   (run record "Timing views of both modes").

Runs
----

Every run used 8 threads, in build folder build13, from the synthesized
netlist of 1.1 (the synthesis inputs are unchanged).

===== ================================== ================= ==================================
Run   Flow                               ECO setup / hold  Outcome
===== ================================== ================= ==================================
f1    decap FIRM, spares (uncommitted    -1.22 / +0.09     repair round undone (DPL-0002)
      state before ``efd87af``)
f2    decap locked in the ECO stage      +0.13 / +0.13     spare CLK pins open; floorplan
      (trial of f1's route database)                       check failed
f3    ``5c20fde`` (CLK tied, decap       -1.64 / +0.09     repair round undone (DPL-0002,
      locked from the route stage)                         gaps of 1 to 5 sites)
f4    ``c3d0274`` (fill cells in the     +0.11 / +0.10     the 1.2 layout
      rows during the repair)
===== ================================== ================= ==================================

f4's ECO stage ran flow/eco.tcl of ``c3d0274`` on f3's route database in a
scratch stage folder, and its outputs were copied into build13's ECO folder;
the GDS, fill, spare table and checks then ran under make. The clean checkout
of the record run rebuilds every stage.

Router figures of f4 (setup WNS / hold WNS in ns; the ECO stage reads setup
on the slow capacitance and hold on the nominal):

=============== ================= ================= =============================
Stage           1.1 (e1)          1.2 (f4)          Note
=============== ================= ================= =============================
placement       -1.19 / -0.38     -1.19 / -0.38     the same; spares move nothing
clock tree      -0.53 / +0.10     -0.97 / +0.10
route           -2.57 / -0.19     -1.45 / -0.20     0 router violations
ECO             +0.13 / +0.10     +0.11 / +0.10     +0.28 / +0.10 on nominal
design area     3,878,432 um2     3,895,580 um2     after the ECO stage, decap and
                                                    fill cells excluded
=============== ================= ================= =============================

The global router's congestion report of f4 lists 477 gcells over their
capacity (546 on 1.1's run e1), and detailed routing ended with 0 violations
in both.

Decap and spares on the ECO DEF
-------------------------------

``make check-route`` and ``make check-floorplan`` on f6 (build folder
build14):

======== ========== ========== ============= ===================================
Domain   decap_8    decap_4    Decap area    Spares (groups, cells, ties)
======== ========== ========== ============= ===================================
PD_TRK   61,735     4,874      0.819 mm2     108, 1,080, 324
PD_AO    28,679     701        0.369 mm2     13, 130, 39
======== ========== ========== ============= ===================================

::

    route: PD_TRK decap 66609 cells, 0.819 mm2 (at least 0.750)
    route: PD_AO decap 29380 cells, 0.369 mm2 (at least 0.330)
    pass  every spare flop is plain (0 of 242 not)
    pass  every spare flop on no chain (0 of 242 chained)
    pass  every spare flop has D, CLK and RESET_B tied low in its own domain (0 pins not)
    pass  every PD_AO row within 300 um of a spare group (1054 rows, 13 groups, farthest 280 um at (1818, 45) um)
    pass  every PD_TRK row within 250 um of a spare group (1419 rows, 108 groups, farthest 244 um at (170, 1981) um)

The decap adds leakage of 197 pW a decap_8 at slow and 2.94 nW at fast
(Liberty), about 19 uW and 0.28 mW over the 95,989 cells. Activ density rose
from 36.18% to 38.90% and GatPoly from 21.28% to 22.03% with it (``make
density`` in the sign-off run below), within the kit's ranges.

Sign-off run s1
---------------

``make signoff`` on f4 in build13, at ``9148552`` (views rebuilt from f4),
6 jobs, 3 h 5 min in all, drc with the kit's main and extra rules (10,923 s):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 4051 s
   PASS  ir           3 of 3 items passed, 4272 s
   PASS  mutants      2 of 2 items passed, 6043 s
           note: survivor 18 (all): rtl/clock_gate.sv:8: u_clock_gate.test_enable stuck at 1 at pin SCE of u_clock_gate.u_icg
   PASS  drc          3 of 3 items passed, 10923 s
   FAIL  record       17 of 19 items passed, 0 s
           fail exceptions: 11, recorded as 12 (within 0.02)
           fail timed_endpoints: 1.1686e+05, recorded as 1.0075e+05 (within 2.02e+03)
   SIGNOFF FAIL adana_mtk (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every check but the record passed, drc and lvs with the decap and spares
among them (no M1.b or other marker). The record check compares the run with
1.1's record (runs/signoff.csv): the shift constraints now time ``scan_en``,
which adds 16,105 timed endpoints and drops its case analysis from the
exceptions, so the record of 1.2 must be written by its own record run. The
own checks of ``make signoff`` (crossings, gate-scan, gate-bist, gate-reset,
gate-power-cycle, power-order, clocks, check-spares) and ``make density``
passed before sign-off. Since sign-off failed, make did not run
check-views, limit-ratio and power-good-lead after it; they ran by hand on
the same folder (below).

============================== ================ ================
Figure                         1.1 (record)     1.2 (s1)
============================== ================ ================
setup, func, slow              +0.182 ns        +0.160 ns
hold, fast (func and shift)    +0.079 ns        +0.083 ns
setup, shift, slow (recovery)  +12.618 ns       +11.799 ns
register clock skew            0.179 ns         0.166 ns
port skew                      0.129 ns         0.114 ns
power, workload                167.66 mW        167.64 mW
leakage                        0.031 mW         0.105 mW
worst static drop, 1.25 x      1.12% (VSS)      1.11% (VDD_TRK)
timed endpoints                100,751          116,856
placed cells                   121,072          122,040
cell area                      2,039,854 um2    2,057,002 um2
wire length                    8,489,849 um     8,480,090 um
============================== ================ ================

Run f4 still held 158 decap_4 that the routed repair had laid among its
spacers after detailed routing, and one that the router's antenna step had
laid. Run f6 (flow of ``96db3c9``) removes them at the end of the ECO stage
and is otherwise f4: the same repair, the same 211 nets routed again, setup
+0.11 ns and hold +0.10 ns. s1's timing, drop and power therefore hold for
f6's routing; its drc and lvs are of f4's GDS, and the record run of 1.2
checked f6's (section Record run).

Checks after sign-off, on f6
----------------------------

``make check-views power-good-lead limit-ratio integration`` on f6 (build
folder build14) against run s1's folder (``SIGNOFF_RUN``, ``LEAD_SIGNOFF``
and ``LIMIT_RATIO_SIGNOFF``), with ``make views`` first, which wrote every
committed view again byte for byte:

.. code-block:: text

   arcs func/slow_1p08V_125C: 462 arcs compared, largest difference +10.3 ps (scan_out[2] late)
   arcs shift/slow_1p08V_125C: 462 arcs compared, largest difference +16.9 ps (scan_out[3] early)
   scan shift/slow_1p08V_125C: 42 arcs of the scan ports required
   views: 9 passed, 0 failed
   total with the layout's input path: 31.013 ns; at the bound: 34.127 ns; lead 40.0 ns
   integration: the top links, every tap has a strap, and both modes meet timing at both corners

The port timing and the limit ratio first stopped on the 1,452 open outputs
of the spare cells, which have no net and so no extracted wires; both now
count them apart and still fail on any other driver without wires.

``make limit-ratio`` passed in both modes (worst net 86.3% of its capacitance
limit, worst pin 84.4% of its slew limit, at slow without fill), and ``make
density`` on f6's guarded GDS passed every rule: Activ 38.89%, GatPoly 22.03%,
Metal1 to Metal4 39.99% to 42.18% global, and the lowest 800 um window at any
40 um offset 25.07% on Metal2, 26.99% on Metal3 and 31.59% on Metal4.

The clean-clone CI of ``96db3c9`` (``make ci`` with an empty HOME, 30 of 30
steps passed in 2,886 s) rebuilt f6's ECO DEF byte for byte and the same
filled GDS as build14, SHA-256
``9a542319a8671b3e8524b5b2dd46d8ef34830500e8f5b01199192376eaa49065``.

An earlier clean-clone CI of ``9a20113`` failed one step of 30, gate-scan-bad,
whose spare case counted two spare flops where the 1.2 layout holds 242 more;
``15354ef`` fixed the count.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``107dcd0``
beside a copy of the lock, with no build folder, on 15 cores with 8 threads a
flow stage and 6 sign-off jobs. It started at 20:48:01 UTC and returned 0 at
22:41:07 (1 h 53 min). Every result was built in the run. Beside it ran
``make integration`` (two threads), two clock-group timing sessions, the tap
currents and the current density on its sign-off folder, each a few
minutes.

=============================================== ============ ==========
Step                                            Ended (UTC)  Wall time
=============================================== ============ ==========
synthesis to the filled GDS                     21:00:48     12 min 47 s
views                                           21:03:03     2 min 15 s
own checks of the layout                        21:05:23     2 min 20 s
``make density`` (beside sign-off)              21:24:08     18 min 45 s
signoff run --record                            22:33:37     88 min 14 s
check-views, limit-ratio, power-good-lead       22:41:07     7 min 30 s
=============================================== ============ ==========

The filled GDS has SHA-256
``9a542319a8671b3e8524b5b2dd46d8ef34830500e8f5b01199192376eaa49065``, the
same file as run f6 and the clean-clone CI of ``96db3c9``, and ``make
views`` wrote every committed view again byte for byte (the checkout stayed
clean but for runs/signoff.csv). The ECO DEF has SHA-256
``c27e5fdd91c6826831454cb1167d81be523f5da28e5d48b8a7195b8264948394``.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2134 s
   PASS  gatesim      24 of 24 items passed, 2227 s
   PASS  ir           3 of 3 items passed, 2598 s
   PASS  mutants      2 of 2 items passed, 3826 s
           note: survivor 18 (all): rtl/clock_gate.sv:8: u_clock_gate.test_enable stuck at 1 at pin SCE of u_clock_gate.u_icg
   PASS  drc          3 of 3 items passed, 5293 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_words_per_cycle=2 bench_busy_pct=0.407 bench_workload_start_ns=68532
   bench_workload_end_ns=1.3278e+05 synth_cells=1.053e+05 die_area_um2=5.9703e+06
   core_area_um2=5.8627e+06 cell_area_um2=2.057e+06 wire_length_um=8.4801e+06 power_mw=167.64
   period_ns=7.843 setup_slack_ns=0.15957 hold_slack_ns=0.083265 timed_endpoints=1.1686e+05
   exceptions=11 excepted_endpoints=32234 max_delays_ns=24
   SIGNOFF PASS adana_mtk: 30 passed; not applicable: frozen, levels, faults, record

The drc check ran the kit's main and extra rules (862 KLayout rules) on f6's
GDS, with its decap and spares, and found no marker; lvs passed 11 of 11.
The run wrote runs/signoff.csv (``5c2e47d``): against 1.1's record, cell
area, hold, power, setup, wire length, the timed endpoints (16,105 scan
enables more in shift) and the exceptions (one case analysis fewer) changed.

Sign-off's figures of the run, beside s1's on f4 (the same routing):

============================== ================ ================
Figure                         s1 (f4)          record run (f6)
============================== ================ ================
setup, func, slow              +0.160 ns        +0.160 ns
hold, fast (func and shift)    +0.083 ns        +0.083 ns
setup, shift, slow (recovery)  +11.799 ns       +11.799 ns
port skew, typical             0.114 ns         0.114 ns
power, workload                167.64 mW        167.64 mW
worst static drop, workload    0.89% (VDD_TRK)  0.89% (VDD_TRK)
worst static drop, 1.25 x      1.11% (VDD_TRK)  1.11% (VDD_TRK)
timed endpoints                116,856          116,856
============================== ================ ================

At 1.25 times the workload power, ``tests/tap_currents.py`` on the record
run's ir folder gives VDD_AO 0.35%, VDD_TRK 1.11% and VSS 1.04%; the grid is
linear, so these are 1.25 times sign-off's drops at the workload.

After sign-off, ``make check-views`` passed 9 of 9 checks (largest arc
difference 16.9 ps, ``scan_out[3]`` early in shift at slow), ``make
limit-ratio`` passed both modes (worst net 86.3%, worst pin 84.4%), ``make
power-good-lead`` gave 34.127 ns at the bound, and ``make density`` passed
every rule with the lowest window at any 40 um offset at 25.07% (Metal2).
The own checks before sign-off passed: crossings (374 nets, 0 exceptions),
gate-scan (16,105 flops on 10 chains, 0 mismatches), gate-bist (all 16
memories), gate-reset, gate-power-cycle (56 rail collapses), power-order,
clocks and check-spares (8 of 8).
