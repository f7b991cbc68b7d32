Release 1.0
===========

Release 1.0 of Adana-MTK is commit ``8598de0`` (tag ``v1.0``). Its layout is
the signed-off layout of the closure: the flow of ``8598de0`` writes the DEF
and netlist of the CI flow of ``59e6b82`` byte for byte. The commit adds two
things to the record run's ``f6530c3`` that do not change the layout: a
directed bench for the integration note's cycle counts (``make sequence``),
and a GDS merge that writes no time stamps, so that the GDS is the same file
on every rebuild.

How it was run
--------------

The checkout was a fresh clone of ``8598de0`` beside a copy of the lock, with
no build folder. Every result was built in the run.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release
   make integration

``make signoff`` ran the flow (synthesis to the ECO stage and the GDS merge,
with the floorplan and route checks), ``make views``, the project's own checks
of the layout, the whole ``signoff run --release`` into
build/signoff/whole (6 jobs), and ``make check-views``. It started at
11:59:55 UTC and returned 0 after 4,343 s, on 15 cores with 8 threads a flow
stage.

=============================================== ============ ==========
Step                                            Ended (UTC)  Wall time
=============================================== ============ ==========
synthesis                                       12:00:23     28 s
floorplan, placement, clock tree                12:02:45     2 min 22 s
route                                           12:04:29     1 min 44 s
ECO stage and GDS merge                         12:07:30     3 min 1 s
views and the project's own checks              12:12:31     5 min 1 s
signoff run --release                           13:08:36     56 min 5 s
check-views                                     13:12:18     3 min 42 s
integration top                                 13:12:22     4 s
=============================================== ============ ==========

The run's DEF and netlist equal the signed-off layout's byte for byte, and a
clean CI clone of ``959e211`` built the same GDS file. A first release run,
of ``84885d1``, was stopped 37 minutes in, after 14 checks had passed, when
its GDS was seen to differ from the record run's in the time stamps alone.

The report
----------

.. code-block:: text

   signoff 1.6d: adana_mtk (block, ihp-sg13g2); logs in build/signoff/whole
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 94 s
   PASS  bench        15 of 15 items passed, 198 s
   PASS  crossings    5 of 5 items passed, 313 s
   PASS  antenna      1 of 1 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  placement    3 of 3 items passed, 568 s
   PASS  coverage     5 of 5 items passed, 605 s
   PASS  grid         9 of 9 items passed, 641 s
   PASS  parasitics   3 of 3 items passed, 1070 s
   PASS  rtl          6 of 6 items passed, 1128 s
   PASS  electrical   19 of 19 items passed, 1130 s
   PASS  corners      12 of 12 items passed, 1168 s
   PASS  slack        39 of 39 items passed, 1169 s
   PASS  macros       11 of 11 items passed, 1248 s
   PASS  power        3 of 3 items passed, 2078 s
   PASS  lvs          11 of 11 items passed, 2276 s
   PASS  clocks       10 of 10 items passed, 2467 s
   PASS  exceptions   3 of 3 items passed, 2467 s
   PASS  constrained  19 of 19 items passed, 2467 s
   PASS  sdc          20 of 20 items passed, 2468 s
   PASS  drc          3 of 3 items passed, 2479 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 2603 s
   PASS  ir           3 of 3 items passed, 2739 s
   PASS  routing      6 of 6 items passed, 3326 s
   PASS  mutants      2 of 2 items passed, 3361 s
           note: survivor 18 (all): rtl/clock_gate.sv:8: u_clock_gate.test_enable stuck at 1 ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS adana_mtk: 31 passed; not applicable: frozen, levels, faults

The pending list was empty. The record check compared 19 figures with
runs/signoff.csv and found each within 2%. The other notes of the report are
those of the record run (runs/signoff_record.rst): the bench's glitch power,
the kit's memories as black boxes in drc and lvs, the nominal extraction
rules, the equivalence at ``scan_en`` 0, and the two coverage points left out
with their reasons.

============================ ====================================
Figure                       Value
============================ ====================================
setup slack, func, slow      +0.032 ns (0.032258)
hold slack, fast             +0.071 ns (0.071054)
power, workload              158.71 mW
die area                     5,970,276 um2 (goal at most 5,971,000)
synthesized cells            105,301 (99,694 logic cells)
registers                    16,105
line and branch coverage     99.2% and 98.4%
mutants                      29 of 30 (96.7%), 20 of 20 in control
router violations            0
wire length                  8,563,249 um
============================ ====================================

Design rules
------------

A ``--release`` of over 10,000 cells runs the kit's main rules and leaves
out its extra ones, and the configuration does not ask for the density
rules. The extra rules were therefore run on the release GDS after the
release run, by ``signoff run --only drc`` in the same checkout (output
folder build/signoff/drc_full), which runs the main and the extra rules
outside a release:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7944 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL adana_mtk (not signed off): 1 passed; not run: lock, design, ...

The record run of ``f6530c3`` had passed them on the same layout too.

The density rules were tried once on the release GDS: ``signoff run --only
drc`` from a copy of the configuration with ``density = true`` under
[decks]. The run was stopped once the kit's density deck had finished
(2,513 s), since its extra rules repeated those of the release layout's own
drc run, so sign-off gave no verdict. The deck's table reads the whole die:

=========== ========= ================ ==========
Layer       Density   Rule             Result
=========== ========= ================ ==========
Activ       33.60%    35% to 55%       under
GatPoly     20.97%    at least 15%     within
Metal1      29.75%    35% to 60%       under
Metal2      18.15%    35% to 60%       under
Metal3      22.80%    35% to 60%       under
Metal4      24.32%    35% to 60%       under
Metal5      38.81%    35% to 60%       within
TopMetal1   29.60%    25% to 70%       within
TopMetal2   0.00%     25% to 70%       under
=========== ========= ================ ==========

The block holds filler cells but no metal or active fill, so Activ and
Metal1 to Metal4 lie under their minimum, and TopMetal2 is left to the chip
by design. Fill, either in the block's flow or by the chip's fill over the
block, must bring them within the rules before tape-out. Its local window
rules (the kit's fill rules per layer) were running when the run was
stopped and were not read.

Exit criteria
-------------

The crossing report and the power-cycle simulation ran on the released
layout inside ``make signoff``, before sign-off:

.. code-block:: text

   crossings: 372 nets, 162 from PD_TRK (162 through clamps), 210 from PD_AO, 166 clamps enabled
              from u_pwr_seq/_184_, 291639 cells (251400 in PD_TRK rows), supplies of 291639 cells checked, 0 exceptions
   gate-power-cycle: 56 rail collapses, 62712 cycles, 61965 words checked, 22412 ON events left OFF
   gate-power-cycle: 162 nets leave the switched domain, 0 of them reach a cell other than a clamp
   gate-power-cycle: 14618 switched registers, 0 without a reset, 2428 reset nets checked at each return
   gate-power-cycle: PASS

``pwr_good`` fell in every one of the eight sequencer states at each of
eight phase offsets. The other own checks of the same run:

.. code-block:: text

   gate-scan: every chain matches the chain file and shifts with its exact length
   gate-bist: every memory passed
   gate-reset: pwr_trk_ready rose 539 edges after the release
   power-order: passed
   clocks: lead within its tolerance
   route: 0 router violations, worst setup slack 0.080 ns, worst hold slack 0.050 ns
   views: 6 passed, 0 failed
   integration: the top links, every tap has a strap, and both corners meet timing

In the integration top, register to block to register, setup was +2.566 and
+3.847 ns at slow and hold +0.359 and +0.052 ns at fast, as in
runs/integration_top.rst.

Views
-----

``make views`` wrote these files into build/views. The LEF, Liberty, SDCs,
UPF and tables are also committed in views/, and sign-off's rebuilt check
found them equal to the built ones. The GDS, netlists, DEF and SPEF are built,
not committed.

================================== ============== ==================================================================
File                               Bytes          SHA-256
================================== ============== ==================================================================
adana_mtk.gds                      182,295,424    a6016a2761e78c53325f328d25ea0d32cfd8a5cc76dad70083a26d46dd5ae83d
adana_mtk.def                      186,935,515    48d9b15ea5a235b4f3d1220e7900cb43ba6b04887fdfbefdb0b17431466b849a
adana_mtk.v                        34,044,746     131ccb946d8c681ac97fed0c9093d2735e5164e21f4738357846eb45987627eb
adana_mtk_pg.v                     42,966,267     2d148532bd1dafd465f99e0139d758b197fe35cf2e8c5dfd76e68ad7a067f1e2
adana_mtk.lef                      139,302        a73fe249c54c5fe779cd875f3114f34376c297c8c6829807eafc4fc4c6c1bf5f
adana_mtk_slow_1p08V_125C.lib      708,516        3c72c3d4874590238280ab6c0ccf73883e025b2dd55fe3fdde5ec25e4c4c36ce
adana_mtk_fast_1p32V_m40C.lib      745,853        73c8a4dfc99cf82a5e9f448eca19f3fea94b26750eceab14c8cb38faf920a9dc
adana_mtk_slow_1p08V_125C.spef     163,323,922    246534a3023a071000d523c48140b7a16977ff8b2e21b68f2944a2004a2ef85a
adana_mtk_typ_1p20V_25C.spef       163,323,917    26d6b22e3dd45c1c3e03ca13f1449551eb7f34f2c893c399e5d9e2c19d15612e
adana_mtk_fast_1p32V_m40C.spef     163,323,922    1c60fa5fdf2e1267629935e41de0d295517b19fab35a28c8fa26ad9697f8528a
adana_mtk_func.sdc                 3,285          b5f56fe887a73d64c065c6e591ecf1d7f1a2322e75ab8ee01f34ac6f37ce3980
adana_mtk_shift.sdc                2,315          9c64b3d61cc820ae9421b74db8d7de6bee4abeeaf02c9c1070857ee23af39048
adana_mtk.upf                      2,232          f24e0ea06e5066275240650835b2f91b8a0f985342868ff5dd858c91108a0b1f
adana_mtk_pins.csv                 21,251         50c4c12473afc329f9ad5a07da7f4558f6799513cc86fd77bb2cefffc160a2a9
adana_mtk_scan.csv                 1,337          342282a214d4bfe82d53c7b91074fad9228b5b7118616f1cfb17c124eab95bd8
================================== ============== ==================================================================

The hashes are those of build/views/manifest.txt, which ``make views``
writes.

Open at release
---------------

The release carries the open items of the README: mutant 18 survives
sign-off's draw and is caught by ``make power-order``; the register clock
tree spreads 1.149 ns at slow; the memories' tied pins share one buffer in
the west column and some data nets lie near the capacitance limit, which
pass sign-off but not with a margin; the ECO stage repairs on views that
read faster than sign-off's; the views leave output hold thin at a chip,
have no shift-mode view and carry setup arcs on ``rst_n`` and ``pwr_good``.
