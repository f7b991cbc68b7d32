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
`a2a9432`, drawn by flow/picture.tcl); every later flow, the record run's
included, writes the same DEF. The fill step draws into the GDS alone; with
the corrected fill of `5258312` the GDS has SHA-256 `b898a02c...` (two runs;
the first fill gave `8a31a8a5...` on each of two runs).

Release 1.0 (`8598de0`, tag `v1.0`) is signed off and released. Release 1.1
re-implements the same frozen RTL with a balanced clock trunk, local tie
cells, fill and sign-off margin (runs/closure_1.1.rst). The 1.1 layout has
passed the flow, the fill and density checks, the project's own checks of
the layout and 23 of sign-off's checks in three partial runs (slack,
electrical, clocks, ir and lvs on the corrected fill among them), but no
whole sign-off run has finished on it, and the kit's DRC has not run on its
whole GDS. The record run of
`c5e7830` was killed 61 minutes into sign-off, before its drc check
and its verdict, when the shell that had started it ended. **1.1 is not
signed off and not released**; release 1.0 stays the signed-off release. A
review of the fill then found faults that the flow now corrects (design
review rows T7 to T12), so the record and release runs of 1.1 are to be run
on the corrected fill.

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
- Activ and Metal1 to Metal4 are filled (section Fill), and a check runs the
  kit's density rules on the GDS;
- the floorplan's drop estimate solves the grid at the technology's
  resistances and judges no budget.

| What | Where |
|---|---|
| record run | not finished: the record run of `c5e7830` was killed before its verdict (runs/closure_1.1.rst, section Record run) |
| LEF, Liberty (slow, fast), SDCs (func, shift), UPF, pin and scan tables | views/ (committed, rebuilt equal by the record run) |
| GDS (filled), DEF, netlists without and with supply pins, SPEF at three corners | build/views/ after `make views`; GDS SHA-256 `b898a02c88e3f5fbd14b707a5579af70c4d7e9a4cd7615413ff5be5b05c00568` with the corrected fill, from two runs of the fill step on e1 |
| integration note | doc/integration.rst |
| release run | not run |

## Release 1.0

1.0 is commit `8598de0` (tag `v1.0`): `make signoff SIGNOFF_ARGS=--release`
on a fresh clone of it printed `SIGNOFF PASS adana_mtk: 31 passed; not
applicable: frozen, levels, faults` in 72 minutes (runs/release_1.0.rst).
Run `make signoff` or `make views` on `v1.0` to rebuild it. 1.0 has no fill,
and its margins are those of the 1.0 column below.

## Targets

The 1.1 column is the layout of run e1, whose DEF every later flow of 1.1
writes again. Its sign-off figures come from two partial sign-off runs of
that DEF (so_e1: slack, electrical and clocks; so_e1b: ten further checks),
and its drop, power, bench and mutant figures from the outputs of the
unfinished record run, whose checks of them had run but whose verdict never
came. The GDS of the 1.1 column is the first fill, which the corrected fill
has since replaced. The 1.0 column is release 1.0.

| Target | Specification | 1.0 | 1.1 | Run of the 1.1 figure |
|---|---|---|---|---|
| clk_core setup, slow corner | 7.843 ns | +0.032 ns | +0.182 ns; recovery met | sign-off slack, func, slow (so_e1) |
| clk_core hold, fast corner | 0 ns | +0.071 ns | +0.079 ns (func and shift) | sign-off slack (so_e1) |
| clk_shift, shift mode | 40 ns | met | setup +12.618 ns, hold +0.079 ns | sign-off slack, shift (so_e1) |
| port budgets | limits file | met; port skew 0.463 ns | met; port skew 0.129 ns of 0.5 | sign-off slack and clocks (so_e1) |
| electrical limits | Liberty slew, load and fanout | met | met | sign-off electrical (so_e1) |
| static drop, VDD_AO | 2% at 1.25 times the workload power | 0.54% | 3.38 mV (0.28%); 2.70 mV (0.23%) at the workload | sign-off's ir analysis of the unfinished record run, `tests/tap_currents.py` |
| static drop, VDD_TRK | the same | 1.00% | 12.04 mV (1.00%); 9.63 mV (0.80%) at the workload | the same |
| static drop, VSS | the same | 1.18% | 13.39 mV (1.12%); 10.71 mV (0.89%) at the workload | the same |
| power by rail | workload activity | 18.93 / 139.78 / 158.71 mW | VDD_AO 16.77 mW, VDD_TRK 150.89 mW, total 167.66 mW | the same |
| busy ON events | at most 2% | 0.407% | 0.407% | bench `workload` in the unfinished record run (same RTL) |
| sustained rate | 2 words a cycle | 2.000 | 2.000 | the same |
| outline | 3:2, 63%, die area at most 5,971,000 um2 | 5,970,276 um2, 63.0% | the same | floorplan stage |
| DRC and LVS | kit decks, extra rules included | 0 errors; LVS matches | LVS matches (11 of 11) on the corrected-fill GDS; DRC **not run** on the whole 1.1 GDS, and the kit's main and extra rules on a 450 um window gave no fill marker | sign-off lvs (so_r); window runs (runs/closure_1.1.rst) |
| memory BIST | all 16 macros | all 16 pass | all 16 pass on the routed netlist | `make gate-bist` in the record run |
| power-cycle simulation | no unknown output, exact latency, tracking resumes | passes | passes: 56 rail collapses, 8 phase offsets | `make gate-power-cycle` in the record run |
| power-down and power-up order | as the requirements state | passes | passes | `make power-order` in the record run |
| crossing report | every inter-domain net clamped, in its rows | 372 nets, 0 exceptions | 375 nets, 162 from PD_TRK all through clamps, 0 exceptions | `make crossings` in the record run; sign-off crossings (so_e1b) |
| scan | every chain shifts | 10 chains, 16,105 flops | 10 chains, 16,105 flops, 0 mismatches | `make gate-scan` in the record run |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30 caught, 20 of 20; survivor 18 as before | mutants table of the unfinished record run |
| hand-off views | LEF, Liberty, SDC, UPF, pin and scan tables | rebuilt equal | written from e1 and committed; the record run's `make views` wrote the same LEF | `make views` |
| integration top | the views used as a macro | hold +0.359 / +0.052 ns at fast | setup +3.206 / +3.594 ns at slow, hold +0.129 / +0.237 ns at fast | `make integration` |
| router violations | 0 | 0 | 0 | flow, route and ECO stages |

Margin targets of the layout (specification, section Layout margins). They
are the project's, measured by its scripts or read from sign-off's reports,
and none of them is a sign-off goal. The figures with fill are those of the
corrected fill that the flow now draws, held as grounded metal.

| Margin | Target | 1.0 | 1.1 | Run of the 1.1 figure |
|---|---|---|---|---|
| setup, slow, func | +0.10 ns or more | +0.032 ns | +0.182 ns; +0.120 ns with fill | sign-off slack (so_e1); tests/fill_timing.py |
| hold, fast, func and shift | +0.05 ns or more | +0.071 ns | +0.079 ns; +0.094 ns with fill | sign-off slack (so_e1); tests/fill_timing.py |
| register clock spread, slow | 0.30 ns or less on sign-off's extraction with fill | 1.149 ns without fill | 0.177 ns without fill; 0.178 ns with fill | flow/clock_groups.tcl on sign-off's SPEF; tests/fill_timing.py |
| memory lead, slow | about 0.7 ns | 0.637 ns | 0.796 ns; 0.796 ns with fill | the same |
| capacitance, slow | every net at 90% of its limit or less | 90.9% (worst net) | 85.3%; 87.4% with fill | `make limit-ratio`; tests/fill_timing.py |
| slew, slow | every pin at 90% of its limit or less | 94.8% (worst pin) | 86.3%; 89.7% with fill | the same |
| density of the block's layers | within the kit's rules | Activ 33.6%, Metal1 to Metal4 18.2% to 29.8% | within: Activ 36.18%, Metal1 to Metal4 36.02% to 39.64%, windows at least 28.21%; TopMetal2 the chip's, not judged | tests/density.py (the script of `make density`) on the corrected fill |
| 1.0's figures held | throughput, busy share, latency, outline, mutants, crossings, power cycle, memory test, scan, drop | | held, as in the rows above; coverage passes in CI on the same RTL; DRC not run on the whole 1.1 GDS | the rows above; CI of `8266087` |

## Closed and open

Closed: specification and interface, design review table (rows R, S and T),
reference model and busy share, Murphi model of one interval bank, the RTL at
full size, the testbench (12 runs, all passing), constraints by mode, UPF,
synthesis, floorplan on a fixed outline, grid, domains, scan swap and stitch,
placement, the clock trunk and spine with tap balance, global and detailed
routing with antenna repair, the ECO stage on sign-off's models, the GDS merge
and fill, the hand-off views with their checks and an integration top, the
integration note (doc/integration.rst), release 1.0 (runs/release_1.0.rst),
equivalence of the synthesized and routed netlists with the RTL in CI, and the
project's own checks (crossing report, scan shift, memory test, power cycle,
four-state reset, power order, power sequence counts, clock report, route
check, outline, limit ratios, layer density, timing with fill), each seen to
fail on a bad input. runs/closure_1.1.rst records the 1.1 closure,
runs/worst_paths_1.1.rst its worst paths, runs/correlation.rst the gap between
the router's timing and sign-off's, and runs/drop_estimate.rst the floorplan's
drop estimate.

Open:

- Release 1.1: no whole sign-off run has finished on the 1.1 layout (the
  record run was killed before its verdict), so 1.1 is not signed off, and
  the kit's DRC has not run on its whole GDS (LVS passed on it in a partial
  run). The record run
  (`make signoff SIGNOFF_ARGS=--record`) and then the release run on a fresh
  clone are the next work, on the corrected fill.
- Mutant 18 (the clock gate's test pin stuck at 1) survives sign-off's draw.
  It shows at no port, and the sign-off bench may not reach into the design;
  `make power-order` catches it with a wrapper that probes the PD_TRK clock.
- Fill is drawn in the GDS alone, so sign-off times the layout without it.
  `make fill-timing` bounds its effect with the fill held as grounded metal,
  and every margin holds there, but the slew ratio leaves 0.3 points
  (89.7%), the 90th-percentile net gains 7.0% where the margins assume 5%,
  and Activ and Metal4 clear their density minimum by about 1 point.
  Floating fill was not modelled, and the grounded bound holds for setup and
  the limits, not for hold (design review, row T11).
- The corrected fill has been checked by the density script, the timing
  with fill and the kit's DRC on one 450 um window, not by a whole sign-off
  run; its density windows were read on the kit's grid only.
- `make density` and `make density-bad` take about half an hour each and run
  outside CI (`make signoff` runs `density`); `make fill-timing-bad` was run
  by hand with the script's own command lines, not through make.
- The views leave out the shift mode and carry setup arcs on `rst_n` and
  `pwr_good`, which the block bounds by a maximum delay
  (runs/integration_top.rst).
- The floorplan's drop estimate reads VDD_TRK low, as its power leaves out
  the workload and the clock tree; it judges no budget
  (runs/drop_estimate.rst).

## Hand-off

The chip takes adana_mtk as a hard block: it places the block from
views/adana_mtk.lef, times it from the Liberty at slow and fast, lands
TopMetal2 straps on its 16 TopMetal1 taps, switches VDD_TRK and sequences it
through `pwr_off_req` and `pwr_good`. The integration note (doc/integration.rst)
gives every figure and obligation for that: the power sequence in cycles and
the lead of `pwr_good`, the outputs while PD_TRK is off, the taps with their
currents and drop, clock load and insertion, port budgets, scan, the memory
test, the fill and what the chip's fill may do over the block, and the known
limitations. `make views` writes the views from the routed layout into
build/views/: the LEF abstract, Liberty at slow and fast, the netlists without
and with supply pins, the DEF, SPEF at three corners, the filled GDS with its
SHA-256 in manifest.txt, hand-off SDCs for func and shift, the UPF, and the
pin and scan tables. The LEF, Liberty, SDCs, UPF and tables of 1.1 are
committed in views/.

## Use

Tools needed: the `signoff` command (the project's sign-off), the IHP SG13G2
PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`,
KLayout's Python module, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

Test command (what CI runs, 25 steps; clean clones of `c5e7830` and
`8266087` passed all 25 in 33 and 34 minutes with an empty HOME, on a machine
busy with sign-off runs):

    make ci

`make signoff` rebuilds the layout, writes the views, runs the project's own
checks of the layout, then the whole `signoff run` (output in
build/signoff/whole, 6 jobs) beside `make density`, and then checks the views
against sign-off's extraction and the limit ratios on it;
`SIGNOFF_ARGS=--record` or `--release` is passed on. Other targets: `make
flow` (synthesis to the filled GDS through the ECO stage, with the floorplan
and route checks), `make views`, `make check-views`, `make integration`,
`make early`, `make function`, `make equiv`, `make crossings`, `make
gate-scan`, `make gate-bist`, `make gate-reset`, `make gate-power-cycle`,
`make power-order`, `make sequence`, `make clocks`, `make density` and
`make density-bad` (half an hour each, outside CI), `make limit-ratio`, `make
fill-timing` and `make fill-timing-bad` (on a sign-off output folder, outside
CI), and `make model` (the Murphi model, outside CI).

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
