N-well gap at the domain edges
==============================

Release 1.2's GDS breaks the kit's rule NW.b1 (at least 1.8 um of p-well
between n-wells of different nets) along PD_TRK's west and east edges, where
the n-wells of VDD_AO and VDD_TRK face each other. Sign-off's drc check had
passed that GDS in the record run of 1.2. This record covers the fault, the
check that now looks for it, the floorplan change and the sign-off of the new
layout, run f7. No RTL, constraint or limit changed.

The fault
---------

The floorplan stopped the always-on columns' rows 1.92 um short of the PD_TRK
rows, as it did in releases 1.0 and 1.1 (the same setting at tags ``v1.0``
and ``v1.1``). A cell's n-well reaches past the sides of its outline: 0.24 um
for most of the kit's cells, 0.27 um on the left of sg13g2_nor2b_1 and
_2, 0.29 um on the right of sg13g2_o21ai_1, and 0.3 um on the right of
sg13g2_dlhq_1 and on both sides of sg13g2_slgcp_1 (read from the kit's cell
GDS). The n-wells of the two domains therefore stood 1.44 um apart, or less.

``make gds`` at ``5f29a52`` rebuilt release 1.2's GDS byte for byte (SHA-256
``9a542319...``). ``tests/drc_cut.py`` on it (the kit's main deck with every
table and the maximal deck, in deep mode, on flat cut-outs along the domain
edges) found:

========= ======== ===================================================
Cut-out   NW.b1    First marker (um)
========= ======== ===================================================
west      178      (168.240, 1933.330)
east      209      (2901.360, 1963.570)
south     4        (2901.360, 58.450), where it overlaps the east cut-out
========= ======== ===================================================

No other rule had a marker inside the cut-outs. The markers that lay wholly
within 3 um of a cut side (pSD, Gat, Act, NW.c and others, where the cut
splits shapes) are clipping artifacts and are not judged.

Sign-off's drc
--------------

In main's record run (below), sign-off's drc folder holds a job that runs
the kit's main deck in deep mode with the tables ``nwell`` and ``nbulay`` on
the whole die (``wells``, 370 s), NW.b1 among its rules; it found no marker
on f8's GDS. Sign-off's drc in the record run of 1.2 passed release 1.2's
GDS with the same count of rules (862). ``signoff run --only drc`` on
release 1.2's GDS, run here after main's record run (build folder of
``make gds`` at ``5f29a52``), passed its drc check (``PASS drc 3 of 3
items passed, 3379 s``, 862 rules, no marker; ``SIGNOFF PARTIAL``, as the
other checks were left out). It ran the same job: its log shows NW.b1
executed, and its report holds no marker, the same file byte for byte as
f8's. The kit's deck on the cut-outs finds 387 places on that GDS. Why the
whole-die run finds none was not traced; the check ``make drc-cut`` stands
in for it along the domain edges, and signoff/pending lists it as a
'tool:' row.

Layout runs
-----------

Each run used 8 threads from the synthesized netlist of 1.2 (the synthesis
inputs are unchanged). ECO setup is the ECO stage's slack with slow
capacitance, hold the slack after its hold round.

===== ================================================ =============== ===============================================
Run   Floorplan                                        ECO setup/hold  Outcome
===== ================================================ =============== ===============================================
f7-1  ``domain_gap`` 2.88 um for rows and grid         not reached     PSM-0069: a TopMetal1 piece of the south band's
                                                                       VDD_AO strip, x 2968.64 to 2981.28 um, was cut
                                                                       off; in f6 it reached the east column's last
                                                                       Metal4 strap at x 2981.16 um, which no longer
                                                                       fits in the narrower column (not traced
                                                                       further)
f7-2  rows at 2.88 um, the south band's rows too,      not reached     PDN-0179: a Metal1 channel between the west
      grid boxes at 1.92 um                                            box and the south band's rows
f7-3  the columns' rows at 2.88 um over their whole    +0.14 / +0.10   ``drc-cut``: NW.b, NW.b1, NBL.c, NBL.d at the
      height, the south band's rows at 1.92 um                         band's ends, where the columns' rows stopped
                                                                       0.96 um short of the band's (n-wells of VDD_AO
                                                                       0.48 um apart; NW.b1 in a cut that split the
                                                                       net)
f7    the columns' rows reach the band's rows beside   +0.13 / +0.10   ``drc-cut`` passes: no marker in any cut-out;
      it and stop 2.88 um short of PD_TRK's above it                   the integration top misses hold at fast by
      (``d0652ca``)                                                    0.032 ns (ev1_data[22])
f8    f7, with the ECO's hold round repairing the      +0.13 / +0.08   ``drc-cut`` and ``make integration`` pass; the
      data inputs with 0.15 ns more margin                             layout of main
      (``12bdec4``)
===== ================================================ =============== ===============================================

f6, the layout of release 1.2, ended its ECO stage at +0.11 / +0.10.
In f7 and f8 the grid, the taps and the LEF's pins are those of 1.2;
placement, routing and timing are new. On f7, decap: 0.834 mm2 in PD_TRK
and 0.365 mm2 in PD_AO (``make check-route``); spare reach: 243 um in
PD_TRK and 298 um in PD_AO, against limits of 250 and 300 (``make
check-floorplan``). The router ended with no violation.

``make drc-cut-bad`` moves the PD_TRK side of f7's west and east cut-outs
back until the rows stand 1.92 um apart; the check then fails with NW.b1 at
180 places on the west edge and 217 on the east.

Integration top
---------------

On f7's views ``make integration`` failed: hold at fast from a register of
the top to ``ev1_data[22]`` missed by 0.032 ns, ``ev0_data[26]`` by
0.004 ns, and five more lane inputs held by 0.010 ns or less. The Liberty asked 0.904 ns of hold at that pin
(0.745 ns on 1.2), while its clock tree paths barely moved (the longest
1.156 ns at fast against 1.142 ns). On placement estimates the register
behind the pin, in the west column, was clocked about 0.22 ns after the
reference register of the input budgets (about 0.01 ns before it on f6):
the tree below ``clock_tap_west`` came out ten levels deep on f7 against
six on f6. The input budgets count from the mean register arrival, so the
block's own hold check held these inputs, but a top whose registers run at
the block's insertion delay did not.

f8 repairs the data inputs in the ECO's hold round as if they arrived
0.15 ns earlier than the specification's 0.1 ns after the mean (settings
``eco_port_hold_extra``), and reads the constraints again after the round.
``make integration`` then holds at fast: lane inputs +0.098 ns
(``ev1_data[20]``), ``scan_in`` +0.089 ns, against +0.098 and +0.089 ns on
1.2's views. The ECO stage's last hold figure, +0.08 ns, is an output
(``rpt_data[55]``), timed against the reference register that the
constraints pick when read again after the repair.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``f3c7748`` (run
f8's layout) beside a copy of the lock, with no build folder, on 15 cores
with 8 threads a flow stage and 6 sign-off jobs, nothing else running. It
started at 16:49:15 UTC and ended at 18:11:54 (1 h 22 min 39 s). An earlier
record run of ``12bdec4`` (the same layout) was killed by the kernel for
want of memory 48 minutes into sign-off, when a ``signoff run --only drc``
of release 1.2's GDS ran beside it; it had passed 25 checks by then.

The flow rebuilt f8's ECO DEF (SHA-256 ``41b7c3a8...``) and filled GDS
(SHA-256 ``98fe312d872e0a0622e5cae31d6b2bfcd8d4744f1a87bf76b51a0f94ea6e804b``)
byte for byte, ``make views`` wrote every committed view again (the
checkout stayed clean but for runs/signoff.csv), and the own checks of the
layout passed, ``make drc-cut`` among them. Sign-off printed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 425 s
   PASS  clocks       10 of 10 items passed, 702 s
   PASS  lvs          11 of 11 items passed, 1362 s
   PASS  ir           3 of 3 items passed, 1752 s
   PASS  mutants      2 of 2 items passed, 2750 s
           note: survivor 18 (all): rtl/clock_gate.sv:8: u_clock_gate.test_enable stuck at 1 at pin SCE of u_clock_gate.u_icg
   PASS  drc          3 of 3 items passed, 3835 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PASS adana_mtk: 30 passed; not applicable: frozen, levels, faults, record

``make`` then returned 2: ``make limit-ratio`` failed in both modes, with
one pin over the project's bar of 90% of its slew limit at slow (below).
``make check-views`` had passed 9 of 9 before it, and ``make
power-good-lead``, which make left out after the failure, was run by hand on
the same sign-off folder and passed (30.80 ns with the layout's input path,
33.97 ns at the 4.0 ns bound, against the 40 ns lead).

========================================== ============== ==============
Figure                                     Release 1.2    f8
                                           (``107dcd0``)  (``f3c7748``)
========================================== ============== ==============
setup, func, slow                          +0.160 ns      +0.203 ns
hold, fast (func and shift)                +0.083 ns      +0.091 ns
recovery, shift, slow                      +11.799 ns     +12.305 ns
``scan_en`` setup, shift, slow             +13.799 ns     +13.457 ns
port skew, func, slow                      0.114 ns       0.092 ns
drop at the workload, VDD_AO/VDD_TRK/VSS   0.28/0.89/0.83 0.31/0.83/0.87
                                           %              %
power at the workload                      167.64 mW      159.36 mW
busy ON events                             0.407%         0.407%
DRC (main and extra rules) and LVS         0 and 11 of 11 0 and 11 of 11
``make drc-cut``                           NW.b1, 387     passes
                                           places
decap, PD_TRK and PD_AO                    0.819 and      0.834 and
                                           0.369 mm2      0.365 mm2
spare reach, PD_TRK and PD_AO              244 and 280 um 243 and 298 um
worst capacitance ratio, slow              86.3%          86.0%
worst slew ratio, slow                     84.4%          93.1% (over 90%)
lowest Metal2 window at any 40 um offset   25.07%         25.18%
``pwr_good`` path at its 4.0 ns bound      34.13 ns of 40 33.97 ns of 40
========================================== ============== ==============

The pin over the slew bar is ``A_ADDR[8]`` of the vote bank
``u_trk/g_vbank[2]``, 0.554 ns against its Liberty limit of 0.595 ns at
slow (93.1%); the next is ``A_ADDR[6]`` of the same macro at 88.1%. The ECO
stage keeps 14.3% of each limit in hand on the slow capacitance, but the
margin target of the specification's section Layout margins is judged on
sign-off's extraction, where this pin misses it. Sign-off's electrical
check passes it. The power fell by 8.3 mW against 1.2; the cause was not
analysed, since 1.2's power by component was not at hand. The drop at 1.25
times the workload, the power figures by rail, the current density and the
timing with fill were not measured on f8.
