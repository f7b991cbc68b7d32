First routing pass
==================

The first pass took the placed design of the trial netlist through the clock
tree, global and detailed routing and the GDS merge. Global routing of the
floorplan as it stood did not close, and four runs at the placement and
global-route stage found the causes before detailed routing was started.

Congestion
----------

The first global route, on the placement of the trial netlist, overflowed in
the south-west of the die: 7% of the die over the capacity that detailed
routing can fill, up to 213% at (893, 72) um in the south band. Cells of the
configuration unit had been placed there in a cluster of about 480, and the
whole code table (240 + 240 bits) crossed from them into the switched
domain's local copy, about 560 nets leaving one spot of the always-on band.

Four changes followed, each from what the congestion report and the cell
counts by region showed:

1. The code table no longer crosses. ``trk_core`` keeps its own copy of the
   40 settings, loaded over two write ports of 23 bits and replayed after
   its reset (specification, section Configuration).
2. The inner macro rows face the central band. With rows 2 and 3 facing the
   outer rows, the bank units of eight macros sat in each channel, and every
   one of their nets to the classifiers crossed an inner row through the
   corridors; 765 nets crossed row 3 against about 1,000 vertical tracks.
   Now only the outer rows' units sit in the channels.
3. The input ports and the configuration stay in the west column beside the
   central band, in a placement group. The group was first made before the
   scan swap, which replaces every flop, so the flops had left it and the
   configuration flops were pulled towards the south band by their shared
   clock, reset and scan nets; the group is now made after the swap.
4. The west column is 160 um wide, so that the configuration (58,000 um2)
   is not packed into a strip 98 um wide.

After these, the first global route of the same flow had no gcell edge short
of tracks (7% of the die over 115%, up to 148% near the corridor between
interval banks 4 and 5). A second global route after a full timing repair
at global-route parasitics overflowed again (1,100 edges short, up to 198%
in the south-west), because the repair added about 12,000 buffers and 5,800
hold cells. The repair at that stage was taken out; repairs run at placement
and after the clock tree.

The layer adjustments of 0.65 on Metal2 and 0.5 on Metal3, which shorten
detailed routing where there is room, gave 18,178 overflowing gcell edges on
the first placement against 5,208 at 0.05; the flow uses 0.25, 0.2 and 0.1.

Clock tree
----------

The memories' clock pins were aimed 0.7 ns ahead of the register tree by a
set latency that the tree builder turns into built skew. The project's clock
report on the built tree (``make clocks``, slow corner, placement
parasitics) reads:

================================= =============
Figure                            Flow run on d3ea538
================================= =============
register insertion                3.305 to 4.041 ns
register skew, both domains       0.736 ns
PD_TRK mean against PD_AO mean    +0.026 ns
memory clock lead                 0.707 ns
================================= =============

The lead is on target. The skew of 0.736 ns comes from a few always-on
registers far from the rest (the latest at 4.041 ns against a PD_AO mean of
3.492 ns) and is not yet understood.

Routing
-------

Detailed routing on Metal2 to Metal5 took about 9 minutes on 8 threads and
left 3,648 violations, all cut spacing and cut shorts on TopVia1 in the south
band: the band's own TopMetal1 vias overlapped the vias that the grid had
already put where a column's TopMetal1 strap crosses the band, once the west
column was widened. The band's vias now skip the places that hold a grid via.
Signal routing itself closed: the run on the same floorplan before that
change ended with no violation.

Timing at the routed stage (global-route parasitics, slow, propagated clocks)
was WNS -1.66 ns, TNS -814 ns, hold -0.48 ns. The worst setup paths at the
clock tree stage were the release of the always-on reset into the
configuration registers (recovery, -2.52 ns), where the placement repair had
built a chain of about 30 buffers with one unbuffered wire of 0.82 pF and
3.4 ns; the clamp enable into the read-back mux (a buffer driving 0.51 pF
over about 3 mm); and the E0 lanes into the interval banks' entry registers.
All three are long wires that the slew-driven repair left unbuffered; the
repairs now cut wires longer than 600 um.
