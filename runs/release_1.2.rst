Release 1.2
===========

Release 1.2 of Adana-MTK is commit ``5c2e47d`` (tag ``v1.2``). Its layout is
that of run f6 (runs/closure_1.2.rst): the flow of ``5c2e47d`` wrote f6's
ECO DEF and filled GDS byte for byte, as the record run of ``107dcd0`` and
the clean-clone CI of ``96db3c9`` did. The commits between the record run
and the release change documents only (the interface and the integration
note) and commit the record, runs/signoff.csv.

How it was run
--------------

The checkout was a fresh clone of ``5c2e47d`` beside a copy of the lock,
with no build folder. Every result was built in the run.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

``make signoff`` ran the flow (synthesis to the ECO stage, the GDS merge and
the guarded fill, with the floorplan and route checks), ``make views``, the
project's own checks of the layout, then ``signoff run --release`` into
build/signoff/whole (6 jobs) beside ``make density``, and after sign-off
``make check-views``, ``make limit-ratio`` and ``make power-good-lead``. It
started at 22:54:17 UTC and returned 0 at 00:08:48 (74 minutes), on 15 cores
with 8 threads a flow stage; beside it ran only short sessions of the
project (the layout pictures, a few minutes in its first quarter hour).

=============================================== ============ ==========
Step                                            Ended (UTC)  Wall time
=============================================== ============ ==========
synthesis to the filled GDS                     23:07:24     13 min 7 s
views                                           23:09:38     2 min 14 s
own checks of the layout                        23:12:03     2 min 25 s
``make density`` (beside sign-off)              23:32:29     20 min 26 s
signoff run --release                           00:00:56     48 min 53 s
check-views, limit-ratio, power-good-lead       00:08:48     7 min 52 s
=============================================== ============ ==========

The checkout stayed clean: ``make views`` wrote every committed view again
byte for byte. The views' manifest (build/views/manifest.txt, SHA-256 and
size of each view) equals the record run's line for line, among them:

.. code-block:: text

   2e07be88ef8170c350cd389fd5c28a31e34fca213dbf8348c9e4e0e940ab07d5    179742264  adana_mtk.def
   9a542319a8671b3e8524b5b2dd46d8ef34830500e8f5b01199192376eaa49065    203743724  adana_mtk.gds
   39b475af8fe05b0f865bea18d78d51c11962bcd71b14e40ed16cd005579f4db7       128365  adana_mtk.lef
   f24e0ea06e5066275240650835b2f91b8a0f985342868ff5dd858c91108a0b1f         2232  adana_mtk.upf
   61683eb750a6334bbbb16721c8347c6ad4f1a7b450f2ef56e6211e11663622fe     33166226  adana_mtk.v
   61577a972c883d22db733277b4d529f291cca6fb9d2ed6cf69dac0cac3ede1bf     42035902  adana_mtk_pg.v
   4c0f11ea85ead3106ebfa9ec14a236d93b12fbe11f8f2278f2f576bacc359a19         3811  adana_mtk_func.sdc
   8e9eaa0b6ec381e371069e2d263eefc7ec00bbec35bdaa6fd3c1f3f9af4fb00b         2869  adana_mtk_shift.sdc
   8b0f79265b164d69a5b35504acd4e14b4e601aadf2d1bc8054e6747b9aeb9a76       740167  adana_mtk_func_slow_1p08V_125C.lib
   655274f6e0f4bc4b686f53d53ef22867ed2857cdcda19cd555c22ef7bb0812a9       733315  adana_mtk_func_fast_1p32V_m40C.lib
   ad99017736014019658f364fba2c9b94a9906ea4b293d92e9177540cbf22da82       739886  adana_mtk_shift_slow_1p08V_125C.lib
   304af84efc06fcc2ec8d575ecceca8c0f0c89ef89f31247a4985365d636dc1af       734169  adana_mtk_shift_fast_1p32V_m40C.lib
   ba5eccc98dbe1e6f7073c3f9fdc15bd7d6d3aec98731bb0a76b1a46ef4c2cac3        21231  adana_mtk_pins.csv
   834c91491cb4114d330f6c8077fe8f7f543a7fa109543f6569e11c6424c1df6a         1343  adana_mtk_scan.csv
   a4eb951e13c382725c5ae790ae501d2469247fac4eafd89c49446fdc9103214e        77309  adana_mtk_spares.csv
   9132cf28c5bd92d7a9636edb9f3304ae758f0af436f7d736d287e47227f36664    158469063  adana_mtk_slow_1p08V_125C.spef
   cb55ebe6c23b6e89a60e11d7f1b6f5704ebfdb00cd646a68722dbc2cb55167d8    158469058  adana_mtk_typ_1p20V_25C.spef
   4b6501342c0f4b2ccb5eda7826460eb6024964bd2c41c5fbb4333fa604e8c2b4    158469063  adana_mtk_fast_1p32V_m40C.spef

The report
----------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 34 s
           note: the design has 99694 of the 210000 cells planned
   PASS  structure    6 of 6 items passed, 80 s
   PASS  bench        15 of 15 items passed, 173 s
   PASS  placement    3 of 3 items passed, 203 s
   PASS  crossings    7 of 7 items passed, 284 s
   PASS  antenna      1 of 1 items passed, 308 s
   PASS  grid         9 of 9 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  coverage     5 of 5 items passed, 439 s
   PASS  parasitics   3 of 3 items passed, 711 s
   PASS  electrical   19 of 19 items passed, 713 s
   PASS  corners      12 of 12 items passed, 716 s
   PASS  slack        39 of 39 items passed, 719 s
   PASS  rtl          6 of 6 items passed, 1101 s
   PASS  macros       11 of 11 items passed, 1165 s
   PASS  exceptions   3 of 3 items passed, 1184 s
   PASS  constrained  19 of 19 items passed, 1185 s
   PASS  clocks       10 of 10 items passed, 1186 s
   PASS  sdc          20 of 20 items passed, 1186 s
   PASS  lvs          11 of 11 items passed, 2016 s
   PASS  power        3 of 3 items passed, 2104 s
   PASS  drc          3 of 3 items passed, 2256 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 2363 s
   PASS  routing      6 of 6 items passed, 2702 s
   PASS  ir           3 of 3 items passed, 2716 s
   PASS  mutants      2 of 2 items passed, 2931 s
           note: survivor 18 (all): rtl/clock_gate.sv:8: u_clock_gate.test_enable stuck at 1 at pin SCE of u_clock_gate.u_icg
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS adana_mtk: 31 passed; not applicable: frozen, levels, faults

The pending list (signoff/pending) held no item. The record
check compared 19 items with runs/signoff.csv, which the record run of
``107dcd0`` wrote, and found each within its tolerance. The notes left out
above (crossings, equiv, coverage, corners, rtl, constrained, lvs, power,
routing, ir) are word for word those of the record run; the two logs differ
in their notes only by the release's note on the extra rules. The figures line of the run:

.. code-block:: text

   figures: bench_words_per_cycle=2 bench_busy_pct=0.407 bench_workload_start_ns=68532
   bench_workload_end_ns=1.3278e+05 synth_cells=1.053e+05 die_area_um2=5.9703e+06
   core_area_um2=5.8627e+06 cell_area_um2=2.057e+06 wire_length_um=8.4801e+06 power_mw=167.64
   period_ns=7.843 setup_slack_ns=0.15957 hold_slack_ns=0.083265 timed_endpoints=1.1686e+05
   exceptions=11 excepted_endpoints=32234 max_delays_ns=24

Design rules
------------

A ``--release`` of over 10,000 cells runs the kit's main rules and leaves
out its extra ones. The extra rules ran on the same GDS in the record run of
``107dcd0``, whose drc check ran 862 KLayout rules, main and extra, in
5,293 s and passed 3 of 3 items with no marker; its GDS has the SHA-256 of
the release's (``9a542319...``, checked on both). The kit's density rules
ran in ``make density`` beside sign-off, on the release GDS:

.. code-block:: text

   density of build/eco/adana_mtk.gds, 28 windows of 800 um on the kit's grid and 1650 at every 40 um
   Layer      Global  Global rule   Windows           Every 40 um       Window rule  Verdict
   Activ      38.89%  35% to 55%    38.24% to 39.89%  37.95% to 41.52%  25% to 65%   pass
   GatPoly    22.03%  at least 15%  19.61% to 23.43%  19.78% to 23.82%  no rule      pass
   Metal1     39.99%  35% to 60%    38.44% to 41.06%  38.44% to 41.06%  25% to 75%   pass
   Metal2     37.46%  35% to 60%    27.74% to 45.01%  25.07% to 43.78%  25% to 75%   pass
   Metal3     39.01%  35% to 60%    29.73% to 45.34%  26.99% to 44.25%  25% to 75%   pass
   Metal4     42.18%  35% to 60%    34.33% to 50.30%  31.59% to 48.47%  25% to 75%   pass
   Metal5     38.97%  35% to 60%    33.96% to 44.96%  35.02% to 46.91%  25% to 75%   pass
   TopMetal1  29.57%  25% to 70%    25.00% to 33.58%  25.00% to 33.58%  no rule      pass
   TopMetal2  0.00%   25% to 70%    0.00% to 0.00%    0.00% to 0.00%    no rule      not judged: the chip owns TopMetal2 and fills it
   LBE        0.00%   at most 20%   0.00% to 0.00%    0.00% to 0.00%    no rule      pass

Sign-off's own density deck stays off in the configuration, since it judges
TopMetal2, which the chip owns. The lowest Metal2 window at any 40 um offset
clears the kit's 25% by 0.07 points.

Own checks
----------

Lines of the run's log, in this order: the floorplan check, the route check,
crossings (cut at 200 characters), gate-scan, gate-bist, gate-reset,
gate-power-cycle, power-order, check-spares, the limit ratio in func (shift
gave the same worst figures), the lead of ``pwr_good`` and check-views.

.. code-block:: text

   75 passed, 0 failed
   route: 0 router violations, worst setup slack 0.280 ns, worst hold slack 0.100 ns
   route: PD_TRK decap 66609 cells, 0.819 mm2 (at least 0.750)
   route: PD_AO decap 29380 cells, 0.369 mm2 (at least 0.330)
   route: every miss is pending
   crossings: 374 nets, 162 from PD_TRK (162 through clamps), 212 from PD_AO, 166 clamps enabled from u_pwr_seq/_184_, 292137 cells (249019 in PD_TRK rows), supplies of 292137 cells checked, 0 excepti
   gate-scan: every chain matches the chain file and shifts with its exact length; spares: 242 spare flops, plain and on no chain, left out of the chains (1210 spares in the table)
   gate-bist: every memory passed
   gate-reset: PASS
   gate-power-cycle: 56 rail collapses, 62712 cycles, 61965 words checked, 22412 ON events left OFF
   gate-power-cycle: PASS
   power-order: passed
   8 passed, 0 failed
   capacitance 118822 pins checked, 0 over 90%, worst 86.3%
   slew        453923 pins checked, 0 over 90%, worst 84.4%
   total with the layout's input path: 31.013 ns; at the bound: 34.127 ns; lead 40.0 ns
   views: 9 passed, 0 failed

Not in the release run
----------------------

- The kit's extra DRC rules: run in the record run on the same GDS (above).
- ``make integration`` (the integration top) ran on the committed views of
  ``3b53729``, which equal the release's, outside both runs; it passed both
  modes at both corners (integration note, section Integration top).
- ``make power-figures`` and ``make current-density`` ran on sign-off run s1
  and on the record run's sign-off folder respectively, outside the release
  (integration note, section Power figures).
