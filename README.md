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

The picture is the routed layout of release 1.1 (run e1 of the flow of
`a2a9432`, drawn by flow/picture.tcl); every later flow, the record and
release runs included, writes the same DEF. The fill step draws into the GDS
alone.

**Release 1.1 is signed off and released**: `make signoff
SIGNOFF_ARGS=--release` on a fresh clone of `dfde190` (tag `v1.1`) printed
`SIGNOFF PASS adana_mtk: 31 passed; not applicable: frozen, levels, faults`
in 84 minutes, with nothing pending, and the kit's extra DRC rules passed on
the same GDS (runs/release_1.1.rst).
Its record run, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of
`2e6094b`, printed SIGNOFF PASS with 30 checks passed, drc with the kit's
extra rules among them (runs/closure_1.1.rst, section Record run). Release
1.0 (`8598de0`, tag `v1.0`) stays signed off and released. Release 1.1
re-implements the same frozen RTL with a balanced clock trunk, local tie
cells, fill and sign-off margin (runs/closure_1.1.rst).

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
| LEF, Liberty (func and shift, each at slow and fast), SDCs (func, shift), UPF, pin and scan tables | views/ (committed; rewritten from the 1.1 layout with the shift views of 1.2, see Hand-off) |
| GDS (filled), DEF, netlists without and with supply pins, SPEF at three corners | build/views/ after `make views`; GDS SHA-256 `096e9ac4f35e5f3616e2617108f9dc6decb8b0d387a516feb6443ebeab1ad1fd`, written by the release run and twice before on e1 |
| integration note | doc/integration.rst |

## Release 1.0

1.0 is commit `8598de0` (tag `v1.0`): `make signoff SIGNOFF_ARGS=--release`
on a fresh clone of it printed `SIGNOFF PASS adana_mtk: 31 passed; not
applicable: frozen, levels, faults` in 72 minutes (runs/release_1.0.rst).
Run `make signoff` or `make views` on `v1.0` to rebuild it. 1.0 has no fill,
and its margins are those of the 1.0 column below.

## Targets

The 1.1 column is the record run of `2e6094b` unless its row says otherwise;
its DEF is that of run e1, which every flow of 1.1 writes again. The release
run of `dfde190` (runs/release_1.1.rst) gave the same figures. The 1.0
column is release 1.0.

| Target | Specification | 1.0 | 1.1 | Run of the 1.1 figure |
|---|---|---|---|---|
| clk_core setup, slow corner | 7.843 ns | +0.032 ns | +0.182 ns; recovery met | sign-off slack, func, slow (record run) |
| clk_core hold, fast corner | 0 ns | +0.071 ns | +0.079 ns (func and shift) | sign-off slack (record run) |
| clk_shift, shift mode | 40 ns | met | setup +12.618 ns, hold +0.079 ns | sign-off slack, shift (so_e1, same DEF; met in the record run) |
| port budgets | limits file | met; port skew 0.463 ns | met; port skew 0.129 ns of 0.5 | sign-off slack and clocks (record run; skew from so_e1) |
| electrical limits | Liberty slew, load and fanout | met | met | sign-off electrical (record run) |
| static drop, VDD_AO | 2% at 1.25 times the workload power | 0.54% | 3.38 mV (0.28%); 2.70 mV (0.23%) at the workload | sign-off ir (record run), `tests/tap_currents.py` |
| static drop, VDD_TRK | the same | 1.00% | 12.04 mV (1.00%); 9.63 mV (0.80%) at the workload | the same |
| static drop, VSS | the same | 1.18% | 13.39 mV (1.12%); 10.71 mV (0.89%) at the workload | the same |
| power by rail | workload activity | 18.93 / 139.78 / 158.71 mW | VDD_AO 16.77 mW, VDD_TRK 150.89 mW, total 167.66 mW | the same |
| busy ON events | at most 2% | 0.407% | 0.407% | sign-off bench `workload` (record run) |
| sustained rate | 2 words a cycle | 2.000 | 2.000 | the same |
| outline | 3:2, 63%, die area at most 5,971,000 um2 | 5,970,276 um2, 63.0% | the same | floorplan stage; sign-off goals (record run) |
| DRC and LVS | kit decks, extra rules included | 0 errors; LVS matches | on the release GDS: main rules 0 errors and LVS 11 of 11 (release run), extra rules 0 errors (`signoff run --only drc`, drc_s4); main and extra rules also passed on the corrected fill (record run) | sign-off drc and lvs |
| memory BIST | all 16 macros | all 16 pass | all 16 pass on the routed netlist | `make gate-bist` (record run) |
| power-cycle simulation | no unknown output, exact latency, tracking resumes | passes | passes: 56 rail collapses, 8 phase offsets | `make gate-power-cycle` (record run) |
| power-down and power-up order | as the requirements state | passes | passes | `make power-order` (record run) |
| pwr_good lead | 40 ns before VDD_TRK leaves its range | 32.53 ns at the bound | 34.58 ns at the bound | `make power-good-lead` (release run) |
| crossing report | every inter-domain net clamped, in its rows | 372 nets, 0 exceptions | 375 nets, 162 from PD_TRK all through clamps, 0 exceptions | `make crossings` and sign-off crossings (record run) |
| scan | every chain shifts | 10 chains, 16,105 flops | 10 chains, 16,105 flops, 0 mismatches | `make gate-scan` (record run) |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30 caught, 20 of 20; survivor 18 as before | sign-off mutants (record run) |
| hand-off views | LEF, Liberty, SDC, UPF, pin and scan tables | rebuilt equal | rebuilt equal; check-views 6 of 6 | sign-off rebuilt and `make check-views` (record run) |
| integration top | the views used as a macro | hold +0.359 / +0.052 ns at fast | setup +3.206 / +3.594 ns at slow, hold +0.129 / +0.237 ns at fast | `make integration` |
| router violations | 0 | 0 | 0 | route and ECO stages (record run) |

Margin targets of the layout (specification, section Layout margins). They
are the project's, measured by its scripts or read from sign-off's reports,
and none of them is a sign-off goal. The figures with fill are those of the
flow's fill (solid Metal2 to Metal4), held as grounded metal, from `make
fill-timing` on the release run's sign-off folder (the script gave the same
figures against so_e1, a partial sign-off run of the same DEF).

| Margin | Target | 1.0 | 1.1 | Run of the 1.1 figure |
|---|---|---|---|---|
| setup, slow, func | +0.10 ns or more | +0.032 ns | +0.182 ns; +0.087 ns with fill (see Open) | sign-off slack (record run); tests/fill_timing.py |
| hold, fast, func and shift | +0.05 ns or more | +0.071 ns | +0.079 ns; +0.099 ns with fill | sign-off slack (record run); tests/fill_timing.py |
| register clock spread, slow | 0.30 ns or less on sign-off's extraction with fill | 1.149 ns without fill | 0.177 ns without fill; 0.179 ns with fill | flow/clock_groups.tcl on so_e1's extraction; tests/fill_timing.py |
| memory lead, slow | about 0.7 ns | 0.637 ns | 0.796 ns; 0.797 ns with fill | the same |
| capacitance, slow | every net at 90% of its limit or less | 90.9% (worst net) | 85.3%; 87.7% with fill | `make limit-ratio` (record run); tests/fill_timing.py |
| slew, slow | every pin at 90% of its limit or less | 94.8% (worst pin) | 86.3%; 89.8% with fill | the same |
| density of the block's layers | within the kit's rules | Activ 33.6%, Metal1 to Metal4 18.2% to 29.8% | within: Activ 36.18%, Metal1 to Metal4 37.28% to 43.15%; every 800 um window at 40 um offsets at least 25.68% (Metal2); TopMetal2 the chip's, not judged | `make density` in the release run |
| 1.0's figures held | throughput, busy share, latency, outline, mutants, crossings, power cycle, memory test, scan, drop | | held, as in the rows above; coverage passes in sign-off (record run) | the rows above |

## Closed and open

Closed: specification and interface, design review table (rows R, S and T),
reference model and busy share, Murphi model of one interval bank, the RTL at
full size, the testbench (12 runs, all passing), constraints by mode, UPF,
synthesis, floorplan on a fixed outline, grid, domains, scan swap and stitch,
placement, the clock trunk and spine with tap balance, global and detailed
routing with antenna repair, the ECO stage on sign-off's models, the GDS merge
and fill, the hand-off views with their checks and an integration top, the
integration note (doc/integration.rst), releases 1.0 (runs/release_1.0.rst)
and 1.1 (runs/release_1.1.rst), equivalence of the synthesized and routed
netlists with the RTL in CI, and the project's own checks (crossing report,
scan shift, memory test, power cycle, four-state reset, power order, power
sequence counts, clock report, route check, outline, limit ratios, layer
density at the kit's windows and at every 40 um offset, timing with fill,
the lead of pwr_good), each seen to fail on a bad input.
runs/closure_1.1.rst records the 1.1 closure, runs/worst_paths_1.1.rst its
worst paths, runs/correlation.rst the gap between the router's timing and
sign-off's, and runs/drop_estimate.rst the floorplan's drop estimate.

Open:

- Setup with fill: with the fill held as grounded metal, the worst setup
  slack at slow moves from +0.182 to +0.087 ns, under the +0.10 ns margin,
  which the specification reads without fill. Solid Metal4 fill
  cost 33 ps of it; it was needed for the density at other window offsets,
  and three Metal4 fills were tried (runs/closure_1.1.rst, section Solid
  Metal4 fill). Floating fill, which is what the GDS holds, was not modelled,
  and the grounded bound holds for setup and the limits, not for hold
  (design review, row T11). The slew ratio with fill leaves 0.2 points
  (89.8%), and the 90th-percentile net gains 8.6% where the margins assume
  5%.
- Density: Activ and Metal1 clear their global minimum by about 1 and 2
  points, and the lowest Metal2 window at any offset clears the window
  minimum by 0.7 points. The scan steps by 40 um.
- Mutant 18 (the clock gate's test pin stuck at 1) survives sign-off's draw.
  It shows at no port, and the sign-off bench may not reach into the design;
  `make power-order` catches it with a wrapper that probes the PD_TRK clock.
- `make density` and `make density-bad` take about half an hour each and run
  outside CI (`make signoff` runs `density`); `make fill-timing`, `make
  fill-timing-bad`, `make power-good-lead` and `make power-good-lead-bad`
  need a sign-off output folder and run outside CI (`make fill-timing-bad`
  refused both of its bad inputs in the release checkout).
- The `scan_en` tree, which sign-off and the shift views now time, is a
  chain of 34 repair cells that reaches the last flop 9.05 ns after the pin
  at slow; it meets its budget at 25 MHz with 14.0 ns to spare (integration
  note, Limitations).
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
pin and scan tables. The views give `rst_n` and `pwr_good` no arc, and the
hand-off SDCs state what the chip keeps at those pins. The LEF, Liberty,
SDCs, UPF and tables are committed in views/, written from the 1.1 layout by
the views step of 1.2 (`make check-views` passes 9 of 9 on them).

## Use

Tools needed: the `signoff` command (the project's sign-off), the IHP SG13G2
PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`,
KLayout's Python module, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

Test command (what CI runs, 27 steps; a clean clone of `dfde190`, the
release commit, passed all 25 steps of its CI in 34 minutes with an empty
HOME, beside the release run):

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
`make density-bad` (half an hour each, outside CI), `make limit-ratio`, `make
fill-timing`, `make fill-timing-bad`, `make power-good-lead` and `make
power-good-lead-bad` (on a sign-off output folder, outside CI), and `make
model` (the Murphi model, outside CI).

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
