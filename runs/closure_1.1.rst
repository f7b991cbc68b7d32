Closure of release 1.1
======================

Release 1.0 signed off with setup +0.032 ns at slow, hold +0.071 ns at fast
and a register clock spread of 1.149 ns, and it left no margin on the tied
memory pins, on the capacitance of long data nets or in the ECO stage's
reading of sign-off's timing, and no fill. Release 1.1 re-implements the same
frozen RTL with these fixed and holds the layout to the margins of the
specification (section Layout margins). No RTL changed.

Causes and fixes
----------------

1. **Clock spread.** The always-on tree went round the U of always-on rows
   and PD_TRK tree nets crossed the macro rows, so registers spread by
   1.149 ns. The clock stage now builds the trunk and spine of trial t7
   (runs/clock_tree.rst) and balances its eleven taps on placement estimates,
   and the ECO stage balances them again on the extracted routed wires. On
   run e1 the routed tap means spread 2.360 to 2.561 ns before the ECO stage's
   balance and 2.511 to 2.618 ns after it (8 buffers in two rounds).
2. **Tied memory pins.** All 1,552 constant pins of the macros hung on one
   split always-on buffer. Each macro stretch now has tie cells of its own
   in PD_TRK rows (runs/margin_trial.rst).
3. **Repair against other models.** The ECO stage now reads sign-off's cell
   views and the technology's cut resistance, repairs setup and limits on
   the kit's rules with capacitance scaled by 1.12 (sign-off's slow corner)
   and hold on the nominal rules, with aims set from the margin targets and
   the residuals of the correlation record.
4. **Capacitance and slew margin.** 14.3% of each limit is kept on the scaled
   capacitance, 23.5% on the nominal, derived from the 90% target and a fill
   term of 1.05, and a last limit pass holds it after the timing rounds.
5. **Fill.** A fill step fills Activ and Metal1 to Metal4 in the GDS, clear
   of the clock wires by 2.5 um and inside the outline (specification,
   section Fill), and a density check runs the kit's density rules in place.
6. **Drop estimate.** The floorplan stage solved the grid at setRC.tcl's
   resistances (Metal1 ten times its sheet resistance); it now uses the
   technology LEF's and reports without judging (runs/drop_estimate.rst).

Runs
----

Every run used 8 threads. e1 ran the flow of ``a2a9432`` from the floorplan
stage on; its clock stage wrote the DEF of the margin trial's run m2 byte for
byte, and every later flow (``c5e7830`` and the record run) wrote e1's DEF
again. Router figures are the stage's own reports (setup WNS / hold WNS, ns);
the ECO stage reads setup on the slow capacitance and hold on the nominal.

=============== ================= ================= =============================
Stage           Release 1.0       1.1 (e1)          Note
=============== ================= ================= =============================
placement       -0.16 / -0.36     -1.19 / -0.38     PD_TRK reset recovery
clock tree      -0.37 / +0.10     -0.53 / +0.10     lane path into bank 1
route           -1.10 / -0.99     -2.57 / -0.19     0 gcell edges short of tracks
ECO             +0.08 / +0.05     +0.13 / +0.10     +0.34 / +0.10 on nominal
design area     3,945,331 um2     3,878,432 um2     after the ECO stage
=============== ================= ================= =============================

Sign-off's timing of e1 (``signoff run --only slack,electrical,clocks``,
output so_e1) passed with setup +0.182 ns at slow and hold +0.079 ns at fast
in both modes, and 10 further checks (placement, structure, grid, crossings,
antenna, macros, routing, exceptions, constrained, sdc) passed on the same
DEF. The correlation of the ECO stage's reading with sign-off's
(tests/correlation.py on so_e1) gives what the aims rest on:

.. code-block:: text

   setup, sign-off's worst 100: sign-off minus router
     aligned_spread session (the ECO stage's setup reading) +63.4 (+24.6 to +84.3) ps
   hold, sign-off's worst 100: sign-off minus router
     aligned session (the ECO stage's hold reading)        -15.9 (-36.2 to +8.0) ps

So the ECO stage reads setup 25 to 84 ps below sign-off on the slow
capacitance, and hold at most 36 ps above it on the nominal, inside the
49 ps that the hold aim allows.

Fill
----

The fill step went through four versions. Squares on one grid (3 and 1.2 um)
left Activ, Metal1 to Metal4 and the Metal2 and Metal3 windows under the
kit's minimum (Metal2 26.73% on the kit's deck). Rectangles of four sizes on
grids shifted by half a pitch brought Metal1 and Metal4 within range, but
Metal2 reached about 32%. Solid fill on Metal2 and Metal3, the free area cut
into pieces, reached 39%, but the kit's extra rules found M2Fil.a1, M2Fil.b,
M3Fil.a1 and M3Fil.b markers inside a 450 um window of it at notches and
necks of the pieces. The final step drops every piece with a space or width
fault. On 1.1 it draws 473,295 shapes (Activ 18,938, Metal1 119,354, Metal2
110,046, Metal3 99,284, Metal4 125,673) in 3 to 4 minutes, and two runs wrote
the same GDS.

``make density`` in the record run read the kit's density deck on the filled
GDS of 1.1 (global and 28 windows of 800 um):

.. code-block:: text

   Layer      Global  Global rule   Windows           Window rule  Verdict
   Activ      36.21%  35% to 55%    34.69% to 37.94%  25% to 65%   pass
   GatPoly    21.30%  at least 15%  19.36% to 22.32%  no rule      pass
   Metal1     37.86%  35% to 60%    37.12% to 38.96%  25% to 75%   pass
   Metal2     38.54%  35% to 60%    29.09% to 46.09%  25% to 75%   pass
   Metal3     41.86%  35% to 60%    34.23% to 48.34%  25% to 75%   pass
   Metal4     39.42%  35% to 60%    32.40% to 45.10%  25% to 75%   pass
   Metal5     39.01%  35% to 60%    34.02% to 44.92%  25% to 75%   pass
   TopMetal1  29.60%  25% to 70%    25.00% to 33.59%  no rule      pass
   TopMetal2  0.00%   25% to 70%    0.00% to 0.00%    no rule      not judged: the chip owns TopMetal2 and fills it
   LBE        0.00%   at most 20%   0.00% to 0.00%    no rule      pass
   density: every layer of the block within the kit's range

Activ clears its minimum by 1.2 points and the lowest Metal2 window its
minimum by 4 points. ``make density-bad`` rejected the unfilled 1.1 GDS, as
it must, on the global minimum of each filled layer:

.. code-block:: text

   FAIL Activ: global 33.51% outside 35% to 55%
   FAIL Metal1: global 29.45% outside 35% to 60%
   FAIL Metal2: global 17.73% outside 35% to 60%
   FAIL Metal3: global 22.58% outside 35% to 60%
   FAIL Metal4: global 24.47% outside 35% to 60%
   density-bad: the unfilled layout was rejected, as it must be

Sign-off's own density deck stays off in the sign-off configuration, because
it judges TopMetal2, which the chip owns.

The kit's main and extra DRC rules on a 450 x 450 um window at the west edge
of the filled 1.1 GDS (die edge, west column, clock root, two macros) gave
the same markers as on the unfilled window, all at the window's cut edge, and
no marker of a fill rule. The whole GDS has not been through the kit's DRC
and LVS (section Record run).

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

``make fill-timing`` (tests/fill_timing.py) ran on run e1's DEF with sign-off's
timing of it (so_e1) and the fill of the record run's GDS (the same bytes as
the fill step gives on e1). The extraction without fill gave sign-off's own
capacitance on every net and sign-off's slack on every endpoint within
0.03 ps. The fill is held as grounded metal, the bound of its effect:
total capacitance rises 3.45%, the median net 1.9% and the 90th percentile
9.3%.

.. code-block:: text

   mode   corner  check  unfilled ns  filled ns  largest loss ps  over 10 ps  endpoints
   func   slow    setup  +0.182       +0.110     503.2            32924       50377
   func   slow    hold   +0.199       +0.223     17.6             55          50373
   func   fast    setup  +2.570       +2.560     159.5            22532       50377
   func   fast    hold   +0.079       +0.095     6.4              0           50373
   shift  slow    setup  +12.618      +12.527    503.2            33616       50374
   shift  fast    hold   +0.079       +0.095     6.4              0           34268

   clock arrival (ns): register spread, memory lead, port register spread, register mean
     slow unfilled: 0.177 0.796 0.090 2.603
     slow filled  : 0.174 0.799 0.112 2.627
     fast unfilled: 0.172 0.337 0.122 1.185
     fast filled  : 0.177 0.338 0.124 1.196

   limits at slow (worst ratio, pins over 90%)
     func unfilled: capacitance 85.3% (0 over), slew 86.3% (0 over)
     func filled  : capacitance 87.7% (0 over), slew 89.9% (0 over)

Every margin target holds with the fill at its bound: setup +0.110 ns,
hold +0.095 ns, the spread 0.174 ns and the limits 87.7% and 89.9%. The
slew figure leaves 0.1 points, and a 90th-percentile net gains 9.3%, more
than the fill term of 1.05 that the margins assume; both rest on grounded
fill, which reads more than floating fill would.
The worst hold at fast rises with the fill; its cause was not traced.


Record run
----------

A first record run, of ``c5e7830`` (first fill), passed every project check
before sign-off and ``make density`` beside it, but was killed 61 minutes
into sign-off, before its drc check and its verdict, when the machine's disk
had filled up with build folders and the shell that had started the run
ended. Its ir, power, bench and mutant outputs gave the same figures as the
record run below.

``make signoff SIGNOFF_ARGS=--record`` then ran on a fresh clone of
``2e6094b`` (the corrected fill) with no build folder, from 02:50:55 to
05:20:45 (2 h 30 min on 15 cores, 8 threads a flow stage, sign-off on 6
jobs). The flow took 10.5 minutes to the filled GDS and wrote e1's DEF and
netlist byte for byte, and the GDS with SHA-256 ``b898a02c...``. The own
checks of the layout ran before sign-off:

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

Sign-off ran from 03:05:44 to 05:15:29, with ``make density`` beside it (the
table of the corrected fill in the next section, from the density script of
``2e6094b``, which read the kit's grid only):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  bench        15 of 15 items passed, 207 s
   PASS  crossings    5 of 5 items passed, 310 s
   PASS  coverage     5 of 5 items passed, 335 s
   PASS  antenna      1 of 1 items passed, 410 s
   PASS  placement    3 of 3 items passed, 476 s
   PASS  equiv        6 of 6 items passed, 601 s
   PASS  grid         9 of 9 items passed, 684 s
   PASS  parasitics   3 of 3 items passed, 895 s
   PASS  electrical   19 of 19 items passed, 897 s
   PASS  corners      12 of 12 items passed, 902 s
   PASS  slack        39 of 39 items passed, 903 s
   PASS  rtl          6 of 6 items passed, 1479 s
   PASS  exceptions   3 of 3 items passed, 1485 s
   PASS  constrained  19 of 19 items passed, 1487 s
   PASS  clocks       10 of 10 items passed, 1488 s
   PASS  sdc          20 of 20 items passed, 1493 s
   PASS  macros       11 of 11 items passed, 1568 s
   PASS  power        3 of 3 items passed, 1742 s
   PASS  routing      6 of 6 items passed, 2456 s
   PASS  gatesim      24 of 24 items passed, 2482 s
   PASS  ir           3 of 3 items passed, 2644 s
   PASS  lvs          11 of 11 items passed, 2906 s
   PASS  mutants      2 of 2 items passed, 3446 s
           note: survivor 18 (all): rtl/clock_gate.sv:8: u_clock_gate.test_enable stuck at 1 at pin SCE of u_clock_gate.u_icg
   PASS  drc          3 of 3 items passed, 7783 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adana_mtk: 30 passed; not applicable: frozen, levels, faults, record

The drc check ran the kit's main and extra rules on the whole filled GDS.
The other notes of the report are those of release 1.0: the kit's memories
as black boxes, the nominal extraction rules with the 1.12 and 0.88 scales,
the equivalence at ``scan_en`` 0, the bench's activity without glitch power,
the two coverage points left out with their reasons, the static drop with
ideal supplies at the taps, the router checker's skipped LEF58_ENCLOSURE
rules, and ``pwr_good`` and ``rst_n`` timed by set_max_delay alone. The
figures written to runs/signoff.csv:

============================ ====================================
Figure                       Value
============================ ====================================
setup slack, func, slow      +0.182 ns (0.182101)
hold slack, fast             +0.079 ns (0.079354)
power, workload              167.66 mW
die area                     5,970,276 um2 (goal at most 5,971,000)
cell area                    2,039,850 um2
synthesized cells            105,301
wire length                  8,489,850 um
timed endpoints              100,751 (32,234 under 12 exceptions)
busy share, words a cycle    0.407%, 2
============================ ====================================

After sign-off, ``make check-views`` passed (6 of 6, arcs within 12.6 ps of
the views at slow and 5.3 ps at fast) and ``make limit-ratio`` passed in
both modes (worst net 85.3%, worst pin 86.3%). ``tests/tap_currents.py`` on
the run's ir folder:

.. code-block:: text

   VDD_AO:  16.77 mW, worst drop 2.704 mV (0.225%), at 1.25 times the power 3.380 mV (0.282%)
   VDD_TRK: 150.89 mW, worst drop 9.632 mV (0.803%), at 1.25 times the power 12.040 mV (1.003%)
   VSS:     167.66 mW, worst drop 10.709 mV (0.892%), at 1.25 times the power 13.386 mV (1.116%)

The record run's GDS is the corrected fill's. The solid Metal4 fill below,
which came after the record, changes the GDS alone: the DEF, netlist,
extraction and therefore every figure of sign-off but drc and lvs are the
record's. The release run holds the solid Metal4 fill.

Correction of the fill after review
-----------------------------------

A review of the fill on the first fill's GDS found that fill lay over and
under clock wires (the keep-out held only on the wire's own layer), that
Metal1 had no keep-out at the clock nets' Via1 pads, and that fill lay
inside the openings that the LEF obstruction leaves around the edge pins
(design review, rows T7 to T12). The fill step now counts the clock
keep-out of the layers above and below as an obstacle, takes the clock
port's net as a clock net, and keeps its margin from each edge pin's
opening. On e1 it draws 431,336 shapes (Metal1 110,584, Metal2 105,751,
Metal3 87,036, Metal4 109,025, Activ 18,940).

``make density``'s script and ``tests/fill_timing.py`` ran on the corrected
fill of e1 by hand (the GDS that the committed fill step writes):

.. code-block:: text

   Layer      Global  Global rule   Windows           Window rule  Verdict
   Activ      36.18%  35% to 55%    34.69% to 37.94%  25% to 65%   pass
   GatPoly    21.28%  at least 15%  19.36% to 22.32%  no rule      pass
   Metal1     37.28%  35% to 60%    36.59% to 38.41%  25% to 75%   pass
   Metal2     37.99%  35% to 60%    28.21% to 45.59%  25% to 75%   pass
   Metal3     39.64%  35% to 60%    30.64% to 46.25%  25% to 75%   pass
   Metal4     36.02%  35% to 60%    28.41% to 41.38%  25% to 75%   pass
   Metal5     38.97%  35% to 60%    34.02% to 44.92%  25% to 75%   pass
   TopMetal1  29.57%  25% to 70%    25.00% to 33.58%  no rule      pass
   TopMetal2  0.00%   25% to 70%    0.00% to 0.00%    no rule      not judged: the chip owns TopMetal2 and fills it
   LBE        0.00%   at most 20%   0.00% to 0.00%    no rule      pass
   density: every layer of the block within the kit's range

   mode   corner  check  unfilled ns  filled ns  largest loss ps  over 10 ps  endpoints
   func   slow    setup  +0.182       +0.120     479.7            31583       50377
   func   slow    hold   +0.199       +0.225     5.6              0           50373
   func   fast    setup  +2.570       +2.563     151.9            17138       50377
   func   fast    hold   +0.079       +0.095     2.1              0           50373
   shift  slow    setup  +12.618      +12.552    479.7            32354       50374
   shift  fast    hold   +0.079       +0.094     2.1              0           34268

   clock arrival (ns): register spread, memory lead, port register spread, register mean
     slow unfilled: 0.177 0.796 0.090 2.603
     slow filled  : 0.178 0.796 0.101 2.609
   limits at slow: capacitance 87.4%, slew 89.7% with fill (85.3% and 86.3% without)

The corrected fill adds 2.67% to the total capacitance (median net 1.3%,
90th percentile 7.0%), against 3.45% for the first fill. Every margin target
holds with it at the grounded bound: setup +0.120 ns, hold +0.094 ns, spread
0.178 ns, memory lead 0.796 ns, 87.4% and 89.7% of the limits. Metal4 now
clears its global minimum by 1.0 point and its lowest window by 3.4 points.

A third partial sign-off run on e1's DEF with the corrected fill's GDS
(``signoff run --only size,equiv,rtl,gatesim,power,ir,parasitics,corners,lvs,rebuilt``,
output so_r) passed all ten checks, lvs with 11 of 11 items on the filled
GDS, and read 167.66 mW. With so_e1 and so_e1b, 23 of sign-off's checks have
passed on the 1.1 layout; drc, goals and the record have not run on it, and
lock, design, bench, coverage and mutants pass in CI on the same RTL.
The kit's main and extra rules on the 450 um window at the west edge found
fill markers only on shapes cut by the window's edge (M1Fil.a1 2, M4Fil.a1
9), and otherwise the markers of the same window without fill.


Solid Metal4 fill after the window scan
---------------------------------------

The kit's density deck places its 800 um windows on a 400 um grid from the
block's corner, but the chip's windows may fall anywhere over the block. A
scan of every 800 um window at each 40 um offset inside the outline (now part
of ``make density``) found that the corrected fill, which passed the kit's
deck, left Metal4 at 23.98% in the window at (2000, 640) um, between the
macro rows on the east side, against the kit's 25% minimum. The clock
keep-out of Metal3, which the review added, and the vertical Metal4 wires
leave gaps there that the rectangles on grids fill badly (5 to 15% of fill in
the 40 um tiles of that window). Three fills of Metal4 were tried on e1, each
judged by the scan and by ``tests/fill_timing.py`` against the sign-off
folder so_e1:

=================================== ================ ================ ===============
Metal4 fill                         lowest window,   setup, slow,     slew, capacitance
                                    any offset       with fill        with fill
=================================== ================ ================ ===============
rectangles (the corrected fill)     23.98%           +0.120 ns        89.7%, 87.4%
solid, 1.0 um from other metal      25.02%           not measured     not measured
solid in 100 um tiles under 30%     32.44%           +0.093 ns        89.8%, 87.5%
solid (the flow's fill now)         32.97%           +0.087 ns        89.8%, 87.7%
=================================== ================ ================ ===============

The wider margin left the window within 0.02 points of the minimum, so its
timing was not measured. Solid fill only in sparse tiles gave 6 ps more
setup than solid fill everywhere, for a fill rule that depends on each tile's
contents; the flow takes solid fill everywhere, as on Metal2 and Metal3. With
it the fill adds 3.41% to the total capacitance (90th-percentile net 8.6%);
hold at fast reads +0.099 ns in both modes, the register spread 0.179 ns and
the memory lead 0.797 ns at slow. Setup with fill at the grounded bound,
+0.087 ns, is under the +0.10 ns setup margin, which is read without fill on
sign-off's extraction (+0.182 ns); the worst path with fill ends at
``u_trk/g_ibank[7].u_ibank/entry_data[236]``. The fill step writes the GDS
with SHA-256 ``096e9ac4...`` on e1 (two runs, 4 threads), and the kit's
metal and metal-filler rules on three 450 um windows of it found no fill
marker.

Before and after
----------------

Sign-off figures of 1.1 come from the record run of ``2e6094b``, and the fill
column from the fill timing script on the flow's fill (solid Metal4), held as
grounded metal, against the sign-off folder so_e1 of the same DEF.

=================================== ====================== ========================= ==========================
Figure                              1.0                    1.1                       1.1 with fill (bound)
=================================== ====================== ========================= ==========================
setup, slow, func                   +0.032 ns              +0.182 ns                 +0.087 ns
hold, fast, func and shift          +0.071 ns              +0.079 ns                 +0.099 ns
setup, slow, shift                  +12.24 ns              +12.618 ns                +12.541 ns
register clock spread, slow         1.149 ns               0.177 ns                  0.179 ns
register clock spread, fast         0.720 ns               0.172 ns                  0.173 ns
memory lead, slow                   0.637 ns               0.796 ns                  0.797 ns
port skew (sign-off, limit 0.5 ns)  0.463 ns               0.129 ns                  not read
worst net, share of its limit       90.9%                  85.3%                     87.7%
worst pin slew, share of its limit  94.8%                  86.3%                     89.8%
density, Activ / Metal1 to Metal4   33.6% / 18.2 to 29.8%  36.18% / 37.28 to 43.15%  the fill itself
lowest 800 um window, any offset    not read               Metal2 25.68%
power, VDD_AO / VDD_TRK / total     18.93 / 139.78 /       16.77 / 150.89 /
                                    158.71 mW              167.66 mW
drop at 1.25 times, VDD_AO          0.54%                  0.28%
drop at 1.25 times, VDD_TRK         1.00%                  1.00%
drop at 1.25 times, VSS             1.18%                  1.12%
pwr_good lead at the 4.0 ns bound   32.53 ns               34.58 ns (of 40)
throughput, busy share              2.000, 0.407%          2.000, 0.407%
latency                             8 cycles               8 cycles (same RTL)
outline                             5,970,276 um2, 63.0%   the same
design area after ECO               3,945,331 um2          3,878,432 um2
wire length (sign-off)              8,563,249 um           8,489,850 um
mutants, all / control              29 of 30, 20 of 20     29 of 30, 20 of 20
crossings                           372 nets, 0 exc.       375 nets, 162 from
                                                           PD_TRK, 0 exceptions
power cycle                         56 collapses, PASS     56 collapses, PASS
memory test, scan shift             16 pass, 10 chains     16 pass, 10 chains
sign-off                            SIGNOFF PASS, 31       SIGNOFF PASS, 30 (record)
=================================== ====================== ========================= ==========================

The register spread, memory lead and port skew without fill come from the
partial sign-off run so_e1 and flow/clock_groups.tcl on its extraction, which
the record run's extraction equals (same DEF). 1.0's release counted 31
passed checks, since its record check compared figures; the record run
writes them instead.

Worst paths
-----------

The ten worst paths of each mode, corner and check of the 1.1 layout are in
runs/worst_paths_1.1.rst. The worst setup paths at slow are the classifier
after an interval bank's result and the banks' merge into their write-back
buffers, each launched 0.2 to 0.35 ns after its capture clock; the worst hold
paths at fast are the memory test's address and data into the banks.

Not run
-------

- The fill's timing is bounded with grounded fill; floating fill was not
  modelled, and hold is not bounded by it (design review, row T11). With
  the solid Metal4 fill, setup at that bound is +0.087 ns, under the
  +0.10 ns margin that the specification sets without fill.
- The density scan steps by 40 um; windows between two steps were not
  measured.
- Only the func and shift modes at slow and fast were compared with fill;
  the typical corner was not.
