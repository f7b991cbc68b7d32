Timing closure on the routed layout
===================================

The first routed layout (CI flow of fd8a194, runs/route_first.rst) missed
setup at slow by 1.90 ns on the interval banks' E4 results into the
classifier, recovery by 4.62 ns on the always-on reset, scan_out by 0.37 ns,
and one capacitance limit. The placed WNS of that flow was -2.8 ns. The runs
below read the paths of each layout and changed what they showed; each row
names what it changed. Sign-off figures are from `signoff run --only
slack,electrical,clocks` on the layout named; the other figures are the router's own
reports at the stage (placement parasitics at placement and clock tree,
global-route estimates at routing, its extraction in the ECO stage).

Causes found in the paths
-------------------------

1. **Buffers expelled from the west column.** The west placement group (input
   ports, configuration, sequencer, read-back clamps) is a region. The
   legalizer keeps every cell that is not in the group out of the region, so
   a repair or tree buffer that the repair put beside the configuration
   registers was moved out of the west column, as far as the east column.
   The late paths then crossed the die in single hops of 2 to 3 mm (0.48 pF,
   1.5 to 1.9 ns a hop). New always-on cells that stand in the group's box now
   join the group before each legalization (``adopt_west_cells``). Placed WNS
   went from -5.9 ns to -0.33 ns with nothing else changed.
2. **The always-on reset as one chain.** The synchronized reset has 1,466
   loads round the U of always-on rows (west column, south band, east
   column), and no buffer may stand in PD_TRK between them. Repair buffered
   it along its Steiner tree as one chain of 60 buffers. A tree by plain
   clustering crossed PD_TRK in single hops. The net, and the always-on
   scan enable, now get a spine of buffers along the middle of the U, one
   every 400 um both ways from the synchronizer, with leaf buffers for runs
   of 8 loads and branch buffers so that no buffer drives more than 8 (the
   cells' fanout limit, which sign-off holds). Buffers and nets are kept as
   built (flow/load_tree.tcl). Recovery at sign-off went from -4.62 ns to
   met.
3. **No repair on routed wires.** The flow repaired at placement and after
   the clock tree only. Routed wires that go round the macro rows left
   single-size gates driving 100 to 350 fF. The new ECO stage extracts the
   routed design, repairs setup, hold and limits, reroutes and fills again
   (flow/eco.tcl).
4. **Early stop of repair.** The placement and clock-tree repairs reported
   the target out of reach and took fewer steps; the repair settings now
   price area higher against period and close the ends within reach.
5. **Port register clocks.** With the layout closed otherwise, sign-off's
   port skew read 0.501 ns against 0.5: the output registers of the east
   column came 0.5 ns ahead of the mean of the port registers. After the
   tree, registers more than 0.2 ns ahead of that mean get a buffer on their
   clock pin (flow/port_clocks.tcl).

Runs
----

================================ ========= ========= ========== ============================================
Run                              Stage     WNS (ns)  Hold (ns)  What it showed
================================ ========= ========= ========== ============================================
clustered tree                   placement -5.58     -0.36      tree hops of 2.8 mm across PD_TRK
spine, no group adoption         placement -6.24     -0.36      tree buffers moved to the east column
spine, group adoption            placement -0.33     -0.36      cause 1
  same                           clock     -0.28     +0.10
  same                           global    -0.58     -0.18
  same, ECO                      ECO       +0.06     +0.11      its extraction
  same, ECO                      sign-off  -0.29     met        30 ends; fanout 37 on tree nodes (limit 8)
fanout 8, coupling view          placement -3.40     n/a        the coupling view on estimated wires; dropped
fanout 8                         placement -0.16     -0.36
  same                           clock     -0.26     +0.10
  same                           global    -1.42     -0.97      estimates
  same, ECO with coupling view   ECO       -5.9      -0.39      rounds undone, not converging; dropped
  same, ECO                      sign-off  -0.79     met        repair stopped at -0.93 on wires that go round
  same, ECO, all gains           ECO       +0.09     +0.06
  same, ECO, all gains           sign-off  -0.12     met        12 ends; electrical passes; port skew 0.501
  same, ECO margin 0.3           ECO       +0.29     +0.06      2 repair inverters left outside PD_TRK, moved
  same, ECO margin 0.3           sign-off  +0.095    +0.058     setup met; port skew 0.502 (2 of 360 over)
port clock balancing             clock     -0.37     +0.10      51 clock buffers at port registers
  same                           global    not read  not read
  same, ECO margin 0.3           ECO       +0.08     +0.05      one repair buffer moved into PD_TRK
  same, ECO margin 0.3           sign-off  +0.032    +0.071     slack, electrical and clocks pass
================================ ========= ========= ========== ============================================

The gap between the router's extraction in the ECO stage and sign-off's setup
was 0.35, 0.12 and 0.21 ns on the three layouts read by both; the ECO stage
aims 0.3 ns above zero.

Whole sign-off run
------------------

`signoff run --record` on the layout of the CI flow of 59e6b82 (the clean-clone
CI run of that commit wrote a DEF byte for byte equal to it). First lines of
its report, in the order they came:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    6 of 6 items passed, 160 s
   PASS  bench        15 of 15 items passed, 319 s
   PASS  placement    3 of 3 items passed, 414 s
   PASS  coverage     5 of 5 items passed, 419 s
   PASS  crossings    5 of 5 items passed, 485 s
   PASS  antenna      1 of 1 items passed, 603 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  grid         9 of 9 items passed, 772 s
   PASS  parasitics   3 of 3 items passed, 1237 s
   PASS  electrical   19 of 19 items passed, 1237 s
   PASS  slack        39 of 39 items passed, 1250 s
   PASS  corners      12 of 12 items passed, 1251 s
   PASS  power        3 of 3 items passed, 1809 s
   PASS  exceptions   3 of 3 items passed, 1809 s
   PASS  clocks       10 of 10 items passed, 1814 s
   PASS  constrained  19 of 19 items passed, 1814 s
   PASS  sdc          20 of 20 items passed, 1819 s
   PASS  macros       11 of 11 items passed, 1866 s
   PASS  rtl          6 of 6 items passed, 1877 s
   PASS  ir           3 of 3 items passed, 2250 s
   PASS  lvs          11 of 11 items passed, 3104 s
   PASS  gatesim      24 of 24 items passed, 3314 s
   PASS  routing      6 of 6 items passed, 3689 s
   PASS  mutants      2 of 2 items passed, 5658 s

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10192 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adana_mtk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 2 h 50 min on 6 cores; drc took most of it. runs/signoff.csv is
what its --record wrote.

Mutants: 27 of 30 caught over all modules and 18 of 20 in the control draw,
the same figures as on e6d8558, with three draws of each kind proved
equivalent. The survivors of this draw are: the bypass data slice that is
never reset (14), the clock gate's test pin stuck at 1 (18), a stuck
condition in an interval bank's entry-stored logic (21), a stuck entry match
in an interval bank's merge (95, control) and a vote bank's decay sweep that
never stops (104, control). No better tests for them were written in this
pass; they stand as known weaknesses of the bench.
