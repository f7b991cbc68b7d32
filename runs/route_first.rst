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

================================= =================== ===================
Figure                            Flow on d3ea538     Flow on fd8a194
================================= =================== ===================
register insertion                3.305 to 4.041 ns   2.898 to 3.397 ns
register skew, both domains       0.736 ns            0.499 ns
PD_TRK mean against PD_AO mean    +0.026 ns           +0.058 ns
memory clock lead                 0.707 ns            0.728 ns
================================= =================== ===================

The lead is on target. The skew comes from a few always-on registers far
from the rest (on d3ea538 the latest at 4.041 ns against a PD_AO mean of
3.492 ns); its cause is not yet found. Sign-off's clocks check, which
measures slew and the arrivals at the port registers, passed on fd8a194.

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

Sign-off
--------

The first whole ``signoff run`` was made on the layout of d3ea538 (with the
3,648 grid via violations). It found the missing port buffers (72 ports),
hold at fast into the memories' BIST inputs (-0.07 ns), clock slew at typical
(152 ps on six pins against 150) and the electrical limits; these led to
commit fd8a194. The second was made on the layout of the CI flow of fd8a194.
Its report begins:

::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  crossings    5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer108137/X 314.7 fF (at most 300)
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    ERROR mutants      0 of 1 items passed
            fail recovery/func/slow_1p08V_125C: -4.6189 ns, u_rst_sync/u_stage2/Q to u_cfg/win_max_q[167]/RESET_B; 457 of 16105 endpoints miss
            fail setup/func/slow_1p08V_125C: -1.8978 ns, u_trk/g_ibank[7].u_ibank/res_valid[0]/Q to u_trk/classify_code[0]/D; 1464 of 34119 endpoints miss
            fail output_setup/func/slow_1p08V_125C: -0.37464 ns, u_trk/g_ibank[0].u_ibank/entry_data[103]/Q to scan_out[2]; 2 of 153 endpoints miss
    PASS  corners      12 of 12 items passed
    PASS  grid         9 of 9 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           3 of 3 items passed
    PASS  rtl          6 of 6 items passed

Hold now passes at fast in both modes, the port buffers are in, and the
clocks check passes. The reset release got worse (-0.74 to -4.62 ns): the
placement repair still strings the always-on reset through a chain of
buffers, and the configuration, now in the west column, is its far end. The
setup misses are the E4 results of the interval banks, spread over four
macro rows, into the classifier in one cycle. Both are open in
signoff/pending. The mutants check stops before drawing a mutant: on the RTL
as Yosys reads it, the interval bank drops a write to a part-select with a
variable offset, so the bench fails with every record reading empty. The
kit's DRC deck with its extra rules runs on one core and had not finished
when this record was written, so drc and lvs of this layout are not recorded
here (lvs passed on d3ea538's layout).

Settings moved between the runs, with the route-stage estimates: a slew and
load repair after global routing cost 4 ns of setup (reverted); a 600 um
limit on unbuffered wire made the repair string the weakest buffers and cost
4 ns (reverted). The global-route estimates of setup moved by 3 ns between
flows that differ only in such settings, so each change was judged at
sign-off where the time allowed.
