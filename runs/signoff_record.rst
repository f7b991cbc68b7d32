Sign-off by make signoff with the die area goal
===============================================

The lock now holds a goal on the die area (at most 5,971,000 um2), and sign-off
also compares the committed hand-off views with the ones just built. This run
is the whole sign-off of commit ``f6530c3`` by ``make signoff``, with the
record written.

How it was run
--------------

The checkout was a fresh clone of ``f6530c3`` beside a copy of the lock. Its
build folder was not empty: it held the stage outputs of the CI flow of
``59e6b82``. Every stage's content stamp equalled the one that the clone's
inputs give, so make ran again only the GDS merge, the views, the project's
own checks and sign-off; the flow was not rebuilt in this run. That the
flow rebuilds the same layout from an empty build folder rests on two other
runs: a flow of the scripts of ``7e44960`` from the floorplan on wrote the
signed-off DEF and netlist byte for byte, and the CI run of a clean clone of
``aebc463`` (empty build folder, 20 steps passed in 25 minutes) wrote the same
DEF.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

It started at 07:30 and ended at 09:45 (2 h 15 min on 15 cores, sign-off on
6 jobs); the drc check, the last, ended 7,638 s into the sign-off run.

Own checks of the layout
------------------------

.. code-block:: text

   crossings: 372 nets, 162 from PD_TRK (162 through clamps), 210 from PD_AO, ... 0 exceptions
   gate-scan: every chain matches the chain file and shifts with its exact length
   gate-bist: every memory passed
   gate-reset: pwr_trk_ready rose 539 edges after the release
   gate-power-cycle: passed (8 rounds, 0 failures)
   power-order: passed (runs power, reset and config)
   clocks: lead within its tolerance
   views: 6 passed, 0 failed            (check-views, after sign-off)

The report
----------

.. code-block:: text

   signoff 1.6d: adana_mtk (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 99 s
   PASS  bench        15 of 15 items passed, 194 s
   PASS  placement    3 of 3 items passed, 236 s
   PASS  crossings    5 of 5 items passed, 320 s
   PASS  coverage     5 of 5 items passed, 347 s
   PASS  antenna      1 of 1 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 621 s
   PASS  grid         9 of 9 items passed, 680 s
   PASS  parasitics   3 of 3 items passed, 846 s
   PASS  electrical   19 of 19 items passed, 847 s
   PASS  slack        39 of 39 items passed, 856 s
   PASS  corners      12 of 12 items passed, 858 s
   PASS  exceptions   3 of 3 items passed, 1362 s
   PASS  constrained  19 of 19 items passed, 1363 s
   PASS  clocks       10 of 10 items passed, 1364 s
   PASS  sdc          20 of 20 items passed, 1366 s
   PASS  power        3 of 3 items passed, 1616 s
   PASS  rtl          6 of 6 items passed, 1680 s
   PASS  macros       11 of 11 items passed, 1745 s
   PASS  ir           3 of 3 items passed, 2655 s
   PASS  lvs          11 of 11 items passed, 2886 s
   PASS  routing      6 of 6 items passed, 3014 s
   PASS  gatesim      24 of 24 items passed, 3026 s
   PASS  mutants      2 of 2 items passed, 3698 s
           note: survivor 18 (all): rtl/clock_gate.sv:8: u_clock_gate.test_enable stuck at 1 ...
   PASS  drc          3 of 3 items passed, 7638 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adana_mtk: 30 passed; not applicable: frozen, levels, faults, record

Figures
-------

================================ ===================================
Figure                           Value
================================ ===================================
setup slack, func, slow          +0.032 ns
hold slack, fast                 +0.071 ns
power, workload                  158.71 mW
die area                         5,970,276 um2 (goal at most 5,971,000)
synthesized cells                105,301 (99,694 without buffers and ties)
mutants                          29 of 30 (96.7%), 20 of 20 in control
rebuilt views                    8 of 8 equal
================================ ===================================

The figures that ``--record`` wrote to runs/signoff.csv equal those of the
earlier record of the same layout byte for byte. The mutants check drew the
same survivor as the earlier runs of this bench: 18, the clock gate's test
pin stuck at 1, which ``make power-order`` catches outside sign-off.

Not run
-------

``--release`` was not run. The faults check had no [[fault]] to plant.
