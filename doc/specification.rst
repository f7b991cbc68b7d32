Adana-MTK specification
=======================

Adana-MTK is the marker identifier and tracker of an event-vision positioning
chip. It sits beside a 256 x 256 event sensor in motion-capture cameras. For
every ON event it measures the time since the last ON event of the same 2 x 2
pixel group, matches that interval against sixteen programmable code-period
windows and tags the event with the matching code. Tagged events vote into a
32 x 32 grid of cells, a vote peak seeds a track slot, and each slot follows
one marker with a constant-velocity gate and reports its position once a
report period.

The block is built in IHP SG13G2 as one flat level, ``adana_mtk``, at
127.5 MHz. The tracking logic sits on a rail that the camera switches off
between tracking sessions (VDD_TRK, power domain PD_TRK, instance ``u_trk`` of
``trk_core``). The port logic, configuration and a bypass that carries every
word to the east ports stay on the always-on rail (VDD_AO, PD_AO). Both
domains share VSS.

What is seen at the ports and registers is given in the Adana-MTK interface
document, which is the reference for verification. This document gives the
structure, the floorplan, the clocking and the budgets.

Units
-----

============== ============ ======= ==========================================
Unit           Module       Domain  Function
============== ============ ======= ==========================================
input ports    port_in      PD_AO   E0 registers, two copies, lane time bases
configuration  cfg_regs     PD_AO   decoder, code table, settings, read-back
bypass         bypass_line  PD_AO   six registers a lane along the south band
power control  pwr_seq      PD_AO   sequencer, PD_TRK clock gate enable and
                                    reset, test overrides
clamps         iso_clamp    PD_AO   one kit AND gate a bit on every PD_TRK
                                    output
output ports   port_out     PD_AO   E7 registers, tag join, report arbiter and
                                    two-entry report slice
core           trk_core     PD_TRK  the switched domain: pipeline E1 to E6,
                                    counters, decay timer
interval bank  ibank (8)    PD_TRK  512x64 SRAM, steer, four-word buffer,
                                    merge, interval
classifier     classifier   PD_TRK  16 window compares and priority; lane 0
               (3)                  and lane 1 at E5, deferred lane 1 at E6
vote bank      vbank (8)    PD_TRK  512x32 SRAM, merging increment queue,
                                    decay sweep, seed request
tracking       track_unit   PD_TRK  period timer, seeding, slots, divider,
                                    report queue
seeding        seed_ctl     PD_TRK  free-slot choice, pending code
track slot     track_slot   PD_TRK  gate, sums, centre and velocity
               (NUM_SLOTS)
divider        centroid_div PD_TRK  one shared sequential divider
report queue   report_queue PD_TRK  four-entry FIFO, drop counter
memory test    mbist        PD_TRK  power-up clear sweep and March C- on all
                                    16 macros through their BIST ports
============== ============ ======= ==========================================

SRAMs, clock gates and synchronizers stand behind wrapper modules
(``sram_512x64``, ``sram_512x32``, ``clock_gate``, ``sync_2ff``,
``reset_sync``).

Pipeline
--------

A word sampled at edge n passes eight registers and is sampled by the
receiver at edge n+8.

==== ================= ======= ================================================
Edge Register          Domain  Work before the edge
==== ================= ======= ================================================
E0   input port        PD_AO   none
E1   bank steer        PD_TRK  type decode, time assembly, bank and word
                               select, hit check, read slot, entry allocation
E2   SRAM address      PD_TRK  local address and write-back mux (the macro's
                               own input register)
E3   read data         PD_TRK  none: the macro's read data is registered at
                               its pins
E4   merge             PD_TRK  forwarding merge in age order, field, interval,
                               buffer update
E5   classify          PD_TRK  lane select over the banks, 16 window
                               compares, priority
E6   tag               PD_TRK  classification of a deferred lane 1 event,
                               else a copy of E5
E7   output port       PD_AO   clamp, then the tag joins the bypassed word
==== ================= ======= ================================================

The bypass carries every word from E0 through six always-on registers to E7,
so the latency holds whether the word is tagged, untagged, or the switched
domain is off. Tagged events also leave E6 through a register copy of their
own to the vote banks and the slots, whose paths are not latency-bound.

Interval banks
--------------

Each bank holds 512 words of four 16-bit group records. A macro makes one
access a cycle, and A_BM is tied high, so every update rewrites the whole word
from a four-entry buffer. The conflict rules are those of the interface
document. Their consequences for the structure are these:

- A miss allocates its buffer entry at E1 in the pending state, so a later
  event on the same word hits the entry and takes the data that the older
  event's merge writes at E4. No separate in-flight comparison is needed.
- A deferred lane 1 read always takes the next cycle's slot. A new miss that
  finds the slot taken is busy. This keeps a later hit on the deferred word
  from merging into a word that was never read.
- A deferred event merges one cycle late, in the same cycle as the events of
  the following cycle, and is applied first. Its classification uses the E6
  classifier, so its latency is also 8 cycles.
- Dirty entries are written back in cycles without a read. Busy events need
  a third miss in one bank within two cycles, or a buffer full of dirty and
  pending entries.

The Murphi model of one bank checks these rules for data, order and deadlock,
and the reference model measures the busy share (see the run records).

Vote banks and tracking
-----------------------

A vote bank merges increments to one word in a four-entry queue and keeps one
read-modify-write in flight, so it needs no forwarding. The decay sweep uses
the port only in idle cycles.

A track slot's centre is an accumulator with 18 fraction bits below its 8.4
position. The velocity, in 8.4 pixels a period, is added in every cycle after
a left shift of 18 - REPORT_K, so the centre moves by exactly the velocity in
a period of 2^REPORT_K cycles. At a measured report the centre is moved by the
difference between the measured mean and the centre captured at the middle of
that period, which keeps the centre on the marker although the mean belongs to
mid-period and the divider takes time.

The divider needs about 13 cycles for each of the four divisions of a slot, so
12 slots take about 650 cycles (16, the largest setting, about 900), inside the shortest report period of 2,048
cycles (REPORT_K = 11).

Configuration
-------------

The code table and the settings live in ``cfg_regs`` in the west column, so
they survive a power cycle of PD_TRK. ``trk_core`` keeps its own copy of the
40 settings that tracking uses (CTRL to DECAY_PERIOD, WIN_MIN and WIN_MAX)
next to the classifiers and slots. The copy is loaded over two write ports of
23 bits each (valid, a 6-bit setting address and 16 data bits), one for each
lane. A lane's write leaves on its port one edge after the register takes it,
so a write sampled at edge n reaches the copy at edge n+3 and the sub-blocks'
own copies at edge n+4, inside the window of the interface specification.
While the PD_TRK reset is asserted every setting is marked, and after its
release an idle port sends the marked settings, the lowest on port 0 and the
highest on port 1, two a cycle. The copy is whole 20 cycles after the reset
release, long before the 512-cycle clear sweep ends and the clamps open.

The ports replace the whole code table as wires into PD_TRK. With the table
itself crossing, about 560 nets left the always-on rows at one place and the
first global route overflowed there (see the run record of the first routing
pass).

Power domains
-------------

PD_TRK holds every SRAM, both bank kinds, the classifiers, the tracking
cluster and the memory test. PD_AO holds the port registers, the
configuration, the bypass, the sequencer, the PD_TRK clock gate and reset, and
the clamps. The power intent is in the project's UPF.

Nets are classified by their driver. A net driven from PD_TRK is switched up
to its clamp and is buffered only in PD_TRK rows. A PD_AO net with loads in
both domains is split at its source in always-on rows, so each PD_TRK branch
is a net of its own: the E0 lanes have two register copies, and scan_en and
the PD_TRK reset have their own branches.

The always-on rows form a U round PD_TRK (west column, south band, east
column), and the synchronized reset and the always-on scan enable reach all of
it, about 1,500 loads each up to 5 mm apart along the U. Each gets a spine of
buffers along the middle of the U, one every 400 um both ways from its source,
with leaf buffers for runs of 8 loads and branch buffers so that no buffer
drives more than 8. The reset's recovery at slow is then met with the
configuration registers beside the synchronizer; as one repair-buffered chain
it missed by 4.62 ns (see the run record of timing closure).

The clamp enable comes from one register of the sequencer, so every clamp
input switches in the same cycle. A fall of ``pwr_good`` reaches that
register through the two-flop synchronizer. The clamps are therefore closed
three edges after the fall, and the integration note asks for 40 ns of lead
before VDD_TRK leaves its range.

The output port takes a tag only when the clamps were open in the cycles that
end at the word's E1 and E7 edges. The E0 copy that feeds PD_TRK marks a word
valid under the first of these conditions, with the sequencer's next state
deciding it, so an event that the clamps will turn into OFF at the start of
READY never reaches the interval banks. The clear sweep ends a few cycles
before the clamps open, and without this rule such an event would write a
record after the clear.

Clocks and resets
-----------------

``clk`` enters on the west edge and is timed as clk_core (7.843 ns) in the
func mode and clk_shift (40 ns) in the shift mode. Both domains take one
clock, balanced across them, because E0 to E1 and E6 to E7 cross between the
domains every cycle. The clock structure is planned and built ahead of the
tree builder:

================ ==========================================================
Part             Built as
================ ==========================================================
root             a 16-unit buffer in the west column at the clock port's
                 height
west tap         an 8-unit buffer beside the root, for the west column and
                 the south band
east tap         an 8-unit buffer in the east column, fed by one wire from
                 the root straight across the central band on Metal5, with
                 double spacing and no buffer over PD_TRK
clock gate       the PD_TRK clock gate (a kit integrated clock gate with a
                 test enable) at the PD_TRK edge beside the root
PD_TRK spine     a 16-unit buffer behind the gate drives one 16-unit buffer
                 in each of the three macro corridors, and each of these
                 drives an 8-unit tap in each of the three channels
taps             eleven in all; every register and memory clock pin goes to
                 the tap of the region that holds it
================ ==========================================================

The tree builder builds one tree below each tap with a skew limit of
0.15 ns. The memory clock pins are built about 0.7 ns ahead of the register
tree (the memory lead, within 0.2 ns), because the SRAMs give read data 6.4
to 7.0 ns after their clock at slow. The taps are then balanced by 2-unit
buffers at their inputs until every tap's mean register arrival lies within
0.06 ns of the latest tap, once on placement estimates in the clock tree
stage, and again in the ECO stage on the extracted routed wires with
sign-off's capacitance at slow, where each round routes the padded nets
again.

``rst_n`` is asserted asynchronously and released through a two-flop reset
synchronizer. The PD_TRK reset is asserted asynchronously by ``rst_n`` and
by the sequencer, and released by the sequencer.

Floorplan
---------

The outline is fixed at 2991.36 x 1995.84 um (5.970 mm2), a rectangle of 3:2
width to height. It was sized at RTL freeze for 63% starting utilization. The
standard cells of that netlist after the scan swap (1.855 mm2 with 16,105
flops) and the 16 macros (1.839 mm2) take 3.694 mm2, so the core must hold
3.694 / 0.63 = 5.863 mm2. A 3:2 core of that area in whole rows and sites is
522 rows of 3.78 um by 6,190 sites of 0.48 um (2971.20 x 1973.16 um), and the
core margins of 10.08 um and 11.34 um give the outline.

The outline is an input of the floorplan and is stated once in the flow
settings. The floorplan stage reports the starting utilization that results
and stops if the cells and macros take more than 72% of the core, the ceiling
for the placed design.

================ ==========================================================
Region           Place
================ ==========================================================
PD_AO west       column 160 um wide, full height: input ports,
                 configuration, sequencer, PD_TRK clock gate
PD_AO east       column about 80 um wide, full height: clamps, output
                 ports, report slice
PD_AO south      band about 40 um high, full width: bypass, joining both
                 columns
PD_TRK           the rest, one rectangle touching the north edge
================ ==========================================================

PD_TRK holds four macro rows. Row 1 at the north edge stands in R0 with its
pins facing south, row 2 in MX faces it across a channel, and rows 3 and 4
repeat the pair at the south. The central band between rows 2 and 3 holds the
classifiers, the slots and the divider. Each row holds two interval banks on
its west side and two vote banks on its east side, with corridors of about
120 um. Such a row needs 2 x 784.48 + 2 x 416.64 um plus three corridors, about
2,760 um, so with the always-on columns the die must be at least about
2,960 um wide. A narrower outline takes three macros a row and puts the
remaining vote banks in a row of their own.

The n-wells of the two domains are on different nets, VDD_AO and VDD_TRK, and
the kit's rule NW.b1 asks for 1.8 um of p-well between such n-wells. A cell's
n-well reaches up to 0.3 um past its sides, so the columns' rows stop 2.88 um
(six sites) short of the PD_TRK rows, which leaves at least 2.28 um between
the n-wells. Beside the south band, whose rows are always-on too, the
columns' rows reach the band's rows, and an empty row stands between the band
and PD_TRK. The always-on grid's boxes end 1.92 um from PD_TRK, so above the
band the columns' Metal1 rails reach 0.96 um past their rows. ``make
drc-cut`` runs the kit's main and maximal DRC decks in deep mode on cut-outs
along these edges and fails on any marker in them.

Pins: events, clock, reset and power control enter on the west edge, outputs
and ``rpt_ready`` on the east edge, and scan and test pins on the south edge.
Signals route on Metal1 to Metal5.

The constant pins are tied in their own domain. The macros' tied pins
(A_DLY, A_BM and A_BIST_BM, 129 on an interval bank and 65 on a vote bank,
1,552 in all) and every other constant pin get tie cells of their own, at
most 8 pins a tie (the cells' Liberty fanout limit), with a macro's pins taken
in order along its edge, so each tie serves a short stretch of one macro from
the PD_TRK rows beside it and no constant net crosses a domain.

Spare cells
~~~~~~~~~~~

Groups of spare cells in both domains allow a functional change in the
metal layers alone. A group holds two sg13g2_inv_1, two sg13g2_nand2_1, two
sg13g2_nor2_1, one sg13g2_a21o_1, one sg13g2_mux2_1 and two sg13g2_dfrbp_1
flops with reset (175.9 um2), and three sg13g2_tielo cells that hold its 22
inputs low, at most 8 pins a tie. The outputs are left open. The flops are
spare flops, a class of their own outside the scan target: plain flops added
after the scan stitch, on no chain, with D, clock and reset tied low in
their own domain, so each holds 0.

About 1% of each domain's standard-cell area goes to spares. PD_TRK's cells
take 1.883 mm2 on the routed layout of 1.1, so its 108 groups (19,000 um2,
1.01%) stand on a grid of 12 columns by 9 rows over PD_TRK. PD_AO's cells take
0.157 mm2, but its rows run about 7,000 um along the west and east columns
and the south band, so its 13 groups (2,290 um2, 1.45%) are set by distance
rather than by area: four along each column and five along the band.

Grid points fall on macros and on crowded rows. Each group therefore goes
to the nearest 40 um bin of its domain that has twice the group's area free,
and each of its cells, widest first, takes the free span of a row nearest
that bin. Every row of PD_TRK then lies within 250 um of a group's centre,
and every always-on row within 300 um (244 um and 280 um on the 1.2 layout),
which the floorplan check holds. The spares are placed after the
placement's last legalization and are fixed from then on. The gates and
ties are marked dont-touch, so no repair removes or resizes them. The flops
are not, since a dont-touch flop stops the clock tree builder, and with a
tied clock a flop has no timing path that a repair would touch. The names
follow ``spare_gNNN_KIND_K`` (``u_trk/`` first in PD_TRK), and the hand-off
views list every spare with its cell, domain and location.

Power grid
----------

Metal1 rails follow each row with its own domain's supply. Metal5 straps run
east to west across both domains and over the macros, where they join the
SRAM supply pins on Metal4. TopMetal1 straps run north to south. VDD_TRK has
three taps on the north edge and three on the south edge over the middle third
of the width, each with a VSS tap beside it, and VDD_AO has one tap at each end
of both edges. Taps are TopMetal1 pins at the die edge, sized for the chip's
TopMetal2 straps and spaced for the TM2.bR rule (5 um between TopMetal2 lines
wider than 5 um that run side by side for more than 50 um).

Decoupling
~~~~~~~~~~

Decap cells (sg13g2_decap_8 and sg13g2_decap_4) stand in the row gaps of
both domains, each in its own domain's rows and on its own rail. They are
placed after the routing stage's last legalization and before detailed
routing, so that the router sees their Metal1 supply shapes, and they stay
fixed through the ECO stage, which removes and refills only the fill cells.
Abutted to every cell that the flow places, in both row orientations, they
break none of the kit's main or extra rules (see the run record of the decap
probe).

On the workload PD_TRK draws 150.89 mW from VDD_TRK, 0.99 nC in each
7.843 ns cycle, and PD_AO 16.77 mW, 0.11 nC a cycle. Holding a rail within 5%
of 1.20 V over one cycle's charge, with none of it from the grid within the
cycle, would take 16.4 nF on VDD_TRK and 1.8 nF on VDD_AO. The free sites
hold less than that, so the room that the ECO stage needs sets the amount:
decap takes every free span of a row except its last 8 sites (3.84 um, the
width of sg13g2_buf_4), which stay open for the buffers and larger cells of
the ECO repair (about 230 buffers and 340 resized cells on 1.1). On the 1.2
layout that gives 0.819 mm2 of decap in PD_TRK (61,735 decap_8 and 4,874
decap_4) and 0.369 mm2 in PD_AO (28,679 and 701), counted on the ECO DEF. The routed check fails an
ECO layout with less than 0.75 mm2 in PD_TRK or 0.33 mm2 in PD_AO.

Fill
----

The block is delivered filled on the layers that it owns and that its own
shapes leave under the kit's density minimum of 35%: Activ and Metal1 to
Metal4. Metal5, TopMetal1 and GatPoly are within their ranges without fill,
and TopMetal2 is the chip's. The fill step draws the fill into the GDS alone,
in the design's top cell, on the kit's filler datatypes:

================ ==========================================================
Clearance        Value
================ ==========================================================
outline          0.42 um inside on Metal1 to Metal4 and 1.1 um on Activ,
                 so that chip wiring at minimum spacing outside the LEF
                 obstruction meets the fill rules
clock wires      2.5 um on the same layer and on the layers just above and
                 below, drawn on the kit's nofill datatypes over every
                 clock wire; the clock port's net counts as a clock net
edge pins        the margin from the opening that the LEF obstruction
                 leaves around each pin, 0.6 um beside the pin
macros           2 um
taps             3 um
guarded nets     1.0 um on the same layer and on the layers just above
                 and below, drawn on the nofill datatypes like the clock
                 keep-out
other shapes     the kit's fill rules
================ ==========================================================

The guarded nets are the nets of 100 um or more on the worst path of every
endpoint that ends within 0.20 ns of setup at slow, as the ECO stage reads
it (capacitance scaled by 1.12). Fill near a long, weakly driven net adds to
its load where the routing around it is sparse, so that the loss with fill
gathers on a few paths. On the 1.2 layout the fill without guard, held as
grounded metal, took setup at slow from +0.160 to +0.042 ns and the worst
net to 91.6% of its capacitance limit; with 626 guarded nets it reads
+0.121 ns and 89.2%.

Metal2 to Metal4 take solid fill cut into pieces of at most 5 um, and Activ
and Metal1 squares and bars on grids. The chip's density windows may fall
anywhere over the block, so the density check holds every 800 um window at
each 40 um offset inside the outline to the kit's window range, as well as
the kit's own windows on its 400 um grid. Fill is floating metal, which the timing of the DEF does not
see, so its effect is measured on an extraction that holds the fill as
grounded metal, which bounds its effect on setup and on the limits.

Budgets
-------

========================= ================================ ====================
Budget                    Figure                           Basis
========================= ================================ ====================
static drop               1.6% of 1.2 V (19.2 mV) on each  2% at 1.25 times the
                          rail at the workload power       power, since static
                                                           drop is linear in
                                                           current
period after uncertainty  7.843 - 0.25 = 7.593 ns          clk_core
SRAM read path            about 1.0 ns of room at slow     clock-to-output up
                                                           to 6.66 ns, 6.99 ns
                                                           with the 5% derate,
                                                           less the 0.7 ns
                                                           early SRAM clock
SRAM input hold           1.05 ns at slow, 0.41 ns at      the early SRAM clock
                          fast, less the 0.7 ns lead       removes most of the
                                                           hold fix
input ports               7.593 - 3.1 = 4.49 ns to E0      port registers at
                                                           the west edge
tag outputs               7.593 - 3.5 = 4.09 ns from E7    port registers at
                                                           the east edge
report outputs            7.593 - 3.9 = 3.69 ns from the   slice at the east
                          slice                            edge
tag path E6 to E7         one cycle for about 2 mm of      clamp and join only
                          wire
busy events               at most 2% of ON events          bench_busy_pct
sustained rate            2 words a cycle                  bench_words_per_cycle
========================= ================================ ====================

Layout margins
--------------

The locked limits are sign-off's. The layout keeps these margins on top,
which the project's own scripts and sign-off's reports measure:

=============================== ==============================================
Margin                          Target
=============================== ==============================================
setup, slow, func               at least +0.10 ns
hold, fast, func and shift      at least +0.05 ns
register clock spread, slow     at most 0.30 ns on sign-off's extraction with
                                fill
memory lead                     about 0.7 ns
capacitance and slew            every net at most 90% of its capacitance limit
                                and every pin at most 90% of its slew limit,
                                at slow on sign-off's extraction
density                         the block's own layers within the kit's
                                density rules
=============================== ==============================================

The ECO stage aims its repair at these margins plus what its own reading
still leaves above sign-off's. It extracts with the kit's rules and sets the
cut layers to the technology's resistance, as sign-off does. Setup and limits
are repaired on the capacitance scaled by 1.12, sign-off's scale at slow, on
which the router reads setup at most 9 ps above sign-off over the worst 1,000
endpoints, so the setup aim is 0.10 + 0.009 = 0.11 ns. Hold is repaired on the
nominal capacitance, on which the router reads hold up to 49 ps above
sign-off at fast, so the hold aim is 0.05 + 0.049 = 0.10 ns.

Fill adds capacitance to the wires beside it, which is taken as a factor of
1.05 on the routed capacitance. On the 1.1 layout an extraction that holds
the fill (solid on Metal2 to Metal4) as grounded metal gave the median net
1.7% more and the 90th percentile 8.6% more, above the factor, and the worst
net and pin stayed at 87.7% and 89.8% of their limits. A net that reaches 90% of its limit at slow after fill may thus
reach 0.90 / (1.12 x 1.05) = 76.5% of it on the nominal extraction, a margin
of 23.5%. The ECO stage reads the scaled capacitance, on which the same margin
is 1 - 0.90 / 1.05 = 14.3%, for both capacitance and slew, since a pin's slew
follows the load that it drives. A last limit pass holds the margins after
the timing rounds, and timing is read again after it.

Size
----

``NUM_SLOTS`` sets the number of track slots, which is also the number of
codes tracked at once, within 6 to 16. A slot costs about 3,000 cells after
synthesis. The first synthesis gave 115,427 cells at 16 slots, 107,276 at 13
and 103,411 at 12, so ``NUM_SLOTS`` is 12, the count nearest the estimate of
105,000 cells. The planned size is therefore about 103,000 cells, of which
about 97,000 lie in PD_TRK. The sixteen codes of the table are all
classified and voted, but at most twelve are tracked at once.

With the tracking settings moved to their own ports, synthesis gives 105,317
cells at 12 slots.

RTL freeze
----------

The RTL is frozen from commit ``e4d8ee2``. The first whole sign-off run on the
routed layout found no function fault, and its open timing items are
answered in the layout first. An RTL change after the freeze names, in its
commit, the sign-off report, review row or failing test that calls for it.
