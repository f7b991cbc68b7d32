# Adana-MTK

Adana-MTK is the active-LED marker identifier and tracker of an event-vision
positioning chip, built in IHP SG13G2 as one flat level (`adana_mtk`) at
127.5 MHz. It takes two lanes of 32-bit sensor words, tags every ON event with
the code of the blinking marker that produced it, tracks up to twelve markers
and reports their positions. Every word leaves on the east side exactly 8
cycles after it entered. The tracking logic, with all 16 SRAMs, sits on a
switched rail (VDD_TRK). Ports, configuration, a bypass and the power
sequencer stay on the always-on rail (VDD_AO).

![routed layout](doc/images/adana_mtk_routed.png)

The picture is the routed layout of main, run f8 (the ECO DEF of its record
run, SHA-256 `41b7c3a8...`, drawn by flow/picture.tcl at a width of 900);
doc/images/spares_decap.png shows a part of its central band
with a spare group in green and the decap in yellow (`make picture`). The
fill step draws into the GDS alone.

**Release 1.2 passed sign-off and was released, but its GDS breaks the
kit's rule NW.b1.** `make signoff SIGNOFF_ARGS=--release` on a fresh clone
of `5c2e47d` (tag `v1.2`) printed `SIGNOFF PASS adana_mtk: 31 passed; not
applicable: frozen, levels, faults` in 74 minutes, with nothing pending, and
its record run (`make signoff SIGNOFF_ARGS=--record` on a fresh clone of
`107dcd0`) passed the kit's main and extra DRC rules on the same GDS
(runs/release_1.2.rst). At PD_TRK's west and east edges, though, the
n-wells of VDD_AO and VDD_TRK stand 1.44 um apart, against the 1.8 um that
NW.b1 asks between n-wells of different nets: `make drc-cut`, the kit's
main deck in deep mode on cut-outs along the domain edges, finds 178
markers on the west edge and 209 on the east (runs/nwell_gap.rst). Sign-off's
drc check did not show them. Releases 1.1 (`dfde190`, tag `v1.1`) and 1.0
(`8598de0`, tag `v1.0`) were built with the same 1.92 um gap between the
rows of the two domains; `make drc-cut` was not run on their GDS.

**Main holds the corrected layout, run f8, signed off but not released**:
its record run (`make signoff SIGNOFF_ARGS=--record` on a fresh clone of
`f3c7748`) printed `SIGNOFF PASS adana_mtk: 30 passed; not applicable:
frozen, levels, faults, record`, with the kit's main and extra DRC rules,
and `make drc-cut` passed on its GDS. The project's own slew margin target
(90% of each pin's limit at slow) is missed on one SRAM address pin, at
93.1% (runs/nwell_gap.rst, section Record run).

## Main

Main keeps the RTL, the outline, the limits and the power grid of 1.2 and
changes the layout:

- the always-on columns' rows stop 2.88 um short of the PD_TRK rows, which
  leaves at least 2.28 um of p-well between the n-wells of the two domains;
  beside the south band they reach the band's rows (specification, section
  Floorplan; design review, row V1);
- the ECO stage's hold round repairs the data inputs with 0.15 ns more
  margin, which the integration top needed on the new clock tree of the west
  column (runs/nwell_gap.rst, section Integration top);
- `make drc-cut` runs the kit's main and maximal DRC decks in deep mode on
  cut-outs along the domain edges and fails on any marker there, and `make
  drc-cut-bad` sees it fail on the rows 1.92 um apart; both are in CI.

| What | Where |
|---|---|
| layout | run f8 (`12bdec4`): the rows of the two domains 2.88 um apart, the data inputs' hold repaired with 0.15 ns more margin (runs/nwell_gap.rst) |
| record run | `f3c7748`, SIGNOFF PASS, 30 passed, drc with the kit's extra rules; `make limit-ratio` failed on one pin (runs/nwell_gap.rst, section Record run; figures in runs/signoff.csv) |
| LEF, Liberty of both modes, SDCs, UPF, pin, scan and spare tables | views/ (committed; written from f8, rebuilt equal by the record run) |
| GDS (filled), DEF, netlists, SPEF at three corners | build/views/ after `make views`; GDS SHA-256 `98fe312d872e0a0622e5cae31d6b2bfcd8d4744f1a87bf76b51a0f94ea6e804b`, written by the record run and by CI |
| review row V1 | doc/design_review.rst |

Figures of f8 from its record run, against release 1.2's record run:

| Figure | Release 1.2 | Main (f8) |
|---|---|---|
| clk_core setup, slow | +0.160 ns | +0.203 ns |
| hold, fast, func and shift | +0.083 ns | +0.091 ns |
| shift: recovery, slow; `scan_en` setup | +11.799 ns; +13.799 ns | +12.305 ns; +13.457 ns |
| port skew, func, slow | 0.114 ns | 0.092 ns |
| drop at the workload, VDD_AO, VDD_TRK, VSS | 0.28%, 0.89%, 0.83% | 0.31%, 0.83%, 0.87% |
| power at the workload | 167.64 mW | 159.36 mW |
| busy ON events; words a cycle | 0.407%; 2.000 | 0.407%; 2.000 |
| DRC (main and extra rules); LVS | 0 errors; 11 of 11 | 0 errors; 11 of 11 |
| `make drc-cut` | NW.b1 at 387 places | passes |
| decap, PD_TRK and PD_AO | 0.819, 0.369 mm2 | 0.834, 0.365 mm2 |
| spare reach, PD_TRK and PD_AO | 244, 280 um | 243, 298 um |
| worst capacitance and slew ratio, slow (target 90%) | 86.3%, 84.4% | 86.0%, 93.1% (missed) |
| lowest Metal2 window at any 40 um offset | 25.07% | 25.18% |
| mutants | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |

The drop at 1.25 times the workload, the power figures by rail, the current
density and the timing with fill were not measured on f8.

## Release 1.2

1.2 keeps the RTL, the outline and the limits of 1.1 and adds what a chip
needs from the block:

- decap in both domains, placed before detailed routing and kept by the ECO
  stage, 0.819 mm2 in PD_TRK and 0.369 mm2 in PD_AO, with a route check of
  the amount (specification, section Decoupling);
- 121 groups of spare cells, 1,210 gates and flops, for metal-only changes,
  with the spare table among the views and a check that fails if a spare
  moved, vanished or gained a load (section Spare cells);
- Liberty views of both modes at slow and fast, `scan_en` timed in shift
  against its tester budget, no arc on `rst_n` or `pwr_good`, and an
  integration top that drives and captures the scan ports;
- the chip's power figures: leakage of each rail, VDD_AO with VDD_TRK off,
  the charge of VDD_TRK at power-up, and current density of every strap,
  rail and via array (integration note, section Power figures);
- fill that keeps off the long nets of the paths nearest the setup margin
  (section Fill), which brings setup with fill back over its margin.

| What | Where |
|---|---|
| layout | run f6 (`96db3c9`): f4 (`c3d0274`) with the decap that the routed repair laid removed (runs/closure_1.2.rst) |
| record run | `107dcd0`, SIGNOFF PASS, 30 passed, drc with the kit's extra rules (runs/closure_1.2.rst, section Record run; figures in runs/signoff.csv) |
| release run | `5c2e47d` (tag `v1.2`), SIGNOFF PASS, 31 passed, record 19 of 19 (runs/release_1.2.rst) |
| LEF, Liberty of both modes, SDCs, UPF, pin, scan and spare tables | views/ at tag `v1.2` (written from the 1.2 layout, rebuilt equal by both runs; views/ on main holds main's) |
| GDS (filled), DEF, netlists, SPEF at three corners | build/views/ after `make views`; GDS SHA-256 `9a542319a8671b3e8524b5b2dd46d8ef34830500e8f5b01199192376eaa49065`, written by the record and release runs |
| review rows U1 to U5 | doc/design_review.rst |

## Release 1.1

1.1 keeps the RTL, the outline and the limits of 1.0, and changes the layout:

- the clock of both domains comes from a planned trunk and PD_TRK spine with
  eleven taps, balanced on placement estimates and again on the routed
  wires (specification, section Clocks and resets);
- every constant pin is tied in its own domain, a macro stretch by ties of its
  own;
- the ECO stage repairs on sign-off's cell views, cut resistance and slow
  capacitance, toward the margins of the specification (section Layout
  margins);
- Activ and Metal1 to Metal4 are filled, Metal2 to Metal4 with solid fill
  (section Fill), and a check runs the kit's density rules on the GDS and
  holds every 800 um window at 40 um offsets to the kit's window range;
- the floorplan's drop estimate solves the grid at the technology's
  resistances and judges no budget.

| What | Where |
|---|---|
| record run | `2e6094b`, SIGNOFF PASS, 30 passed (runs/closure_1.1.rst, section Record run; figures in runs/signoff.csv) |
| release run | `dfde190` (tag `v1.1`), SIGNOFF PASS, 31 passed, record 19 of 19 (runs/release_1.1.rst) |
| LEF, Liberty, SDCs, UPF, pin and scan tables of 1.1 | views/ at tag `v1.1` (views/ on main holds those of 1.2) |
| GDS (filled), DEF, netlists without and with supply pins, SPEF at three corners | build/views/ after `make views`; GDS SHA-256 `096e9ac4f35e5f3616e2617108f9dc6decb8b0d387a516feb6443ebeab1ad1fd`, written by the release run and twice before on e1 |
| integration note | doc/integration.rst |

## Release 1.0

1.0 is commit `8598de0` (tag `v1.0`): `make signoff SIGNOFF_ARGS=--release`
on a fresh clone of it printed `SIGNOFF PASS adana_mtk: 31 passed; not
applicable: frozen, levels, faults` in 72 minutes (runs/release_1.0.rst).
Run `make signoff` or `make views` on `v1.0` to rebuild it. 1.0 has no fill,
and its margins are those of the 1.0 column below.

## Targets

The 1.1 column is release 1.1's record run (`2e6094b`) unless its row says
otherwise; main's layout, run f8, has its figures in section Main. The 1.2 column is release 1.2's record run (`107dcd0`, on run
f6's layout; runs/closure_1.2.rst, section Record run) and the project's
checks in it, unless its row says otherwise. Release 1.0's figures are in
runs/release_1.0.rst.

| Target | Specification | 1.1 | 1.2 | Run of the 1.2 figure |
|---|---|---|---|---|
| clk_core setup, slow corner | 7.843 ns | +0.182 ns | +0.160 ns | sign-off slack, func, slow (record run) |
| clk_core hold, fast corner | 0 ns | +0.079 ns | +0.083 ns (func and shift) | sign-off slack (record run) |
| clk_shift, shift mode | 40 ns | setup +12.618 ns, hold +0.079 ns | setup +11.799 ns (recovery), hold +0.083 ns; `scan_en` timed: setup +13.799 ns, hold +0.272 ns | sign-off slack, shift (record run) |
| port budgets | limits file | met; port skew 0.129 ns | met; port skew 0.114 ns of 0.5 | sign-off slack and clocks (record run) |
| electrical limits | Liberty slew, load and fanout | met | met | sign-off electrical (record run) |
| static drop at 1.25 times the workload | 2% a rail | VDD_AO 0.28%, VDD_TRK 1.00%, VSS 1.12% | VDD_AO 0.35%, VDD_TRK 1.11%, VSS 1.04% | `tests/tap_currents.py` on sign-off's ir (record run); sign-off holds 1.6% at the workload (0.28%, 0.89%, 0.83%) |
| power | workload activity | 167.66 mW | 167.64 mW; VDD_AO 16.46, VDD_TRK 151.23 mW at typical | sign-off power (record run); `make power-figures` (s1) |
| busy ON events | at most 2% | 0.407% | 0.407% | sign-off bench `workload` (record run) |
| sustained rate | 2 words a cycle | 2.000 | 2.000 | the same |
| outline | 3:2, 63%, die area at most 5,971,000 um2 | 5,970,276 um2, 63.0% | the same | floorplan stage; sign-off goals (record run) |
| DRC and LVS | kit decks, extra rules included | 0 errors; LVS 11 of 11 | sign-off: main and extra rules 0 errors, LVS 11 of 11, on f6's GDS; but NW.b1 broken at 387 places along the domain edges | sign-off drc and lvs (record run); `make drc-cut` on the same GDS (runs/nwell_gap.rst) |
| decap | specification, section Decoupling | none | PD_TRK 0.819 mm2, PD_AO 0.369 mm2 | `make check-route` (record run) |
| spare cells | specification, section Spare cells | none | 121 groups, 1,210 cells; reach 244 um (PD_TRK), 280 um (PD_AO) | `make check-floorplan`, `make check-spares` (record run) |
| memory BIST | all 16 macros | all 16 pass | all 16 pass | `make gate-bist` (record run) |
| power-cycle simulation | no unknown output, exact latency, tracking resumes | passes | passes: 56 rail collapses, 8 phase offsets | `make gate-power-cycle` (record run) |
| power-down and power-up order | as the requirements state | passes | passes | `make power-order` (record run) |
| crossing report | every inter-domain net clamped, in its rows | 375 nets, 0 exceptions | 374 nets, 162 from PD_TRK through clamps, 0 exceptions | `make crossings` and sign-off crossings (record run) |
| scan | every chain shifts | 10 chains, 16,105 flops | 10 chains, 16,105 flops; 242 spare flops on no chain | `make gate-scan` (record run) |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20; survivor 18 as before | sign-off mutants (record run) |
| hand-off views | LEF, Liberty of both modes, SDC, UPF, tables | rebuilt equal | rebuilt equal | sign-off rebuilt (record run) |
| router violations | 0 | 0 | 0 | route and ECO stages (record run) |

Margin targets of the layout (specification, section Layout margins), the
project's own and none of them a sign-off goal. Figures with fill hold the
fill as grounded metal (`tests/fill_timing.py` against s1, whose routing and
timing the record run repeats).

| Margin | Target | 1.1 | 1.2 | Run of the 1.2 figure |
|---|---|---|---|---|
| setup, slow, func | +0.10 ns or more | +0.182 ns; +0.087 ns with fill | +0.160 ns; +0.121 ns with the guarded fill | sign-off slack (s1); fill timing (runs/fill_diagnosis_1.2.rst) |
| hold, fast, func and shift | +0.05 ns or more | +0.079 ns; +0.099 ns with fill | +0.083 ns; +0.092 ns with fill | the same |
| register clock spread, slow | 0.30 ns or less with fill | 0.179 ns with fill | 0.150 ns; 0.149 ns with fill | fill timing |
| memory lead, slow | about 0.7 ns | 0.797 ns with fill | 0.777 ns; 0.778 ns with fill | fill timing |
| capacitance, slow | every net at 90% of its limit or less | 87.7% with fill | 86.3%; 89.2% with fill | `make limit-ratio` (record run); fill timing |
| slew, slow | every pin at 90% of its limit or less | 89.8% with fill | 84.4%; 88.4% with fill | the same |
| density of the block's layers | within the kit's rules | lowest 800 um window at any offset 25.68% (Metal2) | within; lowest window at any offset 25.07% (Metal2) | `make density` (record run, GDS SHA-256 `9a542319...`) |

## Closed and open

Closed: specification and interface, design review table (rows R, S, T, U and
V), reference model and busy share, Murphi model of one interval bank, the RTL
at full size, the testbench (12 runs, all passing), constraints by mode, UPF,
synthesis, floorplan on a fixed outline, grid, domains, scan swap and stitch,
spare cells, placement, the clock trunk and spine with tap balance, decap,
global and detailed routing with antenna repair, the ECO stage on sign-off's
models, the GDS merge and the guarded fill, the hand-off views of both modes
with their checks and an integration top, the integration note
(doc/integration.rst) with the chip's power figures and the grid's current
density, releases 1.0 (runs/release_1.0.rst), 1.1 (runs/release_1.1.rst) and
1.2 (runs/release_1.2.rst),
equivalence of the synthesized and routed netlists with the RTL in CI, and
the project's own checks (crossing report, scan shift, memory test, power
cycle, four-state reset, power order, power sequence counts, clock report,
route check with the decap amount, floorplan check with the spare flops and
their reach, spare table, decap probe, outline, limit ratios, layer density
at the kit's windows and at every 40 um offset, timing with fill, the lead of
pwr_good, current density, the kit's DRC decks on cut-outs along the domain
edges), each seen to fail on a bad input.
runs/closure_1.2.rst records the 1.2 layout, its sign-off run s1 and its
record run,
runs/fill_diagnosis_1.2.rst the setup loss with fill and the guard,
runs/decap_probe.rst the decap probe, runs/power_figures_1.2.rst the power
figures, runs/views_shift.rst the views of both modes, runs/nwell_gap.rst
the NW.b1 fault of 1.2, the layout runs f7 and f8 and main's record run.

Open:

- Sign-off's drc check passes release 1.2's GDS, which breaks NW.b1 along
  the domain edges: its whole-die run of the kit's n-well rules in deep
  mode executes NW.b1 and reports no marker (`signoff run --only drc` on
  that GDS, runs/nwell_gap.rst); why was not traced. The own check
  `make drc-cut` stands in, on cut-outs along the domain edges only: the
  rules that compare the nets of n-wells are not run in deep mode on the
  rest of the die by the project. signoff/pending lists this as a 'tool:'
  row.
- Slew margin on main's layout (f8): `A_ADDR[8]` of the vote bank
  `u_trk/g_vbank[2]` reaches 93.1% of its limit at slow on sign-off's
  extraction, over the specification's 90% (`make limit-ratio` in the
  record run); sign-off's electrical check passes it. No attempt to mend it
  was made. signoff/pending lists it as row `limit-ratio:slew`.
- The integration note gives release 1.2's figures. Main's layout (run f8)
  was signed off by its record run, but the note's own measurements (taps
  and drop at 1.25 times, power figures, current density, clock arrivals by
  group, the shift timing of `scan_en`, the view check's figures) were not
  taken again on it.
- Density with the guarded fill: the lowest Metal2 window at any 40 um
  offset clears the kit's 25% by 0.18 points (25.18%) on f8's GDS and by
  0.07 points on f6's; a wider guard (1,422 nets) fell under it on f6. The
  scan steps by 40 um.
- Setup with fill rests on grounded fill; floating fill was not modelled,
  and hold with fill is not bounded by it (design review, row T11).
- Mutant 18 (the clock gate's test pin stuck at 1) survives sign-off's draw.
  It shows at no port; `make power-order` catches it.
- The `scan_en` tree is a chain of repair cells that reaches the scan
  enable of its worst path 9.3 ns after the pin at slow; it meets its budget
  at 25 MHz with 13.8 ns to spare (integration note, Limitations).
- Current density is judged against the kit's limits at 105 C, which its
  process specification does not give at 125 C; the power-up charge of
  VDD_TRK leaves out the memories and the n-wells (integration note, Power
  figures). The worst VSS Metal1 rail rose from 47.9% of its limit on 1.1 to
  79.1%: south-band rails carry current sideways to the via stack under a
  south VSS tap; why that current rose over 1.1 was not found.
- `make density`, `make fill-timing`, `make power-figures`,
  `make current-density`, `make check-views`, `make limit-ratio` and `make
  power-good-lead` need a sign-off folder or half an hour and run outside CI.
- The floorplan's drop estimate reads VDD_TRK low, as its power leaves out
  the workload and the clock tree; it judges no budget
  (runs/drop_estimate.rst).

## Hand-off

The chip takes adana_mtk as a hard block: it places the block from
views/adana_mtk.lef, times it from the Liberty of each mode (func, shift) at
slow and fast, lands
TopMetal2 straps on its 16 TopMetal1 taps, switches VDD_TRK and sequences it
through `pwr_off_req` and `pwr_good`. The integration note (doc/integration.rst)
gives every figure and obligation for that: the power sequence in cycles and
the lead of `pwr_good`, the outputs while PD_TRK is off, the taps with their
currents and drop, clock load and insertion, port budgets, scan, the memory
test, the fill and what the chip's fill may do over the block, and the known
limitations. `make views` writes the views from the routed layout into
build/views/: the LEF abstract, Liberty of each mode at slow and fast, each
from a timing session of its own, the netlists without
and with supply pins, the DEF, SPEF at three corners, the filled GDS with its
SHA-256 in manifest.txt, hand-off SDCs for func and shift, the UPF, and the
pin, scan and spare tables. The views give `rst_n` and `pwr_good` no arc, and
the hand-off SDCs state what the chip keeps at those pins. The LEF, Liberty,
SDCs, UPF and tables are committed in views/, written from main's layout
(run f8); those of release 1.2 are at tag `v1.2`.

## Use

Tools needed: the `signoff` command (the project's sign-off), the IHP SG13G2
PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`,
KLayout's Python module, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

Test command (what CI runs, 32 steps, among them the whole flow, the decap
probe, the DRC on cut-outs and every check's bad case; a clean clone of
`af8b178` passed all 32 in 24 minutes with an empty HOME, and rebuilt
main's GDS, SHA-256 `98fe312d...`):

    make ci

`make signoff` rebuilds the layout, writes the views, runs the project's own
checks of the layout, then the whole `signoff run` (output in
build/signoff/whole, 6 jobs) beside `make density`, and then checks the views
against sign-off's extraction, the limit ratios and the lead of `pwr_good`
on it;
`SIGNOFF_ARGS=--record` or `--release` is passed on. Other targets: `make
flow` (synthesis to the filled GDS through the ECO stage, with the floorplan
and route checks), `make views`, `make check-views`, `make integration`,
`make early`, `make function`, `make equiv`, `make crossings`, `make
check-spares` (the committed spare table against the layout), `make
gate-scan`, `make gate-bist`, `make gate-reset`, `make gate-power-cycle`,
`make power-order`, `make sequence`, `make clocks`, `make density` and
`make density-bad` (half an hour each, outside CI), `make drc-cut` and
`make drc-cut-bad` (about 5 minutes each, in CI), `make limit-ratio`, `make
fill-timing`, `make fill-timing-bad`, `make power-good-lead`, `make
power-good-lead-bad`, `make power-figures` and `make current-density` (on a
sign-off output folder, outside CI), `make current-density-bad`, `make
decap-probe` and `make decap-probe-bad`, `make picture` (the placed and routed
layout and the detail of spares and decap), and `make model` (the Murphi
model, outside CI).

## Layout of the repository

- `rtl/` the RTL, one module per file; `tb/` the testbench and its power
  order wrapper
- `doc/` specification, interface, design review, integration note
- `constraints/`, `upf/` timing constraints by mode and the power intent
- `flow/` floorplan, grid, scan, placement, clock tree, routing, ECO, GDS,
  views and report scripts; `tools/` the tool-specific part
- `views/` the committed hand-off views
- `model/` reference model and Murphi model; `runs/` run records
- `signoff/` sign-off configuration, the locked limits and the open items;
  `tests/` the project's own checks, their bad inputs and the integration top
