Setup loss with fill, diagnosis for 1.2
=======================================

The 1.1 layout meets its setup margin at slow without fill (+0.182 ns) but
not with its metal fill extracted as grounded metal (+0.087 ns, against the
+0.10 ns of the specification, section Layout margins). Over 32,000 of the
50,377 func endpoints lose more than 10 ps with the fill, so the loss was
thought to be cell load spread over many short nets, which a keep-off of fill
around a few nets could not recover. This record measures where the loss lies
on the endpoints that set the margin.

Method
------

``tests/fill_timing.py`` (``make fill-timing``) extracts the routed DEF with
and without the fill, as sign-off does, and times every endpoint on both
extractions. For func at slow it also takes every endpoint under +0.20 ns
with fill (the margin and the next 0.10 ns above it) and:

- reports the worst path of each endpoint on both extractions;
- times each worst path with fill again without fill, through the same pins
  and edges, so that each stage (a cell and the wire that it drives) is
  compared with itself;
- splits the loss of each endpoint into the launch clock, the stages of the
  data path and the capture side, less the amount by which that path led the
  worst path without fill, and fails where the parts do not add up to the
  loss within 1 ps;
- names the net that each stage drives, with its routed length from the DEF
  and its nominal capacitance with and without fill, and writes them to
  ``margin/nets.tsv``.

A stage's loss includes the effect of a slower input slew from the stage
before it. The nets are ranked by their loss summed over the endpoints whose
paths pass them. ``make fill-timing-bad`` now also feeds the script the
unfilled paths in place of the filled ones, which it must refuse.

Run
---

The script of ``08c4299`` ran on the layout of release 1.1, the build folder
of the release run of ``dfde190`` (GDS SHA-256 ``096e9ac4...``), read in
place, on 4 threads, and wrote build/fill_timing in 28 minutes:

.. code-block:: text

   make -o REL/build/eco/adana_mtk.gds -o REL/build/eco/adana_mtk.def fill-timing \
        ECO_DIR=REL/build/eco FILL_TIMING_SIGNOFF=REL/build/signoff/whole

REL is the release run's checkout. The ``-o`` options keep make from
rebuilding that layout. Every figure of the script's earlier sections came
out as in the release record (setup +0.182 and +0.087 ns at slow, hold
+0.099 ns at fast with fill, 32,467 endpoints losing more than 10 ps).
``make fill-timing-bad`` with the same options then refused all three of its
bad inputs:

.. code-block:: text

   fill def: FAIL REL/build/eco/adana_mtk_unfilled.gds holds no fill on Metal1 (8/22)
   fill timing: FAIL build/fill_timing/bad/missing/parasitics/typ_1p20V_25C.spef is missing
   fill timing: FAIL the filled path to u_trk/g_ibank[7].u_ibank/entry_data[236]$_DFFE_PN0P_/D gives +0.1884 ns, its session +0.0871 ns

Endpoints and nets
------------------

========================= ============ ===============
func setup, slow          with fill    without fill
========================= ============ ===============
endpoints under +0.10 ns  1            0
endpoints under +0.20 ns  78           3
========================= ============ ===============

.. code-block:: text

   under +0.10 ns: 1 endpoints, 0 with the same worst path without fill
     loss 101.3 ps in all: launch clock +6.3, data path +104.4 (cells +103.6, wires +0.8), capture side -6.6,
       less 2.8 by which these paths led the worst ones without fill
     23 distinct nets with fill, 30 without; routed length median 28 um, 90th percentile 226 um, longest 382 um;
       capacitance gain median 0.9%, 90th percentile 6.1%
     nets that carry half of the data path loss: 1, 80% of it: 2
   under +0.20 ns: 78 endpoints, 30 with the same worst path without fill
     loss 6238.9 ps in all: launch clock +537.9, data path +6673.8 (cells +6559.8, wires +114.0), capture side -515.1,
       less 458.1 by which these paths led the worst ones without fill
     795 distinct nets with fill, 876 without; routed length median 17 um, 90th percentile 186 um, longest 1973 um;
       capacitance gain median 0.8%, 90th percentile 5.7%
     nets that carry half of the data path loss: 3, 80% of it: 37
     worst slack with fill if the nets of largest loss lost nothing, over the endpoints under +0.20 ns:
       1 nets: +0.118 ns

The worst path with fill of the one endpoint under +0.10 ns passes 23 nets,
all in ``u_trk/g_ibank[7].u_ibank/`` but ``net117259``:

=============== ========== ============== ==== ========
Net             Routed, um Nominal, fF    Gain Loss, ps
=============== ========== ============== ==== ========
``_01939_``     382.4      69.07 to 73.89 7.0% 74.6
``_01940_``     22.4       3.68 to 3.80   3.3% 13.6
``_02916_``     8.9        1.20 to 1.28   6.6% 3.2
``_01339_``     57.7       11.90 to 12.00 0.8% 1.6
``_00600_``     122.0      25.60 to 25.90 1.2% 1.6
``_01938_``     64.5       12.97 to 13.12 1.1% 1.6
``_03436_``     100.1      22.20 to 22.42 1.0% 1.1
``s3_field[4]`` 226.1      44.89 to 45.28 0.9% 1.0
``_02936_``     10.4       1.69 to 1.76   3.9% 0.8
``_03435_``     24.3       4.08 to 4.28   4.7% 0.7
``_04602_``     28.2       7.13 to 7.17   0.5% 0.7
``_03288_``     15.8       2.46 to 2.61   6.1% 0.5
``_02946_``     2.9        0.33 to 0.34   3.9% 0.5
``_03452_``     43.3       8.63 to 8.67   0.5% 0.5
``_01937_``     9.0        1.89 to 1.90   0.4% 0.4
``_03638_``     318.9      58.25 to 58.30 0.1% 0.4
``_04441_``     12.4       2.07 to 2.09   1.3% 0.4
``_00417_``     27.6       6.02 to 6.03   0.2% 0.3
``_02947_``     4.4        0.65 to 0.65   0.0% 0.3
``net117259``   81.7       17.22 to 17.38 0.9% 0.3
``_00599_``     52.0       11.30 to 11.34 0.4% 0.2
``_03197_``     2.7        0.45 to 0.45   0.0% 0.1
``_04018_``     70.1       14.55 to 14.59 0.3% 0.0
=============== ========== ============== ==== ========

The nets of largest loss over the 78 endpoints under +0.20 ns (load at slow,
gain on the nominal extraction):

========================================== ========= ==== ======== ============== ===== ======
Net                                        Driver    Ends Loss, ps Load, fF       Gain  Routed
========================================== ========= ==== ======== ============== ===== ======
``u_trk/g_ibank[7].u_ibank/_01939_``       nand4_1   31   2,312.6  82.1 to 87.5   7.0%  382 um
``u_trk/g_ibank[3].u_ibank/read_data[50]`` sdfrbpq_1 16   676.8    37.2 to 47.9   33.0% 232 um
``net98967``                               buf_2     16   448.0    205.3 to 209.3 2.1%  904 um
``u_trk/g_ibank[7].u_ibank/_01940_``       xnor2_1   31   421.6    9.2 to 9.3     3.3%  22 um
``u_trk/u_track/_15085_``                  nor3_1    1    201.8    43.2 to 56.8   33.6% 270 um
========================================== ========= ==== ======== ============== ===== ======

Over the whole block the added capacitance lies mostly on long nets: the
nets under 50 um are 67% of the nets and take 13% of it.

.. code-block:: text

   added capacitance by routed length (nominal): nets, their added fF and share, median gain
        0 to 20    um:  61156 nets,   2854.6 fF ( 5.4%), median 1.2%
       20 to 50    um:  20179 nets,   4168.5 fF ( 7.8%), median 2.2%
       50 to 100   um:  20202 nets,   8259.9 fF (15.5%), median 2.1%
      100 to 200   um:  11562 nets,   8672.0 fF (16.3%), median 1.5%
      200 to 500   um:   6392 nets,  10543.0 fF (19.8%), median 1.4%
      500 to 1000  um:   1683 nets,   9022.0 fF (16.9%), median 2.9%
     1000 to inf   um:    740 nets,   9708.5 fF (18.2%), median 3.9%

Cause
-----

The margin is lost on one net. The only endpoint under +0.10 ns,
``u_trk/g_ibank[7].u_ibank/entry_data[236]``, goes from +0.188 to +0.087 ns,
12.9 ps short of the margin. Of its data path's 104.4 ps loss, 74.6 ps lie on
``u_trk/g_ibank[7].u_ibank/_01939_`` and another 13.6 ps on the next stage,
which sees that net's slower edge. The net is driven by ``_06607_``, a
sg13g2_nand4_1 whose falling output drives 382 um of Metal3 and Metal4 to an
xnor2 235 um away. Without fill the stage takes 1.255 ns at an output slew of
1.48 ns. The fill adds 4.8 fF (7.0%) on the nominal extraction, and the stage
rises to 1.329 ns at 1.58 ns slew:

.. code-block:: text

   without fill    1   82.1248    1.4815    1.2552    5.9270 v u_trk/g_ibank[7].u_ibank/_06607_/Y (sg13g2_nand4_1)
   with fill       1   87.5240    1.5756    1.3287    6.0135 v u_trk/g_ibank[7].u_ibank/_06607_/Y (sg13g2_nand4_1)

The next four endpoints, in the same bank's ``entry_data`` and also
launched from ``s3_field[4]``, read +0.105 to +0.114 ns with fill, and 31 of
the 78 endpoints under +0.20 ns pass this net. If the net lost nothing to the fill,
the worst of those endpoints would read +0.118 ns (``u_trk/classify_code[0]``),
which meets the margin. That figure is an estimate, since another path to an
endpoint could then become its worst.

The loss of the endpoints that set the margin is therefore concentrated, and
on a long net with a weak driver rather than on cell load spread over short
nets. The many endpoints losing more than 10 ps are real, but they keep
their margin, and the longest nets gain the most fill capacitance.

Not run or not checked
----------------------

- Floating fill was not modelled. The fill is held as grounded metal, the
  bound of its effect on setup.
- Only func setup at slow was diagnosed. Shift, the fast corner and hold keep
  their margins with fill and were not.
- The sections above are of the 1.1 layout, where no change of the fill was
  made. The keep-off below is measured on the 1.2 layout.

The 1.2 layout
--------------

The 1.2 layout (decap, spares, run f4 of runs/closure_1.2.rst) meets setup
at slow by +0.160 ns without fill on sign-off's extraction (sign-off run s1,
``u_trk/classify_code[5]``). With the fill of 1.1, held as grounded metal,
it fell to +0.042 ns, and one net reached 91.6% of its capacitance limit,
over the 90% target. The loss was concentrated again: 23 nets carry half of
the data-path loss of the 115 endpoints under +0.20 ns, and the nets of
largest loss were long, weakly driven nets in sparse routing beside the
macros, such as ``net102048`` (a sg13g2_buf_1 on 195 um of Metal3 along the
edge of macro row 1 to the resets of a bank's read register), whose load
grew 62%.

The fill therefore keeps off guarded nets: the nets of a given length or
more on the worst path of every endpoint within a guard of setup at slow, as
the ECO stage reads it (flow/fill_nets.tcl), by 1.0 um on their own layer
and on the layers just above and below. Each trial ran ``tests/fill_timing.py``
of ``abaf1bc`` against sign-off run s1 and ``tests/density.py`` on its GDS,
4 threads each:

================================== ====== ============ ============ ============== ==============
Fill                               Nets   Setup, slow  Under 0.10   Capacitance,   Lowest Metal2
                                          with fill    ns           worst net      window, any
                                                                                   40 um offset
================================== ====== ============ ============ ============== ==============
1.1's (no guard)                   0      +0.042 ns    9            91.6%          25.43%
guard 0.16 ns, 200 um and more     191    +0.056 ns    7            89.4%          25.27%
guard 0.20 ns, 100 um and more     626    +0.121 ns    0            89.2%          25.07%
guard 0.25 ns, 60 um and more      1,422  +0.124 ns    0            89.2%          24.87% (fails)
================================== ====== ============ ============ ============== ==============

The flow takes the guard of 0.20 ns and 100 um (``1a00efb``). Hold with fill
is +0.092 ns at fast, the register spread 0.149 ns at slow and the worst pin
at 88.4% of its slew limit. Its cost is Metal2 density: the lowest window at
any 40 um offset clears the kit's 25% by 0.07 points.

A first attempt on the timing side, before the guard, had the ECO stage's
routed repair keep a share of 0.9% of the period for fill and weigh wires
near the target by 9% more capacitance (``-fill_share 0.009`` with the setup
margin lowered to 0.04 ns, run f4's route database). Its rounds took up to
425 pins past their limits and were undone, and it ended at -1.66 ns; it was
stopped and not adopted.
