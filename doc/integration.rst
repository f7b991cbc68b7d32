Adana-MTK integration note
==========================

Adana-MTK (``adana_mtk``) is delivered to the chip as a hard block in IHP
SG13G2. Its outline is 2991.36 x 1995.84 um, it has one clock port (``clk``,
127.5 MHz in mission mode and 25 MHz in scan shift) and two supplies over one
ground. VDD_AO feeds the port logic, the configuration, the bypass and the
power sequencer. VDD_TRK feeds the tracking domain PD_TRK with all 16 SRAMs,
and the chip switches it. Signals route inside the block on Metal1 to Metal5
and its grid ends on TopMetal1, so TopMetal2 over the block belongs to the
chip, which lands its straps on the block's taps.

The ports and what is seen at them are given in the Adana-MTK interface
(Ports, Power states, Resets). This note adds what the chip must provide and
what it can rely on. It describes the layout of release 1.2 (run record
"Closure of release 1.2"), from the same RTL as releases 1.0 and 1.1, with
decap, spare cells and the views of both modes. Its record run
(``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``107dcd0``)
printed SIGNOFF PASS, and the figures of this note come from that run's
sign-off folder and the project's checks of its layout, unless a section
names another run. Release 1.2 is commit ``5c2e47d`` (tag ``v1.2``), signed
off by its release run (run record "Release 1.2"); release 1.1 is commit
``dfde190`` (tag ``v1.1``). Release 1.2's GDS breaks the kit's rule NW.b1
along PD_TRK's west and east edges (see Limitations and open items). The
layout on main, run f8 of the run record "N-well gap at the domain edges",
corrects that and is not released: the views in views/ on main are f8's,
while the figures of this note are release 1.2's, whose views are those at
tag ``v1.2``. Cycle
counts are those of the sequencer's RTL. ``make sequence`` measures every
count of the power sequence, the resets, the read-back and the memory test
tables below on the RTL at the block's ports, and on internal nets only where
no port shows a step (the PD_TRK clock, its reset and its input valid). It
passes all 100 rows, and ``make sequence-bad`` fails the clear-count rows on
an RTL whose memory clear is one cycle longer. The bench run ``power`` checks
the order of the sequence.

Supplies
--------

======== ========= ============================================= ===========
Supply   Nominal   Feeds                                         Switched
======== ========= ============================================= ===========
VDD_AO   1.20 V    PD_AO: west and east columns, south band      never
VDD_TRK  1.20 V    PD_TRK: SRAMs, banks, classifiers, tracking,  by the chip
                   memory test
VSS      0 V       both domains                                  never
======== ========= ============================================= ===========

The power intent (upf/adana_mtk.upf) has two states, both rails on and
VDD_TRK off. VDD_TRK must not be on while VDD_AO is off. Both rails run at
the same voltage and the block has no level shifters, so VDD_TRK must be
within the same corner range as VDD_AO whenever ``pwr_good`` is 1. Every PD_TRK
output passes a clamp (one ``sg13g2_and2_1`` a bit, in always-on rows) that
holds it at 0 while the domain is down. The block contains no power switch.

Power sequence
--------------

The sequencer drives ``pwr_rail_on`` and ``pwr_trk_ready`` from registers and
reads ``pwr_off_req`` as a synchronous level and ``pwr_good`` through a
two-flop synchronizer. The states are those of the Adana-MTK interface (Power
states). In the tables below, a change "after edge k" is seen by the chip at
edge k+1.

Power-down on request
~~~~~~~~~~~~~~~~~~~~~

Edge n is the edge that samples ``pwr_off_req`` at 1 in READY. A request of
one cycle is enough, and the sequence completes even when the request ends
before it does.

=========== ===================================================================
After edge  Change
=========== ===================================================================
n+1         ``pwr_trk_ready`` 0 and the clamps closed, and no new word enters
            PD_TRK
n+2         PD_TRK clock stopped (n+2 is its last edge)
n+3         PD_TRK reset asserted
n+4         ``pwr_rail_on`` 0, then the sequencer waits for ``pwr_good`` low
m+2         OFF, where m is the first edge that samples ``pwr_good`` at 0
k+1         ``pwr_rail_on`` 1 again, where k is the first edge from m+2 on that
            samples ``pwr_off_req`` at 0
=========== ===================================================================

While ``pwr_off_req`` stays at 1 the block stays in OFF with the rail request
low. ``make sequence`` measures each row in two power-downs, one after a
one-cycle request and one with the request held for 300 cycles.

Power-up
~~~~~~~~

Edge p is the edge that first samples ``pwr_good`` at 1 in UP.

=========== ===================================================================
After edge  Change
=========== ===================================================================
p+2         START: the PD_TRK clock runs from edge p+3 with its reset held
p+18        PD_TRK reset released after 16 PD_TRK edges, memory clear starts
p+538       READY after 520 cycles of clear: ``pwr_trk_ready`` 1, clamps open
=========== ===================================================================

``pwr_trk_ready`` therefore rises 539 edges after ``pwr_good`` rises, as
``make sequence`` measures in six power-ups. The records, counters and slots start empty.
The configuration is always-on and keeps its values across the power cycle.

Brown-out and the lead of pwr_good
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fall of ``pwr_good`` without a request, in START, CLEAR or READY, powers
the domain down in the same order. Edge m is the first edge that samples
``pwr_good`` at 0.

=========== ===================================================================
After edge  Change
=========== ===================================================================
m+2         clamps closed, ``pwr_trk_ready`` 0
m+3         PD_TRK clock stopped
m+4         PD_TRK reset asserted
m+5         ``pwr_rail_on`` 0
m+6         OFF, because the synchronized ``pwr_good`` is already low
m+7         ``pwr_rail_on`` 1 while ``pwr_off_req`` is 0, and UP then waits for
            a new rise of ``pwr_good``
=========== ===================================================================

Until the clamps close, every PD_TRK output must stay valid, so VDD_TRK may
leave its range only after that. The worst case is a fall that just misses a
sampling edge. The fall is then taken one period later, and the clamp register
switches two edges after that.

=============================================== ========== ====================
Part of the lead                                ns         Source
=============================================== ========== ====================
``pwr_good`` pin to the first synchronizer      0.89       layout, slow corner
stage (bound 4.0 in the constraints)
setup of the first stage                        0.52       layout, slow corner
one period to the sampling edge and two more to 23.53      RTL, 3 x 7.843
the clamp register
later clock at the clamp register than at the   0.29       layout, slow, 5%
first stage                                                derate
clamp register to the last of 166 clamp outputs 5.79       layout, slow corner
total with the layout's input path              31.01
total at the 4.0 ns bound                       34.13
=============================================== ========== ====================

The layout figures are those of ``make power-good-lead``
(tests/power_good_lead.tcl) in the record run of 1.2, on sign-off's
extraction at slow, with the func constraints and their 5% derates; the
script fails if the total at the bound exceeds 40 ns. On 1.1 the same parts
read 0.99, 0.53, 0.28 and 6.24 ns (34.58 ns at the bound), and on release
1.0 0.52, 0.41, 0.34 and 4.25 ns, from a timing session that was not kept.
On 1.1 the enable reaches
the clamp with the latest output, ``u_iso/g_bit[121]``, through fifteen
cells behind the register's gate, twelve of them added by the layout's
timing and limit repairs.

``pwr_good`` must fall at least 40 ns before any part of VDD_TRK leaves its
range, which leaves 5.4 ns of margin over the total at the bound. The timing
views give ``pwr_good`` no arc, so this lead is the chip's obligation and
no timing check of the chip covers it. The hand-off constraints state it
beside the bound.

The lead grows as 3 clock periods plus 11.05 ns, so a clk period over 9.65 ns (below
about 104 MHz) needs more than 40 ns. The testbench run ``power`` (in the sign-off run: 29 power cycles,
30 power-ups, falls at eight phase offsets, BENCH PASS) and
``make gate-power-cycle`` on the routed netlist of 1.2 in its record run
(56 rail collapses, the rail leaving its range 40 ns after each fall,
the 162 nets that leave PD_TRK forced unknown, PASS) both check the block at
this lead.

Rail switch
~~~~~~~~~~~

The chip's rail switch must behave as follows:

- ``pwr_good`` is 1 only while VDD_TRK is within its range, and falls at least
  40 ns before VDD_TRK leaves it.
- Every low level of ``pwr_good`` lasts at least two clk periods, so that the
  synchronizer samples it.
- After ``pwr_rail_on`` falls, ``pwr_good`` falls, and after it rises,
  ``pwr_good`` rises once the rail is back in range. The sequencer has no
  time-out in RAILOFF or UP and waits there until ``rst_n``.
- ``pwr_rail_on`` can be low for as little as 2 cycles (after a brown-out,
  when ``pwr_good`` is already low). The switch must not raise ``pwr_good``
  for such a pulse before VDD_TRK is within range again.

``pwr_off_req`` is timed as a synchronous input of clk (see Port budgets).
``pwr_good`` needs no relation to clk.

Outputs while the domain is down
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every state other than READY (RESET, UP, START, CLEAR, the three down
steps, RAILOFF and OFF) the outputs are these:

===================== =========================================================
Output                Value
===================== =========================================================
tagN_valid, tagN_data every word, exactly 8 cycles after it entered, through
                      the always-on bypass
tagN_code             OFF (0_0101) for an ON event, NOT_ON (0_0000) for any
                      other word and for no word
rpt_valid, rpt_data   read-back reports, which give 0 for the tracking
                      registers, and at most two report words already in
                      the east slice
pwr_rail_on           1, except 0 in RAILOFF and OFF
pwr_trk_ready         0
scan_out[9:2]         0 (clamped)
scan_out[1:0]         last flops of the always-on chains, with no meaning in
                      mission mode
===================== =========================================================

An ON event that enters within 8 edges of a change of ``pwr_trk_ready`` may
leave with OFF or with the code of a ready domain (interface, Power states).
The simulation with the rail off gave OFF for an ON event, NOT_ON for an OFF
event, 0 for STATUS and 0 for BUSY_COUNT.

Resets
------

``rst_n`` is asserted asynchronously and must stay low for at least 2 clk
cycles (interface, Resets). The bench run ``reset`` and ``make gate-reset``
on the routed netlist (PASS, record run of 1.2) test it at that length.
Edge r is the first edge that samples ``rst_n`` at 1. The two-flop reset
synchronizer releases the block at edge r+1, the second edge after ``rst_n``
rises. The raw net to the synchronizer is bounded to 4.0 ns in the
constraints, which the block meets itself. The timing views give ``rst_n`` no
arc, so the chip's timing does not check it: its obligations are the
minimum low time above and, in test mode, no change while the chains shift.

While ``rst_n`` is low the tag and report outputs are 0, ``pwr_trk_ready`` is
0 and ``pwr_rail_on`` is 1, with PD_TRK clamped, stopped and in reset. A
chip reset therefore requests the rail on.

=========================== ==================================================
Case                        Result
=========================== ==================================================
``pwr_off_req`` 0,          UP after edge r+3, ``pwr_trk_ready`` 1 after edge
``pwr_good`` 1              r+540 (539 edges after the release, as
                            ``make gate-reset`` also reports)
``pwr_off_req`` 0,          UP after edge r+3, then power-up as above from
``pwr_good`` 0              the first rise of ``pwr_good``
``pwr_off_req`` 1           DOWN after edge r+3, ``pwr_rail_on`` 0 after edge
                            r+6
=========================== ==================================================

A chip that wants the rail off after its reset holds ``pwr_off_req`` at 1
before it releases ``rst_n``. A ``pwr_good`` that is already high after
``rst_n`` is accepted without a new rise.

Taps and static drop
--------------------

Every tap is a TopMetal1 pin at the die edge, 10 um deep (y 0 to 10 um on the
south edge, 1985.84 to 1995.84 um on the north edge), with the same x range
on both edges. Coordinates are from the floorplan stage's tap list and the
final DEF of 1.2, and the straps behind them are drawn by flow/pdn.tcl.

The currents are those that sign-off's static drop analysis of the 1.2 record
run sends through each tap at the workload power, as
``tests/tap_currents.py`` derives them from its ``ir`` folder (method in the
run record "Static drop and tap currents of the signed-off layout"). The
workload is the bench run ``workload``, a scene of 16 markers with every slot
tracking, both lanes full and the decay sweep running. Sign-off treats every
tap as an ideal source, and its drop analysis drew 167.56 mW at the typical
corner (16.44 mW on VDD_AO, 151.12 mW on VDD_TRK). The figures at 1.25 times
the workload power are 1.25 times these, since the grid is linear.

======= ============ ========= ======== ============ ============
Net     x (um)       Width     Edge     Workload     1.25 times
                     (um)               (mA)         (mA)
======= ============ ========= ======== ============ ============
VDD_AO  16.04        16.0      south    5.14         6.43
VDD_AO  16.04        16.0      north    4.98         6.22
VDD_AO  2973.16      16.0      south    1.99         2.48
VDD_AO  2973.16      16.0      north    1.59         1.99
VDD_TRK 1135.52      20.0      south    19.55        24.44
VDD_TRK 1135.52      20.0      north    23.35        29.19
VDD_TRK 1435.52      20.0      south    17.99        22.49
VDD_TRK 1435.52      20.0      north    21.19        26.49
VDD_TRK 1885.52      20.0      south    20.17        25.21
VDD_TRK 1885.52      20.0      north    23.69        29.61
VSS     1165.52      20.0      south    24.96        31.20
VSS     1165.52      20.0      north    23.45        29.31
VSS     1465.52      20.0      south    20.41        25.51
VSS     1465.52      20.0      north    21.52        26.90
VSS     1915.52      20.0      south    24.95        31.19
VSS     1915.52      20.0      north    24.36        30.45
======= ============ ========= ======== ============ ============

The x column gives the west edge of each tap. The totals are 13.70 mA on
VDD_AO, 125.94 mA on VDD_TRK and 139.65 mA on VSS at the workload power, or
17.12, 157.43 and 174.56 mA at 1.25 times it.

======= ===================== ===================== ==========================
Rail    Worst drop, workload  At 1.25 times         Place
======= ===================== ===================== ==========================
VDD_AO  3.33 mV (0.28%)       4.17 mV (0.35%)       always-on split buffer
                                                    at (164.57, 1519.84) um
VDD_TRK 10.62 mV (0.89%)      13.28 mV (1.11%)      tracking slot flop at
                                                    (2876.21, 989.87) um
VSS     9.96 mV (0.83%)       12.45 mV (1.04%)      tracking clock buffer at
                                                    (2888.60, 789.72) um
======= ===================== ===================== ==========================

Sign-off holds each rail to 1.6% at the workload power, which is 2% at 1.25
times it. The drops of the chip's straps and of the block add. Of a 2% budget
at 1.25 times the workload power, the block leaves 1.65% to the chip on
VDD_AO, 0.89% on VDD_TRK and 0.96% on VSS, measured at the taps.

Each VDD_TRK tap has a VSS tap 10 um to its east. The chip's TopMetal2 straps
must keep 5 um between lines wider than 5 um that run side by side for more
than 50 um (the kit's rule TM2.bR). Straps no wider than the taps keep 10 um
across each pair, and a wider strap may overhang its tap toward the pair by
at most 2.5 um.

Power figures
-------------

The figures below were measured on the 1.2 layout by ``make power-figures
THREADS=2`` on sign-off run s1 (run record "Closure of release 1.2") and by
``make current-density`` on the sign-off folder of the record run. The run
record "Power figures of release 1.1 for release 1.2" gives the method of
each table, measured first on the 1.1 layout. Every power figure rests on
the kit's Liberty models of the cells and memories and is an estimate. The
memories' models are abstract views. At the typical corner the rail split
gives 167.69 mW, against sign-off's 167.64 mW.

Leakage
~~~~~~~

With PD_TRK on, in the state of the workload, each instance counted on the
net of its own supply pin:

======= ============== ================ ================ ================
Corner  VDD_AO         VDD_TRK cells    VDD_TRK memories VDD_TRK
======= ============== ================ ================ ================
slow    15.38 uW       115.92 uW        31.36 uW         147.28 uW
        (14.24 uA)     (107.34 uA)      (29.04 uA)       (136.37 uA)
typical 25.17 uW       74.66 uW         4.75 uW          79.41 uW
        (20.97 uA)     (62.21 uA)       (3.96 uA)        (66.17 uA)
fast    90.10 uW       241.94 uW        11.27 uW         253.21 uW
        (68.26 uA)     (183.29 uA)      (8.54 uA)        (191.83 uA)
======= ============== ================ ================ ================

The currents are at each corner's supply (1.08, 1.20 and 1.32 V). The decap
cells carry most of the rise over 1.1 at typical and fast, where their gate
leakage grows with the supply (2.94 nW a decap_8 at fast against 0.20 nW at
slow). The 16 memories are all on VDD_TRK. Their Liberty gives one leakage figure for
the whole macro, for VDD and VDDARRAY together (2,613 nW a 512x64 macro and
1,307 nW a 512x32 macro at slow), and the whole of it is counted on VDD_TRK.
The memories' fast view is at -55 C, the cells' at -40 C. With the rail off,
VDD_TRK draws nothing from the chip's supply, and the leakage of its switch
is the chip's.

Always-on rail with VDD_TRK off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ============== ============== ===================
Corner  Leakage        Dynamic        VDD_AO total
======= ============== ============== ===================
slow    0.0152 mW      13.58 mW       13.60 mW (12.59 mA)
typical 0.0251 mW      16.48 mW       16.51 mW (13.76 mA)
fast    0.0901 mW      19.84 mW       19.93 mW (15.10 mA)
======= ============== ============== ===================

A gate-level run of the routed netlist (tests/power_figures/domain_off_tb.sv)
holds ``pwr_off_req`` from reset, and lowers ``pwr_good`` 16 cycles after
``pwr_rail_on`` falls, so the sequencer stays in OFF. Both lanes then carry an
event word in every cycle, which is the workload's sustained rate of two words
a cycle at 127.5 MHz, for 2,048 cycles. Each of bits 29..0 of a lane toggles
in a cycle with the chance that sign-off's activity of the workload gives for
that input (0.325 a bit on average), and bits 31..30 stay at 0, so every word
is an event. The bench checks that every word leaves exactly 8 cycles later
with OFF or NOT_ON and that the domain stays down. The activity of every net
in that run gives the power of the VDD_AO cells on sign-off's extraction. The
dynamic part is nearly the same as with the domain on (16.46 mW), since the
clock trunk, the port registers and the bypass carry the same words in both
states. Configuration, time-high and read-back traffic is left out, and so
is glitch power.

Power-up charge of VDD_TRK
~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ========== ========== ==========
Part                      slow       typical    fast
========================= ========== ========== ==========
supply                    1.08 V     1.20 V     1.32 V
decap cells (66,609)      1,600 pF   1,721 pF   1,889 pF
cells                     1,001 pF   1,020 pF   1,061 pF
grid                      97 pF      97 pF      97 pF
nets, every one at 1      2,487 pF   2,393 pF   2,309 pF
total                     5.18 nF    5.23 nF    5.36 nF
charge                    5.60 nC    6.28 nC    7.07 nC
========================= ========== ========== ==========

========================= ========== ========== ==========
Decap cell, a cell        slow       typical    fast
========================= ========== ========== ==========
sg13g2_decap_4            12.64 fF   13.58 fF   14.90 fF
sg13g2_decap_8            24.92 fF   26.80 fF   29.43 fF
========================= ========== ========== ==========

Each kit cell used on VDD_TRK, and each decap cell, is simulated in ngspice
from the kit's circuit with its supply ramping from 0 V to the corner's
supply in 100 ns, every input at ground and outputs open. The charge that the
supply gives until 100 ns after the ramp, divided by the supply, is the
cell's capacitance in the tables (about 9 pF for every 1,000 cells). The grid
is the area of every VDD_TRK shape times the area capacitance of its layer to
the one below, from the process specification (section Parasitic
Capacitances), without edges. The nets row is every net driven from
VDD_TRK (wire and pin capacitance of sign-off's extraction at the corner)
charged to the supply, an upper bound. ``tests/power_up_charge.py`` counts
the decap cells of the layout that it is given, so the figures of 1.2 follow
from its layout by the same target. Left out: the 16 memories, whose views
give no supply capacitance, the n-wells of PD_TRK, for which the process
specification gives no capacitance, and the current of the cells while the
rail passes through mid-supply. A linear ramp of 10 us therefore draws at
least 0.71 mA on average at fast (7.07 nC), and 1 us at least 7.1 mA. The
decap of 1.2 took the charge from 4.58 nC (1.1) to 7.07 nC at fast.

Current density
~~~~~~~~~~~~~~~

Sign-off's drop analysis in the record run gives the current of every
segment and via of the three grids at the workload power.
``tests/current_density.py`` takes each at 1.25 times, divides a wire's
current by the width of the metal across it and a via array's by its cuts,
and holds every strap, rail, memory supply pin and via array to the limits of
the SG13G2 Process Specification (section Maximum Current Densities, average
current for 11 years at 105 C), which equal the technology LEF's
DCCURRENTDENSITY:

========== ========================================== ==============
Layer      Limit                                      Worst, 1.25 x
========== ========================================== ==============
Metal1     1 mA/um, 0.36 mA up to 0.36 um wide        79.1% (VSS rail)
Metal4     2 mA/um, 0.6 mA up to 0.3 um wide          39.3% (VSS
                                                      memory pin)
Metal5     2 mA/um                                    41.4% (VSS)
TopMetal1  15 mA/um                                   10.4% (VSS tap)
Via1-Via4  0.4 mA a cut                               10.0% (VSS)
TopVia1    1.4 mA a cut                               4.2% (VSS)
========== ========================================== ==============

No shape of the three grids is over its limit, and the worst VDD_TRK shape is
a Metal1 rail at 43.5%. The current of cell pin metal is held to the Metal1
limit of the narrowest wire (0.36 mA) and reaches 88.3% (VSS). The worst VSS
rail, in the south band at (1110.24, 18.90) um, rose from 47.9% on 1.1 to
79.1%. Its worst segments lie on the south band's rails, which carry the
current of the rows along them sideways, over tens of microns of rail under
decap, to the via stack under the south VSS tap at x 1165.52 to 1185.52 um.
Why that current rose over 1.1 was not found: no solution of 1.1's grid was at
hand to compare. The solution is sign-off's, at the typical corner. At the
slow corner, the hottest (125 C), the rails draw 8 to 10% less current than at
typical (measured on 1.1). The process specification gives its limits at 105 C
only, so the margin at 125 C rests on the 21% left on the worst rail. At the
fast corner (-40 C) the rails drew 11% more on 1.1, which would put the worst
rail at about 88% and cell pin metal at about 98% of their limits. A via
array's cuts are taken to share its current evenly. ``make
current-density-bad`` shows the check refusing a 5 um Metal5 strap that
carries 9 mA at the workload.

Clock
-----

Load and insertion
~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge (Metal3) and drives one ``sg13g2_buf_16``,
the root of the clock trunk, in the west column at the pin's height
(specification, Clocks and resets). The block was timed with an
``sg13g2_buf_4`` driving every input.

=============== ========== ============ ==========
Corner          Wire (pF)  Buffer (pF)  Total (pF)
=============== ========== ============ ==========
slow_1p08V_125C 0.0160     0.0159       0.032
typ_1p20V_25C   0.0143     0.0170       0.031
fast_1p32V_m40C 0.0126     0.0184       0.031
=============== ========== ============ ==========

The wire is sign-off's extraction of the clk net at each corner in the record
run of 1.2 (its capacitance scale included), and the buffer input is the flow
platform's Liberty value for ``sg13g2_buf_16``. The block's own Liberty
(views/, written by ``make views``) gives the clk pin 0.0333 pF at slow and
0.0327 pF at fast, which agrees within 0.002 pF.

The chip balances its clock to the mean register arrival, which is also the
reference of the port budgets below: 2.35 ns at slow and 1.07 ns at fast
after the edge at the clk pin, without derate, as the hand-off SDCs state.
The arrivals below are late arrivals with sign-off's derates, in a timing
session of the project's own on sign-off's extraction of the 1.2 layout in
its record run (flow/clock_groups.tcl, one corner a session), so they read
later than the mean above.

================ ========= ============== ============== ==============
Corner           Register  Registers      PD_TRK         SRAM clock
                 mean (ns) (ns)           registers (ns) pins (ns)
================ ========= ============== ============== ==============
slow_1p08V_125C  2.586     2.495 to 2.645 2.535 to 2.645 1.725 to 1.876
fast_1p32V_m40C  1.176     1.065 to 1.228 1.136 to 1.228 0.796 to 0.895
================ ========= ============== ============== ==============

The register columns cover all 16,105 registers, which spread by 0.150 ns at
slow and 0.163 ns at fast; the 242 spare flops are left out. The SRAM clock
pins run 0.78 ns ahead of the register mean at slow and 0.34 ns at fast, by
design (specification, Clocks and resets). The port registers lie within 0.077
ns of their own mean at slow and 0.060 ns at fast in that session, and
sign-off's clocks check keeps every port register within 0.5 ns of the port
mean (0.080 ns at slow, 0.114 ns at typical and 0.096 ns at fast, around means
of 2.436, 1.593 and 1.102 ns). The typical corner was not measured in the
project's session.

Port budgets
~~~~~~~~~~~~

The input and output delays of constraints/adana_mtk_func.sdc and
constraints/adana_mtk_shift.sdc count from the mean clock arrival at the
block's registers, not from the clk pin. After the tree the constraints
reference the register whose arrival is nearest that mean
(``u_trk/vote_drop[0]`` at slow). A chip register clocked at the same time as
that mean sees the budgets below, which are the limits of
signoff/adana_mtk.limits.toml and are met at every corner.

=================================================== =========== ===========
Ports (mode func, clk_core 7.843 ns)                Input (ns)  Output (ns)
=================================================== =========== ===========
ev0_valid, ev0_data, ev1_valid, ev1_data            0.1 to 3.1
pwr_off_req, scan_in                                0.1 to 3.1
rpt_ready                                           0.1 to 3.9
tag0_*, tag1_*                                                  0.0 to 3.5
rpt_valid, rpt_data, pwr_rail_on, pwr_trk_ready,                0.0 to 3.9
scan_out
=================================================== =========== ===========

An input delay is the time that the chip's path to the pin may take after the
reference edge, and an output delay the time that the chip's path from the pin
may take before the next one, its setup included. Every output is loaded with
20 fF in these checks. ``test_mode`` is held at 0 and ``scan_en`` at 0 in
this mode, so neither is timed. ``rst_n`` and ``pwr_good`` are asynchronous
and have a bound of 4.0 ns from the pin to their synchronizers. In the shift
mode (clk_shift, 40 ns) ``test_mode`` is held at 1, every other synchronous
input, ``scan_en`` included, has 0.1 to 16.0 ns, every output 0.0 to
16.0 ns, and ``rst_n`` and ``pwr_good`` a bound of 20 ns. The setup
uncertainty is 0.25 ns and the hold uncertainty 0.05 ns in both modes.

Timing views
------------

The block's timing comes as one Liberty view for each mode at each corner,
which ``make views`` writes from the routed layout, each in a timing session
of its own with the mode's constraints and wires extracted as sign-off
extracts them (flow/views_liberty.tcl). The chip times mission mode with the
func views and scan shift with the shift views, and holds the block's pins as
the mode's hand-off constraints (views/adana_mtk_func.sdc and
views/adana_mtk_shift.sdc) do.

==================================== ====== ===============
View (views/)                        Mode   Corner
==================================== ====== ===============
adana_mtk_func_slow_1p08V_125C.lib   func   slow_1p08V_125C
adana_mtk_func_fast_1p32V_m40C.lib   func   fast_1p32V_m40C
adana_mtk_shift_slow_1p08V_125C.lib  shift  slow_1p08V_125C
adana_mtk_shift_fast_1p32V_m40C.lib  shift  fast_1p32V_m40C
==================================== ====== ===============

In each view every input and output has the arcs that its mode times. A pin
that the mode holds constant has none, and neither have the asynchronous
inputs, whose bounds are met inside the block and whose obligations stand in
the hand-off constraints and in sections Resets and Brown-out and the lead of
pwr_good.

=================== ============================ ============================
Pins                func                         shift
=================== ============================ ============================
``test_mode``       none (held at 0)             none (held at 1)
``scan_en``         none (held at 0)             setup and hold
``scan_in``         setup and hold               setup and hold
``scan_out``        clock to output              clock to output
``pwr_rail_on``     clock to output              none (held at 1 by
                                                 ``test_mode``)
``rst_n``,          none                         none
``pwr_good``
other inputs        setup and hold               setup and hold
other outputs       clock to output              clock to output
=================== ============================ ============================

``scan_in`` keeps its arcs in func, as in sign-off's func mode, because the
scan flops check their scan input whatever ``scan_en`` holds. At zero input
slew, the shift views give ``scan_en`` a setup of 6.859 ns and a hold of
1.584 ns to clk at slow, and 2.478 and 0.751 ns at fast. The ``scan_in``
inputs have the largest hold arcs of the block's inputs (0.951 ns on
``scan_in[4]`` at fast).

``make check-views`` times every port of the final netlist in a plain
session on sign-off's extraction, with each mode's constraints, and compares
each arc of the four views with it, within 25 ps or 1%. It fails on an arc on
``rst_n`` or ``pwr_good``, on an arc on a pin that the mode's hand-off
constraints hold constant, and on a missing setup or hold arc of ``scan_in``
or ``scan_en`` or a missing clock-to-output arc of ``scan_out`` in a shift
view. On the views of the 1.2 layout against sign-off's extraction in the
record run of 1.2 it passed 9 of 9 checks:

=================== ============ =============================================
View                Arcs         Largest difference
=================== ============ =============================================
func, slow          462          +10.3 ps (``scan_out[2]``, late)
func, fast          462          -2.7 ps (``scan_out[6]``, early)
shift, slow         462          +16.9 ps (``scan_out[3]``, early)
shift, fast         462          +5.6 ps (``scan_out[3]``, early)
=================== ============ =============================================

The 42 scan arcs of each shift view (setup and hold of ``scan_en`` and of
every ``scan_in``, late and early clock to output of every ``scan_out``) are
all present. ``make check-views-bad`` plants a fault for each of its nine
checks, among them a setup arc on ``rst_n`` and one on ``scan_en`` in func,
a hold arc on ``pwr_good`` and a setup arc on ``test_mode`` in shift, and a
shift view
without the setup arc of ``scan_en`` and the early arc of ``scan_out[4]``,
and each check fails on its own fault.

Integration top
~~~~~~~~~~~~~~~

The integration top (tests/integration) places the block from its LEF, lands
the chip's straps on its taps, drives every input that the chip times from a
register of the kit and captures every output in one, on the block's clk.
``scan_en`` and each ``scan_in`` come from registers south of the block, each
``scan_in`` through a delay cell (``sg13g2_dlygate4sd1_1``), and each
``scan_out`` is captured there. ``test_mode`` is a static port of the top,
held at 0 in func and at 1 in shift, and in func the top also holds the
block's ``scan_en`` at 0. ``make integration`` builds and routes the top in
func and times it in one session for each mode at each corner, from that
mode's views, on the router's extraction with the block's uncertainties and
derates. Its endpoint check finds a timed path to every block input, every
register input and every output of the top, apart from the pins that the
mode holds constant (``test_mode`` in both modes, the block's ``scan_en`` in
func and the register behind ``pwr_rail_on`` in shift), 465 in each session.
The figures are those of ``make integration`` on ``3b53729``, whose views are
those of the 1.2 layout, in ns:

======================== ========== ========== ========== ==========
Shift (clk_shift, 40 ns) Setup,     Hold,      Setup,     Hold,
                         slow       slow       fast       fast
======================== ========== ========== ========== ==========
register to ``scan_en``  +29.948    +0.595     +36.103    +0.129
register to ``scan_in``  +36.523    +0.560     +38.599    +0.089
``scan_out`` to register +35.689    +1.227     +38.190    +0.440
register to lane inputs  +36.030    +0.453     +38.431    +0.098
lane outputs to register +35.227    +0.564     +38.160    +0.240
======================== ========== ========== ========== ==========

======================== ========== ========== ========== ==========
Func (clk_core, 7.843    Setup,     Hold,      Setup,     Hold,
ns)                      slow       slow       fast       fast
======================== ========== ========== ========== ==========
register to ``scan_in``  +4.366     +0.560     +6.442     +0.089
``scan_out`` to register +3.532     +1.227     +6.033     +0.440
register to lane inputs  +3.873     +0.453     +6.274     +0.098
lane outputs to register +3.070     +0.564     +6.003     +0.240
======================== ========== ========== ========== ==========

On the views of 1.1, without the delay cells, ``scan_in[2]`` missed hold by
0.028 ns at fast in both modes: the top's tree clocks the registers south of
the block ahead of the block's mean register arrival at fast, and the scan
inputs hold with the least margin of the block's inputs. A chip must time
these inputs with its own routed clock and repair hold where its registers
lead. The top's wires from its ``rst_n`` and ``pwr_good`` ports to the block
meet their 1.0 ns bound by +0.873 ns at slow.

Scan test
---------

Every flop is a scan flop on one of ten chains, stitched by location after the
first placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` (chain
table of the ECO stage of 1.2, views/adana_mtk_scan.csv).

===== ================ ================= ======= =======
Chain Input            Output            Domain  Flops
===== ================ ================= ======= =======
0     scan_in[0]       scan_out[0]       PD_AO   743
1     scan_in[1]       scan_out[1]       PD_AO   744
2     scan_in[2]       scan_out[2]       PD_TRK  1,827
3     scan_in[3]       scan_out[3]       PD_TRK  1,827
4     scan_in[4]       scan_out[4]       PD_TRK  1,827
5     scan_in[5]       scan_out[5]       PD_TRK  1,828
6     scan_in[6]       scan_out[6]       PD_TRK  1,827
7     scan_in[7]       scan_out[7]       PD_TRK  1,827
8     scan_in[8]       scan_out[8]       PD_TRK  1,827
9     scan_in[9]       scan_out[9]       PD_TRK  1,828
===== ================ ================= ======= =======

The chains hold 16,105 flops. They shift with ``test_mode`` and ``scan_en``
at 1 and clk at 25 MHz (clk_shift, 40 ns), and capture takes ``test_mode`` 1
and ``scan_en`` 0. ``test_mode`` is static: the tester sets it before the
first shift and holds it through shift and capture, and the shift
constraints hold it at 1. ``test_mode`` opens the clamps, enables the PD_TRK
clock gate through its test pin, makes the PD_TRK reset follow ``rst_n`` and
holds ``pwr_rail_on`` at 1, so VDD_TRK must be on for the whole test. In test
mode ``rst_n`` resets every register directly and must not change while the
chains shift. ``make gate-scan`` on the routed netlist of 1.2 in its record
run flushed every chain at 40 ns with no mismatch and saw ``pwr_rail_on`` low
in no cycle of shift or capture.

``scan_en`` switches between shift and capture, so the shift constraints
leave it free. Sign-off then times it against its tester budget of 0.1 to
16.0 ns through its buffer tree to the scan enable of all 16,105 flops, and
times both the scan input and the functional input of every flop at 40 ns,
which covers capture at the shift clock. The figures below are sign-off's
timing of the 1.2 layout in its record run (slack passed, with every other
check). Slacks are in ns.

==================== ========== ========== ===================================
Check, mode shift    Slow       Fast       Worst path
==================== ========== ========== ===================================
setup                +13.799    +18.859    ``scan_en`` to the scan enable of a
                                           vote bank flop at slow, ``rst_n`` to
                                           a configuration register at fast
recovery             +11.799    +16.741    ``rst_n`` to the reset of a PD_TRK
                                           flop (bound 20 ns)
hold                 +0.271     +0.083     ``scan_in[4]`` to the first flop of
                                           chain 4 at slow, the memory test
                                           address into a bank at fast
setup from scan_en   +13.799    +20.054    all 16,105 scan enables
hold from scan_en    +0.578     +0.272     all 16,105 scan enables
==================== ========== ========== ===================================

Sign-off's shift figure for setup at slow is the recovery slack, +11.799 ns.
On the worst setup path at slow the ``scan_en`` tree reaches its scan enable
9.30 ns after the pin, through 29 cells, most of them added by the layout's
repairs and 20 of drive strength 1.

Spare flops are outside the scan target. Each is a plain ``sg13g2_dfrbp_1``
with D, CLK and RESET_B tied low by a tie cell of its own domain and both
outputs open, and is on no chain, so the chain lengths above do not count it.
The spare table (views/adana_mtk_spares.csv) lists every spare cell with its
cell, domain and placement. The layout of 1.2 holds 1,210 spare cells in 121
groups, 242 of them spare flops (216 in PD_TRK, 26 in PD_AO), and ``make
gate-scan`` on its routed netlist found all 242 plain and on no chain.

Memory test
-----------

The memory test (March C- over all 16 SRAMs through their BIST ports) is
started and read out by configuration words on either lane, as described in
the Adana-MTK interface (Configuration registers, Memory test).

================= ============= ===============================================
Step              Lane word     Result
================= ============= ===============================================
check the domain  ``82E0_0000`` read-back of STATUS (0x0B), whose bit 0 is
                                ``pwr_trk_ready``
start             ``8200_0001`` write of 1 to BIST_CTRL (0x08), ignored unless
                                ``pwr_trk_ready`` is 1 and no test runs
poll              ``8260_0000`` read-back of BIST_STATUS (0x09), with bit 0
                                running, bit 1 done and bit 2 fail
read out          ``82A0_0000`` read-back of BIST_FAIL (0x0A), with bit i for
                                interval bank i and bit 8+j for vote bank j
================= ============= ===============================================

A read-back leaves as a READBACK report (``rpt_data[63:62]`` 2, address in
61..54, value in 15..0). With the report slice empty, ``rpt_valid`` rises
after the third edge from the one that sampled the request.

The test takes 5,125 cycles. With the start word sampled at edge s,
BIST_STATUS reads done from edge s+5125, so a poll sampled 5,124 or more edges
after the start word returns done, and one sampled 5,123 edges after it still
returns running. The count is 5,120 memory steps of March C- (512 + 4 x 1,024
+ 512), 2 edges to start and 3 to check the last read. ``make sequence``
polls at s+5123 (running) and at s+5124 (done) in two runs of the test. The bench run ``bist`` saw the test from edge 793 to edge
5,934 (5,141 cycles at the resolution of its events), and ``make gate-bist``
on the routed netlist of 1.2 in its record run saw done within 5,180
cycles of the start (polling every 64 cycles) with all 16 memories passing.

While the test runs, ON events leave with code TEST. The test leaves every
record invalid and every vote count at 0, so tracking starts again from empty
records. BUSY_COUNT, VOTE_DROP and RPT_DROP keep counting. A power-down during
the test ends it without a result, and by the RTL of the memory test
BIST_STATUS reads 0 after the next power-up.

Spare cells and decap
---------------------

The block holds 121 groups of spare cells for a change in the metal layers
alone: 108 over PD_TRK on a grid of 12 by 9 and 13 along the always-on rows.
A group holds two sg13g2_inv_1, two sg13g2_nand2_1, two sg13g2_nor2_1, one
sg13g2_a21o_1, one sg13g2_mux2_1 and two sg13g2_dfrbp_1, and three
sg13g2_tielo cells of its own domain that hold every input low. Outputs are
open. Every PD_TRK row lies within 250 um of a group and every always-on row
within 300 um (244 and 280 um on the 1.2 layout). views/adana_mtk_spares.csv
lists each spare with its cell, domain and place. A change takes a spare's
input off its tie cell and its output to the new load, in the spare's own
domain and on its own rail.

Decap cells stand in the row gaps of both domains: 61,735 sg13g2_decap_8 and
4,874 sg13g2_decap_4 in PD_TRK (0.819 mm2, about 1.72 nF at typical) and
28,679 and 701 in PD_AO (0.369 mm2, about 0.78 nF). The capacitance is an
estimate from the cells' devices (section Power figures).

Fill
----

The block is delivered filled. Its GDS holds active fill and metal fill on
Metal1 to Metal4 on the kit's filler datatypes, in the top cell, which bring
the layers that the block owns within the kit's density rules, global and in
800 x 800 um windows, on the kit's 400 um grid and at every 40 um offset
inside the outline, so wherever the chip's windows fall (make density on the
1.2 layout; the lowest window at any offset is 25.07% on Metal2, 26.99% on
Metal3 and 31.59% on Metal4). Metal2 to Metal4 hold solid fill cut into pieces of at most 5 um.
Metal5, TopMetal1 and GatPoly are within
range without fill. TopMetal2 holds nothing of the block, and the chip's
straps and fill over the block bring it within range.

Fill keeps 0.42 um inside the outline on Metal1 to Metal4 and 1.1 um on
Activ, so that chip wiring at minimum spacing outside the LEF obstruction
meets the fill rules, and it keeps its margin from the opening that the LEF
obstruction leaves around each edge pin. It keeps 2.5 um from every clock
wire on the wire's layer and on the layers just above and below, and 1.0 um
from the guarded nets in the same way (626 long nets on the paths nearest the
setup margin, specification, section Fill). The block draws both keep-outs on
the kit's nofill datatypes of Metal2 to Metal5. The chip's fill may cover TopMetal2 over the block and the chip's own
area outside the outline, and must add nothing inside the outline on the
layers that the LEF obstructs (Metal1 to TopMetal1).

The block's timing was signed off without the fill, which lives in the GDS
alone. Its effect was measured on an extraction that holds the fill as
grounded metal, which bounds its effect on setup and on the limits (the
fill timing script on the 1.2 layout against sign-off run s1): setup at slow
falls from +0.160 to +0.121 ns, hold at fast goes from +0.083 to +0.092 ns,
the register spread at slow from 0.150 to 0.149 ns, the memory lead from
0.777 to 0.778 ns, and the worst net and pin rise to 89.2% and 88.4% of their
limits at slow.

Limitations and open items
--------------------------

- Release 1.2's GDS breaks the kit's rule NW.b1 (1.8 um of p-well between
  n-wells of different nets): its always-on rows stop 1.92 um short of the
  PD_TRK rows, so the n-wells of VDD_AO and VDD_TRK stand 1.44 um apart along
  PD_TRK's west and east edges. The kit's main deck in deep mode on cut-outs
  there (``make drc-cut``) finds 178 markers on the west edge and 209 on the
  east; sign-off's drc check passed the GDS. Main's layout, run f8, keeps
  2.88 um between the rows and at least 2.28 um between the n-wells, and is
  not released.
- Setup at slow is met by +0.160 ns (run s1) with 0.25 ns of setup
  uncertainty and 5% derates, and by +0.121 ns with the fill held as
  grounded metal. Jitter and any other uncertainty of the chip's clock at
  ``clk`` must fit within those 0.25 ns.
- The register clock arrivals spread over 0.150 ns at slow on sign-off's
  extraction of 1.2 (0.163 ns at fast), from the balanced taps of the trunk
  and spine and the trees below them.
- The constraints set no clock-path slew limit. Sign-off's clocks check
  measured at most 67 ps at a clock pin at typical, against 150 ps.
- In the integration top, the block's lane outputs hold by +0.263 ns at
  fast, its lane inputs by +0.093 ns and its scan inputs by +0.049 ns behind
  a delay cell each (section Integration top). The Liberty gives the latest
  register as the block's clock tree path, while the port budgets count from
  the mean register arrival, so the hold margin at the ports depends on where
  the chip's tree lands against that mean. The chip should check hold at the
  block's ports with its own routed clock.
- The timing views give ``rst_n`` and ``pwr_good`` no arc, so no timing check
  of the chip covers the low time of ``rst_n`` or the lead of ``pwr_good``.
  The chip keeps them by design, as the hand-off constraints state.
- The ``scan_en`` tree reaches the scan enable of its worst path 9.30 ns
  after the pin at slow through 29 cells, 20 of them of drive strength 1. It
  meets the tester budget at 25 MHz with 13.8 ns to spare, but it is a chain
  of repair buffers rather than a balanced tree.
- One mutant of sign-off's draw survives the testbench: the PD_TRK clock
  gate's test pin stuck at 1, which shows at no port. The power-order check
  of the RTL (``make power-order``) catches it.
- The power comes from a run without cell delays, so glitch power is left out,
  and it is the average over the whole workload run, whose first 4.3 us are the
  power-up. The power-up charge of VDD_TRK leaves out the memories and the
  n-wells (see Power figures).
- The drop is static, with every tap an ideal source. Dynamic drop and the
  drop while VDD_TRK switches on were not judged (run record "Static drop and
  tap currents of the signed-off layout", section Not checked). Current
  density is judged against the kit's limits at 105 C, which the process
  specification does not give at 125 C.
- The lead of ``pwr_good`` rests on the slow corner of the sign-off layout and
  on the 4.0 ns bound of its input path. It holds at 127.5 MHz and at clk
  periods up to about 10.3 ns.
- No tool of the flow or of sign-off reads the UPF. The crossing report
  (every one of the 162 nets that leave PD_TRK passes a clamp in its rows) and
  the gate-level power-cycle simulation check what it describes.
- Capture (``test_mode`` 1, ``scan_en`` 0) is timed at the shift clock only,
  through the shift mode, which leaves ``scan_en`` free. Capture at 127.5 MHz
  is not timed. No test patterns are delivered, and the chains have been
  flushed but not used for fault coverage.
- At most 12 codes (``NUM_SLOTS``) are tracked at once, although all 16 are
  classified and voted. A group dark for more than 32.768 ms can be tagged
  falsely (interface, Interval tagging). A later read request replaces a
  read-back that has not yet entered the east report slice, so the chip should wait for each
  read-back before it sends the next request.
