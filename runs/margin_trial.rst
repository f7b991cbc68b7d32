Electrical margins on the clock trunk trial
===========================================

The clock trunk (trial t7, runs/clock_tree.rst) together with the trial ECO
stage (runs/correlation.rst) passed sign-off's slack and clock checks on
``96c8d14`` with setup +0.042 ns and hold +0.090 ns, but failed its
electrical check. This trial mends the two causes in the flow and repeats
``signoff run --only slack,electrical,clocks`` on the new layout. Its last run
(m2) passes all three checks with setup +0.066 ns and hold +0.034 ns.

Constant pins
-------------

Synthesis drives every constant pin of the design from one tie-high and one
tie-low cell at the top, which lie in PD_AO. Each memory wrapper fans the
constant out again through a tree of its own (21 buffers in each interval
bank, 12 in each vote bank) to the tied pins of its macro: A_DLY, A_BM and
A_BIST_BM, 129 pins on a 512x64 macro and 65 on a 512x32 macro, 1,552 pins in
all. The floorplan stage found that the tie-high net had loads in both
domains and split it at its driver, so all 1,552 pins hung on one always-on
buffer (``split__0801_``) in the west column at (137, 510) um. The
placement and clock tree repairs then buffered that branch across the die,
and on the combination sign-off read these slews, every one of them on a tied
memory pin:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 152 pins over; worst u_trk/g_ibank[2].u_ibank/u_sram/u_mem/A_BIST_BM[63] 1.675 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 104 pins over; worst u_trk/g_ibank[2].u_ibank/u_sram/u_mem/A_BIST_BM[63] 0.9898 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 64 pins over; worst u_trk/g_ibank[2].u_ibank/u_sram/u_mem/A_BIST_BM[63] 0.5818 ns (at most 0.38)

The router's own limit checks do not show these pins, on its extraction or
with sign-off's capacitance scale, so only sign-off finds them. The
signed-off layout passes there only because its clock tree stage happened to
buffer the branch more closely.

The floorplan stage now ties the constants again before it splits the
crossing nets (``tie_constants`` in flow/domains.tcl). It walks each tie
cell's buffer tree, removes the buffers, and gives the constant pins new tie
cells of the same kind, grouped by the unit and domain of their cell. A tie
drives at most 8 pins, the cells' Liberty fanout limit (``tree_max_fanout``),
and a macro's pins are taken in their order along its edge, so each tie serves
a short stretch of one macro. A buffer that drives a port keeps its own tie.
The netlist already holds tie cells, so the stage regroups their loads
instead of inserting new constants. The placement stage holds the ties like
the clamps and split buffers, since a repair could merge neighbouring ties
again. The scan stitch removes the two ties that held the scan outputs, as it
removed the old buffers there.

On m2, 219 tie cells remain: 208 tie-high and 9 tie-low cells in PD_TRK rows,
and 2 tie cells in always-on rows for the reset synchronizer and four clamps.
No tie has more than 8 loads, the farthest pin lies 97 um from its tie, and no
constant net leaves its domain. The floorplan stage now splits 69 crossing
nets instead of 71, and ``split__0801_`` and ``split__0800_`` are gone. The
domain check passed in every stage, the floorplan and route checks passed,
and the crossing report of m2 lists 375 nets with 0 exceptions.

Capacitance margin
------------------

The ECO stage repairs limits on the router's extraction at nominal
capacitance, and sign-off scales capacitance by 1.12 at slow. On the
combination two data nets ended just under 300 fF at nominal (291 fF at
typical) and over the limit at slow:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_trk/g_ibank[6].u_ibank/s3_same_lanes$_DFF_PN0_/Q 323.3 fF (at most 300), u_trk/g_ibank[1].u_ibank/fanout109027/X 316.8 fF (at most 300)

The spread alone needs 10.7% of the limit in hand. Net by net, the two
extractions differ by up to about 5% more, so the ECO stage keeps
``eco_cap_margin`` = 15%, since 1 - 1/(1.12 x 1.05) = 0.15. The margin is
given to the routed repair's limit repair (``repair_design -cap_margin``).

Run m1 showed that the routed repair keeps the margin only in rounds that
begin with a limit broken at nominal. Two such rounds found 12 and 2 nets
over the margin and mended them, but a later setup round loaded a new
buffer's net past it, and sign-off read ``u_trk/rebuffer105998/X`` at
307.7 fF at slow. The ECO stage therefore ends the repair with a pass of its own: it extracts
the repaired layout, runs ``repair_design -cap_margin`` on it, legalizes the
new cells, and routes again, incrementally, every net whose cells were added,
resized or moved or whose pins changed. On m2 that pass found 5 nets over the
margin, resized 3 cells, added 2 buffers and routed 10 nets, with 0 router
violations after it.

A router session that reads its own extraction back with sign-off's
capacitance scale (1.12 at slow, 0.88 at fast), as the ``lef_vias_spread``
session of the correlation record does, foretold both misses: the same two
pins on the combination (about 320 fF) and the one pin on m1 (about
310 fF), and none on m2. That session is not part of the flow.

No slew margin was added. On m2 the slowest slew is 0.5145 ns at slow on
``u_trk/g_vbank[2].u_vbank/u_sram/u_mem/A_ADDR[6]`` (limit 0.5952 ns).

Changes
-------

The trial's flow is the combination's (trunk and trial ECO stage) with the
changes below. Its flow files differ from ``84885d1`` by both, with
flow/clock_trunk.tcl as the one new file.

=============================== ================================================
File                            Change
=============================== ================================================
flow/domains.tcl                ``is_tie``, ``is_buffer`` and ``tie_constants``;
                                ``hold_domain_cells`` also holds tie cells
flow/floorplan.tcl              ``tie_constants`` before the split of crossing
                                nets
flow/place.tcl                  message and comment of the held cells
flow/settings.tcl               ``eco_cap_margin`` 15
tools/hooks/routed_repair.tcl   ``-cap_margin`` for the routed repair's limit
                                repair
flow/eco.tcl                    the last limit pass with incremental routing
Makefile                        flow/clock_trunk.tcl among the clock tree
                                stage's inputs, which the trunk had left out
=============================== ================================================

Runs
----

Every run used 8 threads. m1 ran the flow from the floorplan stage on, in a
build folder of its own that began as a copy of the combination's, and m2 ran
the ECO stage again on m1's routed database. The router's figures are its
reports at the end of each stage (setup WNS / hold WNS, ns).

=============== ================= ================= ================= =================
Stage           Combination       m1                m2
=============== ================= ================= ================= =================
placement       -0.16 / -0.36     -1.19 / -0.38     as m1
clock tree      +0.26 / +0.10     -0.53 / +0.10     as m1
route           -2.12 / -0.25     -2.57 / -0.19     as m1
ECO             +0.29 / +0.11     +0.41 / +0.05     +0.41 / +0.05
=============== ================= ================= ================= =================

Sign-off figures come from ``signoff run signoff/adana_mtk.toml -j 4 --only
slack,electrical,clocks`` on the ECO stage's DEF (output folders ``so``,
``so_m1`` and ``so_m2``). Setup is read at slow and hold at fast, both in
func. The register spread is flow/clock_groups.tcl on sign-off's SPEF of the
same layout.

============================ ========================= ========================= =========================
Figure                       Combination               m1                        m2
============================ ========================= ========================= =========================
layout                       ``96c8d14`` with t7 and   the combination with the  m1 with the last limit
                             the trial ECO stage       ties and the margin in    pass
                                                       the routed repair
setup, slow                  +0.042 ns                 +0.066 ns                 +0.066 ns
hold, fast                   +0.090 ns                 +0.034 ns                 +0.034 ns
slack and clocks             pass                      pass                      pass
electrical                   fail: slew 152, 104 and   fail: capacitance 1 pin   pass, 19 of 19 items
                             64 pins, capacitance 2    (307.7 fF)
                             pins (323.3 fF)
register spread, slow / fast 0.224 / 0.172 ns          not measured              0.308 / 0.153 ns
sign-off clock skew          0.205 ns                  0.286 ns                  0.284 ns
port skew (limit 0.5 ns)     0.112 ns                  0.163 ns                  0.163 ns
design area after ECO        3,873,715 um2             3,878,026 um2             3,878,046 um2
============================ ========================= ========================= =========================

The new netlist placed differently from the first global placement on. The
placement stage ended on the recovery path of the PD_TRK reset (-1.19 ns, a
chain of 38 buffers built by the placement repair) and the clock tree stage
on the lane path from ``u_port_in/trk_data_q[58]`` into bank 1 (-0.53 ns),
where the combination had ended at -0.16 and +0.26 ns. The route and ECO
repairs recovered both, and sign-off's worst setup path on m2 lies inside
the configuration (``u_cfg/replay_index_q[3]`` to ``u_cfg/port_data_q[11]``).
The worst hold path is the memory test's address into bank 5
(``u_trk/u_mbist/bist_addr[5]`` to ``g_ibank[5]``), 56 ps thinner than the
combination's into bank 3. The register spread grew at slow because the east
column now arrives 0.169 ns before the register mean (0.119 ns on the
combination), with its taps balanced on placement estimates. The memories
lead the register mean by 0.794 ns at slow.

Run times
---------

============================== =========================================
Step                           Wall time
============================== =========================================
floorplan stage                10 s, and 20 s for its drop estimate
placement stage                83 s
clock tree stage               112 s
route stage                    220 s
ECO stage                      160 s (m1), 191 s with the last pass (m2)
flow of m1, floorplan to GDS   11 min 23 s
sign-off, three checks         14 min 19 s, 13 min 4 s, 13 min 52 s
============================== =========================================

Whole sign-off on the release commit
------------------------------------

The trial's flow edits were then applied to a clone of ``8598de0`` (release
1.0), and ``make signoff`` rebuilt the trial from an empty build folder. Its
ECO stage wrote the DEF of m2 byte for byte, and the project's own checks
of the layout passed (crossings 375 nets with 0 exceptions, scan shift,
memory test, four-state reset, power cycle with 56 rail collapses, power
order, clock report). The first sign-off run stopped when the machine ran
out of memory beside two other design rule runs. A second ``signoff run``
(4 jobs) gave, at the time of writing:

.. code-block:: text

   FAIL  rebuilt      2 of 8 items passed, 1 s
           fail views/adana_mtk.lef: differs from build/views/adana_mtk.lef
           ... and the two Liberty files, both SDCs and the scan table
   PASS  design, size, structure, antenna, equiv, placement, grid, crossings,
         parasitics, electrical, corners, slack, bench, exceptions,
         constrained, clocks, sdc, lvs, routing, macros, coverage, power,
         rtl, ir, gatesim

The rebuilt check fails as it must, since the committed views are those of
release 1.0 and the trial changes the layout. The mutants and drc checks
had not finished when this record was written, so the trial is not signed
off.

Not run
-------

On m2 itself only sign-off's slack, electrical and clocks checks were run; the
whole run above covers the same layout in part. CI was not run on the trial.
Of the project's own checks only the floorplan, route and crossing checks ran
on m2 itself, and all of them on the rebuild. The plain flow of the signed-off
layout with the two fixes was not tried, since the trunk combination passed.
