Release 1.1
===========

Release 1.1 of Adana-MTK is commit ``dfde190`` (tag ``v1.1``). Its layout is
that of run e1 of the 1.1 flow: the flow of ``dfde190`` writes e1's DEF and
netlist byte for byte, as the record run of ``2e6094b`` did. The commits
between the record run and the release change the fill (solid Metal4 fill,
``f82514e``), the density check (every window at 40 um offsets,
``04aaf4f``), add the lead check of ``pwr_good`` after sign-off
(``74b2890``), and commit the record and documents. The fill lives in the
GDS alone, so the DEF, netlist, extraction and every sign-off figure but
drc and lvs are the record run's.

How it was run
--------------

The checkout was a fresh clone of ``dfde190`` beside a copy of the lock,
with no build folder. Every result was built in the run.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

``make signoff`` ran the flow (synthesis to the ECO stage, the GDS merge and
the fill, with the floorplan and route checks), ``make views``, the project's
own checks of the layout, then ``signoff run --release`` into
build/signoff/whole (6 jobs) beside ``make density``, and after sign-off
``make check-views``, ``make limit-ratio`` and ``make power-good-lead``. It
started at 05:21:22 UTC and returned 0 at 06:45:10 (84 minutes), on 15 cores
with 8 threads a flow stage; a CI run of the same commit shared the machine
for its first 34 minutes.

=============================================== ============ ==========
Step                                            Ended (UTC)  Wall time
=============================================== ============ ==========
synthesis to the filled GDS                     05:37:01     15 min 39 s
views                                           05:39:59     2 min 58 s
own checks of the layout                        05:42:29     2 min 30 s
``make density`` (beside sign-off)              06:08:13     25 min 44 s
signoff run --release                           06:39:19     56 min 50 s
check-views, limit-ratio, power-good-lead       06:45:10     5 min 51 s
=============================================== ============ ==========

The run's DEF and netlist equal e1's byte for byte, and its GDS is the one
that the fill step wrote on e1 twice before (SHA-256 ``096e9ac4...``).

The report
----------

.. code-block:: text

   signoff 1.6d: adana_mtk (block, ihp-sg13g2); logs in build/signoff/whole
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 45 s
           note: the design has 99694 of the 210000 cells planned
   PASS  structure    6 of 6 items passed, 98 s
   PASS  bench        15 of 15 items passed, 233 s
   PASS  placement    3 of 3 items passed, 272 s
   PASS  crossings    5 of 5 items passed, 341 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  coverage     5 of 5 items passed, 413 s
   PASS  antenna      1 of 1 items passed, 437 s
   PASS  grid         9 of 9 items passed, 772 s
   PASS  parasitics   3 of 3 items passed, 1112 s
   PASS  electrical   19 of 19 items passed, 1172 s
   PASS  rtl          6 of 6 items passed, 1436 s
   PASS  slack        39 of 39 items passed, 1449 s
   PASS  corners      12 of 12 items passed, 1449 s
   PASS  macros       11 of 11 items passed, 1536 s
   PASS  exceptions   3 of 3 items passed, 1746 s
   PASS  clocks       10 of 10 items passed, 1747 s
   PASS  constrained  19 of 19 items passed, 1747 s
   PASS  sdc          20 of 20 items passed, 1748 s
   PASS  power        3 of 3 items passed, 1885 s
   PASS  lvs          11 of 11 items passed, 2924 s
   PASS  routing      6 of 6 items passed, 2935 s
   PASS  gatesim      24 of 24 items passed, 2977 s
   PASS  drc          3 of 3 items passed, 3172 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           3 of 3 items passed, 3272 s
   PASS  mutants      2 of 2 items passed, 3408 s
           note: survivor 18 (all): rtl/clock_gate.sv:8: u_clock_gate.test_enable stuck at 1 at pin SCE of u_clock_gate.u_icg
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS adana_mtk: 31 passed; not applicable: frozen, levels, faults

The pending list was empty. The record check compared 19 figures with
runs/signoff.csv, which the record run of ``2e6094b`` wrote, and found each
within its tolerance. The notes left out above are those of the record run
(runs/closure_1.1.rst, section Record run). The figures line of the run:

.. code-block:: text

   figures: bench_words_per_cycle=2 bench_busy_pct=0.407 bench_workload_start_ns=68532
   bench_workload_end_ns=1.3278e+05 synth_cells=1.053e+05 die_area_um2=5.9703e+06
   core_area_um2=5.8627e+06 cell_area_um2=2.0399e+06 wire_length_um=8.4898e+06 power_mw=167.66
   period_ns=7.843 setup_slack_ns=0.1821 hold_slack_ns=0.079354 timed_endpoints=1.0075e+05
   exceptions=12 excepted_endpoints=32234 max_delays_ns=24

Design rules
------------

A ``--release`` of over 10,000 cells runs the kit's main rules and leaves
out its extra ones. The extra rules ran on the same GDS by ``signoff run
--only drc`` outside a release, from 04:03:35 to 06:05:28 (output folder
drc_s4), in a working checkout at ``f82514e`` whose build folder held e1's
layout with the GDS that the fill step of ``f82514e`` writes, the same file
as the release's (SHA-256 ``096e9ac4...``, checked on both):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7306 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL adana_mtk (not signed off): 1 passed; not run: lock, design, ...

The GDS that sign-off checked there held the fill (98,707 Metal4, 105,751
Metal2 and 18,940 Activ filler shapes). The record run had passed the main
and extra rules on the corrected fill's GDS. The kit's density rules ran
in ``make density`` beside sign-off, on the release GDS:

.. code-block:: text

   density of build/eco/adana_mtk.gds, 28 windows of 800 um on the kit's grid and 1650 at every 40 um
   Layer      Global  Global rule   Windows           Every 40 um       Window rule  Verdict
   Activ      36.18%  35% to 55%    34.69% to 37.94%  35.00% to 39.29%  25% to 65%   pass
   GatPoly    21.28%  at least 15%  19.36% to 22.32%  19.44% to 22.86%  no rule      pass
   Metal1     37.28%  35% to 60%    36.59% to 38.41%  36.46% to 38.41%  25% to 75%   pass
   Metal2     37.99%  35% to 60%    28.21% to 45.59%  25.68% to 44.43%  25% to 75%   pass
   Metal3     39.64%  35% to 60%    30.64% to 46.25%  27.92% to 45.17%  25% to 75%   pass
   Metal4     43.15%  35% to 60%    35.79% to 50.23%  32.97% to 48.59%  25% to 75%   pass
   Metal5     38.97%  35% to 60%    34.02% to 44.92%  35.13% to 46.86%  25% to 75%   pass
   TopMetal1  29.57%  25% to 70%    25.00% to 33.58%  25.00% to 33.58%  no rule      pass
   TopMetal2  0.00%   25% to 70%    0.00% to 0.00%    0.00% to 0.00%    no rule      not judged: the chip owns TopMetal2 and fills it
   LBE        0.00%   at most 20%   0.00% to 0.00%    0.00% to 0.00%    no rule      pass

Sign-off's own density deck stays off in the configuration, since it judges
TopMetal2, which the chip owns.

Own checks
----------

.. code-block:: text

   route: 0 router violations, worst setup slack 0.340 ns, worst hold slack 0.100 ns
   clocks: lead within its tolerance
   crossings: 375 nets, 162 from PD_TRK (162 through clamps), 213 from PD_AO, 166 clamps enabled
              from u_pwr_seq/_184_, 283775 cells (244049 in PD_TRK rows), ... 0 exceptions
   gate-scan: every chain matches the chain file and shifts with its exact length
   gate-bist: every memory passed
   gate-reset: pwr_trk_ready rose 539 edges after the release
   gate-power-cycle: 56 rail collapses, 62712 cycles, 61965 words checked, 22412 ON events left OFF
   gate-power-cycle: PASS
   power-order: passed
   limit ratio (func and shift): capacitance worst 85.3%, slew worst 86.3%, 0 over 90%
   power good lead: 31.563 ns with the layout's input path, 34.575 ns at the bound, lead 40.0 ns
   views: 6 passed, 0 failed

After the release run, ``make fill-timing`` on its sign-off folder (the
fill held as grounded metal) read setup +0.087 ns at slow and hold +0.099 ns
at fast in both modes, a register spread of 0.179 ns and a memory lead of
0.797 ns at slow, and 87.7% and 89.8% of the capacitance and slew limits,
as against so_e1 before; ``make fill-timing-bad`` refused the unfilled GDS
and a missing sign-off folder.

Views
-----

``make views`` wrote these files into build/views. The LEF, Liberty, SDCs,
UPF and tables are also committed in views/, and sign-off's rebuilt check
found them equal to the built ones. The GDS, netlists, DEF and SPEF are built,
not committed.

================================== ============== ================================================================
File                               Bytes          SHA-256
================================== ============== ================================================================
adana_mtk.gds                      204,349,572    096e9ac4f35e5f3616e2617108f9dc6decb8b0d387a516feb6443ebeab1ad1fd
adana_mtk.def                      178,708,135    710a119e4ad154d37ea8ae08c21aebb2766487dcf8a99959c2d06ebdd2f82018
adana_mtk.v                        33,059,807     9ca3a4e5b1f7ca296e4c3cd71bbb814624d0b48a2ca05adecebace56cbcc958f
adana_mtk_pg.v                     41,692,931     f5866521b37d051dee649d6cf6c79f4916d686252f6db5e3bec1aa9b793b6247
adana_mtk.lef                      130,520        12a633de0a3aa4dd6c0a32d3af4003b353ca8f16950eccf3f06a0b79d46411fa
adana_mtk_slow_1p08V_125C.lib      756,760        5057d07d23d7b194b645b7f15808dfc9e6445116fbee3bdd8f96c3a2e31a3988
adana_mtk_fast_1p32V_m40C.lib      741,288        6b8dc90290dea8a92c438f7a7497f848c9f930ff09fbd1b3e9144920370f092a
adana_mtk_slow_1p08V_125C.spef     157,031,965    d664f23bf72eec2aa213e18c922a9a4d9ecbd5946308212c197f81e1f08b7bc7
adana_mtk_typ_1p20V_25C.spef       157,031,960    15e7a241f2fd5ec2496da3da0e4f2431ef2a5af6f88ba0ce75b9c0e0043ceac7
adana_mtk_fast_1p32V_m40C.spef     157,031,965    a08878e26e5481789b3aa368098b26961f07461ab14b734a942a3d91ae718892
adana_mtk_func.sdc                 3,285          fc68194fda982d81d67d301e2583340362e3f6660fcbd3865b436555b9de50cc
adana_mtk_shift.sdc                2,315          399f23dfbca16cd0b6d60cfd517500af76ff6f64a06d51367829f8620b74ca3b
adana_mtk.upf                      2,232          f24e0ea06e5066275240650835b2f91b8a0f985342868ff5dd858c91108a0b1f
adana_mtk_pins.csv                 21,251         50c4c12473afc329f9ad5a07da7f4558f6799513cc86fd77bb2cefffc160a2a9
adana_mtk_scan.csv                 1,343          834c91491cb4114d330f6c8077fe8f7f543a7fa109543f6569e11c6424c1df6a
================================== ============== ================================================================

The hashes are those of build/views/manifest.txt, which ``make views``
writes. The record run's manifest differs in the GDS alone (``b898a02c...``,
the corrected fill without solid Metal4).

Open at release
---------------

The release carries the open items of the README: with the fill held as
grounded metal, setup at slow reads +0.087 ns, under the +0.10 ns margin
that the specification reads without fill; floating fill and hold with fill
are not bounded; the slew ratio with fill leaves 0.2 points and the lowest
Metal2 window at any offset 0.7 points; mutant 18 survives sign-off's draw
and is caught by ``make power-order``; the views have no shift-mode view and
carry setup arcs on ``rst_n`` and ``pwr_good``; the floorplan's drop
estimate reads VDD_TRK low.
