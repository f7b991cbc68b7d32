Decap cells beside the standard cells
=====================================

The route stage places fill cells only, and its script leaves the kit's decap
cells (sg13g2_decap_4 and sg13g2_decap_8) out on the grounds that they break
Metal1 spacing next to some cells. No run had shown that. The decap probe
(tests/decap_probe.py) checks it for cells that abut, without routing.

The probe
---------

The probe builds a GDS of the kit's cells in rows of 0.48 um sites and 3.78 um
height, with the rows alternating R0 and MX as the flow's rows do. Each cell
under test stands between two decaps of one kind, abutted on both sides, in a
row with decaps of the same kind in full rows above and below, so the supply
rails are shared. Every cell under test appears so for each decap and each row
orientation. The rows are about 200 um long and are padded to one length
with decaps and fill cells. No net is routed and no pin is connected, so only
the cells' own shapes meet.

The cells under test are every core cell of the kit's LEF that the flow's
dont_use list (flow settings) allows, together with the dont_use cells that
the flow places all the same: the scan flops of the scan swap
(sg13g2_sdfrbp_1, _2, sg13g2_sdfrbpq_1, _2) and the kit cells named in the
RTL (sg13g2_slgcp_1). That gives 72 cells, the fill cells, tie cells,
sg13g2_antennanp and both decaps among them. The kit has no tap cells, since
its cells carry their own well and substrate ties. Twelve cells are left out:
sg13g2_dlygate4sd1_1, sd2_1 and sd3_1, sg13g2_ebufn_2, _4 and _8,
sg13g2_einvn_2, _4 and _8, sg13g2_lgcp_1, sg13g2_sdfbbp_1 and
sg13g2_sighold.

The probe runs the kit's run_drc.py on the GDS in deep mode with the main
rules and the extra rules (sg13g2_maximal), on one process of 2 threads.
Density is left out, since the rows are far smaller than the density
windows, and so are antennas, since nothing is routed. Every marker is
reported with its rule, its place and the cells within 0.05 um of it, with
each cell's role (cell under test, left or right decap, decap row, or pad)
and its row. The check fails on any marker, on a cell off the site grid or
overlapping another, on a cell under test that lacks one of its four cases,
and on a deck that wrote no log, did not finish or wrote no report.

Run
---

``make decap-probe`` at commit ``7a34847`` (build/decap_probe/cells, 3 min
52 s). No cell broke a rule::

    decap probe: 72 cells under test, 12 left out as dont_use: ...
    decap probe: 5296 cells in 71 rows, 199.20 x 268.99 um, written to build/decap_probe/cells/decap_probe.gds
    decap probe: 0 markers of the kit's main and extra rules on 5296 cells, abutted and without routing
    decap probe: no rule broken; 288 cases of a cell between two decaps, with the same decap in the rows above and below

========================== ================================= ======= ========
Deck                       Rules                             Markers Time
========================== ================================= ======= ========
main (ihp-sg13g2.drc)      591, M1.b and M1.e among them     0       53.9 s
extra (sg13g2_maximal.drc) 272                               0       163.1 s
========================== ================================= ======= ========

=============== ===================== ===================== =======
Decap           Cells in R0 rows      Cells in MX rows      Markers
=============== ===================== ===================== =======
sg13g2_decap_4  72                    72                    0
sg13g2_decap_8  72                    72                    0
=============== ===================== ===================== =======

The decks ran in KLayout 0.30.8, and the probe read the layout with the
Python module of KLayout 0.30.12. Since no neighbour breaks a rule, placement
needs no padding or filler between a decap and any of these cells.

Bad input
---------

``make decap-probe-bad`` runs the probe on tests/cases/decap_probe_bad, in
which a decap_8 overlaps the last site of an sg13g2_inv_1 between decap rows.
The target passes only if the probe fails and reports M1.b between the
inverter and that decap. At ``7a34847`` the probe found 9 markers, and the
placement check reported the overlap::

    FAIL placement: sg13g2_inv_1 at x 3.360 um overlaps sg13g2_decap_8 at 4.320 um in row 1
    FAIL M1.b at (4.475, 4.870) um: sg13g2_inv_1 (test, row 1 MX, x 3.36), sg13g2_decap_8 (right, row 1 MX, x 4.32)
    decap-probe-bad: the overlapping decap was refused, as it must be

============================== ================================================
Input                          Markers
============================== ================================================
decap_8 over one site of inv_1 M1.b 2, Cnt.b 6, Act.b 1 (main rules)
decap_8 0.10 um off the grid   CntB.a1 14, CntB.b 12 (extra rules), no M1.b
============================== ================================================

The second row is a trial of the same case with the decap 0.10 um right of its
site (placement in build/decap_probe/offgrid, same commit). The decap rows
above and below draw the same shared rails across the 0.10 um gap, so Metal1
stays clean, and only the extra rules on the contact bars in the rails fire.
The committed case therefore overlaps by a site.

Not checked
-----------

The probe places cells only. A decap placed after detailed routing, as the ECO
stage would place it with its refill, stands beside routed wires and the
router's Metal1 shapes at the pins, and that case was not run. Cells mirrored
about their vertical axis were not placed, since the flow runs no step that
mirrors cells. The check runs outside CI.
