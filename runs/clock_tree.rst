Clock tree of clk_core
======================

clk_core enters on the west edge at (0, 892) um. Its always-on registers
stand in a U round PD_TRK: the west column (x 10 to 168 um), the south band
(y 11 to 50 um) and the east column (x 2,903 to 2,981 um). The PD_TRK clock
gate stands in the west column and roots the tree of the 14,618 PD_TRK
registers and the 16 memories. The tree builder builds both trees in one call
and balances them to each other, and the memory clock pins are built about
0.7 ns early.

Measurement
-----------

flow/clock_groups.tcl reads a stage's database with one corner's libraries,
either a SPEF file, the router's extraction of the routed wires or placement
estimates, and reports the late rising arrival at every register and memory
clock pin. Registers are grouped by domain and, in PD_AO, by the part of the U
that they stand in. The port registers are those that the data ports reach or
that reach the outputs (the same query as flow/port_clocks.tcl), and form a
group across the others. For each group the report gives the arrival (min,
mean, max), the skew within it, the depth in tree cells from the port, and the
arrival at the first tree cell that stands in the group's own region. For the
latest and the earliest sink of each group it prints the path: each cell, its
place and region, the arrival at its input, and the net that it drives, as
routed and as the straight way to the next cell. SINKS names further
registers whose paths are wanted. It runs like the stage scripts (PNR_RUN in
tools/tools.mk):

.. code-block:: text

   env DATABASE=build/eco/adana_mtk.odb STAGE_DIR=build/clocks CORNER=slow \
       PARASITICS=build/signoff/adana_mtk/parasitics/slow_1p08V_125C.spef \
       THREADS=2 $(PNR_RUN) flow/clock_groups.tcl

CORNER is slow or fast, and PARASITICS is a SPEF file, ``extract`` or
``placement``. On the clock tree stage's database with placement estimates
it gives exactly the figures of the project's clock report (register
insertion 3.149 to 4.052 ns, memory lead 0.768 ns).

Signed-off tree
---------------

The figures below are from the ECO stage's database of the CI flow of
59e6b82 with sign-off's extraction of that layout, one corner a session.
Arrivals and skews are in ns, and depth counts tree cells from the port
(clock gate and port-clock buffers included).

========== ====== ============================ ===== ============================ ===== ========
Group      Pins   Slow: min / mean / max       Skew  Fast: min / mean / max       Skew  Depth
========== ====== ============================ ===== ============================ ===== ========
west       1,121  3.172 / 3.546 / 3.910        0.739 1.312 / 1.478 / 1.711        0.399 18 to 20
south      28     3.398 / 3.615 / 3.695        0.298 1.407 / 1.515 / 1.540        0.133 19 to 20
east       338    3.445 / 3.462 / 3.488        0.043 1.459 / 1.468 / 1.481        0.022 19
PD_TRK     14,618 3.466 / 3.795 / 4.320        0.855 1.466 / 1.687 / 2.032        0.566 14 to 19
memories   16     2.738 / 3.134 / 3.527        0.790 1.130 / 1.413 / 1.670        0.541 11 to 13
ports      341    3.374 / 3.542 / 3.905        0.531 1.398 / 1.492 / 1.706        0.309 18 to 20
registers  16,105 3.172 / 3.771 / 4.320        1.149 1.312 / 1.668 / 2.032        0.720 14 to 20
========== ====== ============================ ===== ============================ ===== ========

The memories lead the register mean by 0.637 ns at slow and 0.254 ns at fast.
Sign-off's own clock check read a skew of 1.094 ns and a port skew of
0.463 ns (limit 0.5) at slow on the same layout.

The clock report of the clock tree stage, on placement estimates, gives a
PD_TRK spread of 0.121 ns on the same tree. The routed wires add 0.73 ns to
it, and nothing to the spread of the always-on registers, which is 0.90 ns on
placement estimates and 0.74 ns routed.

Causes
------

**West column.** 0.74 ns of the always-on spread lies within the west column.
The west placement group (input ports, configuration, sequencer, read-back
clamps) keeps every other cell out of its box (y 518.7 to 1,518.7 um), and
the tree builder places its buffers by the same rule. None of the 241 clock
buffers of the west column stands in the box: 160 stand just below it (y 400
to 516 um) and 72 just above (y 1,500 um and more). The 879 registers in the
box are reached by leaves outside it, over leaf wires of up to 500 um, and
their upper levels run up and down the column: the latest west sink
(``u_cfg/win_min_q[226]``, 3.910 ns) is reached through four wires of 1,038
to 1,094 um each between the box's lower and upper edges. The registers in
the box arrive at 3.50 to 3.91 ns, the 184 registers below it at 3.17 to
3.63 ns (3.24 ns on average).

**East column.** The east column is at the end of a path round the U, but
that costs depth, not spread. Every always-on path runs from the root buffer
at (166, 444) um to (16, 335) um and then to a buffer at (739, 47) um in the
south band, over 1.3 mm of wire. That buffer drives a net of 1.9 mm back to
the west column and on along the band. The east branch passes three more
buffers along the band and enters the column at 1.529 ns. In the west column
the tree builder makes up for the east: seven buffers of one and two units
stand within 30 um of each other at (160, 490) um and add 0.87 ns to the
latest and the earliest west path alike. The east column then has a skew of
0.043 ns, its mean (3.462 ns) lies at the always-on mean, and its depth is
19.

**PD_TRK.** The PD_TRK spread comes from the routed wires of the tree's upper
levels, which cross the macro rows. On the latest PD_TRK sink's path
(``u_trk/g_ibank[7].u_ibank/read_data[31]``, 4.320 ns) three upper nets are
routed over 3,394, 3,748 and 1,015 um against 720, 1,012 and 640 um straight
to the next buffer, and take 1.51 ns where the placement estimate gave
0.85 ns. The late sinks are the south channel's middle and east (x 1,500 to
2,500 um, 4.22 to 4.25 ns on average and up to 4.32 ns), behind that branch,
while the central band spans 2.76 to 4.26 ns and the north channel 3.48 to
3.89 ns. The memories follow the same branches, and spread by 0.79 ns.

**Port-clock buffers.** flow/port_clocks.tcl added 51 buffers at port
registers that arrived more than 0.2 ns ahead of the port mean. Each adds
0.10 to 0.14 ns at slow, and some registers have two. They mend the early
ends of the west column's spread at the ports only.

The PD_TRK spread is what sign-off's worst paths meet. The worst setup path
(+0.032 ns, from interval bank 1 to the classifier) is captured 0.41 ns
earlier than it is launched, and the worst hold path at fast (+0.071 ns,
inside interval bank 4) is captured 0.33 ns later.

Planned trunk
-------------

The trial was run from the placed database of the CI flow of 59e6b82 through
the clock tree, route and ECO stages at 8 threads, with the flow's scripts
changed only in the clock tree stage. Run unchanged, the same stages wrote
the clock tree, route and ECO DEFs of the signed-off layout byte for byte.
The trunk is built ahead of the tree builder, which then builds one tree
below each tap. The same change on the stage scripts of 7e44960, which share
their opening and closing, wrote t7's clock tree and ECO DEFs byte for byte.

============== ===============================================================
Part           Built as
============== ===============================================================
root           a 16-unit buffer in the west column at the clock port's height
               (892 um)
east tap       an 8-unit buffer in the east column, on one wire from the root
               straight across the central band (2,846 um on Metal5), with
               no buffer over PD_TRK and a rule of double spacing
west tap       an 8-unit buffer beside the root, for the west column and the
               south band
clock gate     moved to the PD_TRK edge beside the root, at the west end of
               the central band
PD_TRK spine   a 16-unit buffer inside PD_TRK beside the gate drives one
               16-unit buffer at each of the three corridors between the
               macros, and each of these drives the taps of its corridor in
               the three channels (nine 8-unit taps); every sink goes to the
               tap of the channel that holds it, a memory by its clock pin
west group     lifted while the trees are built and made again after them,
               so that leaves can stand among the registers of the
               configuration
balance        2-unit buffers at the tap inputs, one a round, bring every
               tap's mean register arrival within 0.06 ns of the latest tap
               (40 buffers)
============== ===============================================================

Every new cell takes its domain before it is legalized: the root, the
always-on taps and their buffers in PD_AO, the spine, the corridor buffers,
the PD_TRK taps and theirs in PD_TRK. The stages' domain checks passed, and
the crossing report of the routed trial layouts lists the same 372 nets with
0 exceptions. The port-clock buffers were not needed: after the trees every
port register lay within 0.02 ns of the port mean, and flow/port_clocks.tcl
added none.

Runs
----

Each row changes the one above it. The clock tree and ECO columns are the
router's own reports at the end of those stages (placement estimates after
the stage's repair, and its extraction after the ECO repair), the route
column its global-route estimates, and the sign-off columns ``signoff run
--only slack,clocks`` on the ECO stage's DEF. Skew is the spread of all
register clock pins by flow/clock_groups.tcl on sign-off's extraction of the
same layout. Times are in ns.

=========== ========================================== ============= ============= ============= ================= =============
Run         Tree                                       Clock tree    Route         ECO           Sign-off          Skew
                                                       WNS / hold    WNS / hold    WNS / hold    setup / hold      slow / fast
=========== ========================================== ============= ============= ============= ================= =============
59e6b82     one call of the tree builder               -0.37 / +0.10 -1.10 / -0.99 +0.08 / +0.05 +0.032 / +0.071   1.149 / 0.720
t1          always-on trunk at double width and        +0.16 / +0.10 -4.43 / -0.13 +0.05 / +0.10 -0.118 / +0.029   0.507 / 0.277
            spacing, taps balanced, west group lifted;
            the builder's PD_TRK tree below the gate
t2          PD_TRK spine, nine taps on one net         +0.19 / +0.10 -3.10 / -0.24 -0.09 / +0.11 -0.404 / not read 0.490 / 0.347
t3          double spacing only, a buffer at each      +0.27 / +0.10 -2.55 / -0.21 +0.15 / +0.11 -0.011 / +0.102   0.278 / 0.193
            corridor, gate at the PD_TRK edge
t4          t3 with a setup margin of 0.3 ns in the    -0.28 / +0.10 stopped
            clock tree stage's repair
t5          t3 with 0.1 ns of skew on purpose          as t3         stopped
t6          t3 with the balance buffers named in their as t3         -2.55 / -0.21 +0.15 / +0.11 -0.011 / +0.102   0.278 / 0.193
            domain
t7          t6 with every sink on the tap of the       +0.26 / +0.10 -2.12 / -0.25 +0.20 / +0.11 +0.037 / +0.114   0.226 / 0.172
            channel that holds it
=========== ========================================== ============= ============= ============= ================= =============

Sign-off hold is read at fast, setup at slow, both in func. The design area
after the ECO stage was 3,945,331 um2 on 59e6b82 and 3,872,227 um2 on t7,
most of the difference in hold buffers.

**t1.** The trunk took the east column's branch from 1.53 to 0.48 ns and the
always-on skew from 0.74 to 0.21 ns, both on sign-off's extraction. Sign-off
still failed setup by 0.118 ns inside interval bank 6, on the builder's
PD_TRK tree: launched at 3.959 ns and captured at 3.33 ns.
Sign-off also extracts a double-width trunk at about the resistance of a
single-width wire (on t2's layout 1,788 ohm, against 693 ohm by the router's
extraction), so the east column came 0.14 ns late at slow on sign-off's
extraction while the router saw it balanced.

**t2.** One spine net to all nine taps was routed over 5,930 um. On sign-off's
extraction PD_TRK arrived 0.26 ns later than on the estimates that the taps
were balanced on, and 0.23 ns after the west column. Sign-off setup fell to
-0.404 ns.

**t3 to t6.** With double spacing alone the two extractions come close (the
trunk of t7 has 1,309 ohm by the router's and 1,653 ohm by sign-off's), and a
buffer at each corridor shortens the spine nets. The one sign-off miss left
(-0.011 ns) is a data path: its launching register drives 168 fF of wire with
no buffer. A higher setup margin in the clock tree
stage's repair (t4) ended that stage at -0.28 ns and was stopped. Skew on
purpose (t5) left the tree as it was, because the tree builder spends none
while the memories' clock pins carry a set latency, and was stopped.
t6 only names the balance buffers as the domain rule wants.

**t7.** In t3 a sink went to the tap of the channel whose middle was nearest.
Registers at the edges of the central band, up to 43 um from a macro row,
went to a tap of the next channel, and their leaves reached them across the
macro row: the latest PD_TRK sink of t6 (``u_trk/u_track/g_slot[11]``, at
y = 690 um) was 0.22 ns behind the earliest. With every sink on the tap of the
channel that holds it, the PD_TRK spread fell from 0.216 to 0.190 ns on
sign-off's extraction (0.148 to 0.115 ns on the router's), and sign-off
passed setup and hold. Its worst setup path is of the same kind as on
59e6b82, from an interval bank's result register (bank 2) to the classifier.
The setup gain over 59e6b82 (5 ps) is less than the ECO stage's repair moves
between runs. The hold gain (43 ps) comes with 487 hold buffers where 59e6b82
has 6,342.

Trial tree by group
-------------------

t7 on sign-off's extraction of its ECO stage's layout:

========== ====== ============================ ===== ============================ ===== ========
Group      Pins   Slow: min / mean / max       Skew  Fast: min / mean / max       Skew  Depth
========== ====== ============================ ===== ============================ ===== ========
west       1,121  2.611 / 2.665 / 2.687        0.076 1.147 / 1.164 / 1.177        0.030 20
south      28     2.616 / 2.693 / 2.704        0.089 1.150 / 1.184 / 1.189        0.039 20 to 21
east       338    2.573 / 2.581 / 2.591        0.018 1.167 / 1.171 / 1.177        0.010 18
PD_TRK     14,618 2.608 / 2.708 / 2.798        0.190 1.184 / 1.224 / 1.319        0.135 12 to 15
memories   16     1.856 / 1.925 / 2.016        0.160 0.857 / 0.885 / 0.988        0.131 8 to 9
ports      341    2.573 / 2.623 / 2.696        0.123 1.148 / 1.168 / 1.188        0.040 18 to 21
registers  16,105 2.573 / 2.702 / 2.798        0.226 1.147 / 1.218 / 1.319        0.172 12 to 21
========== ====== ============================ ===== ============================ ===== ========

The memories lead the register mean by 0.777 ns at slow and 0.333 ns at
fast. The insertion fell from 3.77 to 2.70 ns at slow. The always-on depth
rose to 18 to 21, of which 8 (west) and 13 (east) are balance buffers at the
taps: the always-on trees are shallower than those of PD_TRK, and the balance
is bought with buffers in the always-on columns. Sign-off's clock check on
t7 read a skew of 0.207 ns, a port skew of 0.114 ns (limit 0.5), a clock pin
slew of 61 ps at typical and a latency of 2.545 ns, against 1.094 ns,
0.463 ns, 67 ps and 3.560 ns on 59e6b82.

What remains of the PD_TRK spread lies in the corridor nets and the balance.
The corridor buffer at x = 2,404 um drives its three taps over 2,356 um of
wire, and the south tap's input comes 0.10 ns after the north tap's on
sign-off's extraction, while the taps were balanced on placement estimates
to within 0.06 ns. The latest PD_TRK sink (``u_trk/g_vbank[7]``, 2.798 ns)
and the earliest (``u_trk/g_vbank[0]``, 2.608 ns) hang on these two taps.

Run times
---------

At 8 threads the clock tree stage took 50 s on the signed-off flow and 57 to
63 s with the trunk (102 to 111 s while the machine was loaded, 185 s with
the higher repair margin of t4). Routing took 109 s against 120 to 218 s, and
the ECO stage 143 s against 145 to 344 s. ``signoff run --only
slack,clocks`` took 8 to 15 minutes a layout. flow/clock_groups.tcl takes
about 6 s a corner at 2 threads with a SPEF, and 16 s with the router's
extraction.

Electrical limits
-----------------

``signoff run --only electrical`` on t7 failed, on nets outside the clock
tree:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 362 s
         fail slew/func/slow_1p08V_125C: 152 pins over; worst
           u_trk/g_ibank[2].u_ibank/u_sram/u_mem/A_BIST_BM[63] 1.681 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
           u_trk/g_ibank[6].u_ibank/s3_same_lanes$_DFF_PN0_/Q 326.1 fF (at most 300)

The slew misses are all on one net. The memory wrappers tie A_DLY, A_BM and
A_BIST_BM high, and the crossing rule splits that always-on constant at a
2-unit buffer in the west column (``split__0801_``), which then drives the
tied pins of all eight interval banks. The repairs leave a constant with so
many loads as it is. On 59e6b82 the clock tree stage's setup repair, which
started from -0.84 ns, rebuilt the buffering of many nets and happened to put
buffers on this one, and sign-off's electrical check passed. On t7 that
repair started from -0.49 ns, kept no buffering step, and the net stayed
bare. The capacitance misses are data nets under 300 fF on the router's
nominal extraction and over it with the 12% that sign-off adds at slow. Both
can come back on the signed-off flow, which passes them only by the repair's
choices: the tied pins want tie cells of their own in PD_TRK rows, and the
ECO stage a capacitance margin for the slow corner.

t7 was run once more with the ECO stage of the correlation trial (sign-off's
cell views, the technology's cut resistance, an aim of 0.45 ns). The router
read +0.29 ns of setup and +0.11 ns of hold after the ECO stage, and
``signoff run --only slack,electrical,clocks`` read setup +0.042 ns and hold
+0.090 ns, passed slack and clocks, and failed electrical on the same
tied-high net (104 pins over at typical in shift mode, A_BIST_BM of bank 2
first) and on two nets over 300 fF. The repair's aim does not reach those
misses, so the tie cells and a capacitance margin come first.

Not run
-------

Only the slack, clocks and electrical checks of sign-off were run on the
trial layouts (electrical on t7 alone). Routing, antennas, DRC and LVS,
equivalence and the rest of the sign-off run were not run on them, and the
router's own checks (no violation, no antenna fault, every net routed) are
all that the rule of double spacing was held to. The trial changes are not
in the project's flow.

The picture (doc/images/clock_tree.png) shows the clock nets with more than
600 um of routed wire, with the clock tree cells and the macros, of the
signed-off layout and of t7. Each panel is openroad's save_image
(flow/picture.tcl, with DEF, IMAGE, WIDTH and HIDE_SUPPLIES=1 in the
environment) of an ECO stage's DEF cut down to those nets and cells by
flow/clock_picture.py
(``python3 flow/clock_picture.py ROUTED_DEF OUT_DEF 600``); the two panels
were then set side by side under their titles. The left panel can be drawn
again from the checkout's flow. The right one comes from the DEF of the trial
flow t7, whose changes are not in the repository.
