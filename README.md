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

The picture is the routed design of the CI flow on commit `59e6b82`
(`NUM_SLOTS` 12), drawn by flow/picture.tcl. A clean clone of `59e6b82`
passed all 17 CI steps, and its flow wrote a DEF byte for byte equal to the
one that the whole sign-off run below read. The flow of `b3e9079`, which only
shares code among the flow scripts, writes the same DEF and netlist byte for
byte; a clean clone of `8f4411e` passed all 17 CI steps in 31 minutes and
wrote that same DEF.

The design is **signed off**: the whole `signoff run --record` on that layout
printed `SIGNOFF PASS adana_mtk: 29 passed` (not applicable: frozen,
rebuilt, levels, faults, record), with an empty pending list. runs/signoff.csv
holds the figures that it recorded (written by `signoff run --record`).

## Targets

Sign-off figures come from the whole `signoff run --record` on the layout of
the CI flow of commit `59e6b82` (2 h 50 min on 6 cores); runs/signoff.csv
holds its figures and runs/closure.rst the report's first lines and the runs
that led to it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner | 7.843 ns | met, WNS +0.032 ns; recovery met | sign-off slack, func, slow, extracted |
| clk_core hold, fast corner | 0 ns | met, +0.071 ns | sign-off slack, func and shift |
| clk_shift, shift mode | 40 ns | setup and hold met | sign-off slack, shift |
| port budgets | limits file | met | sign-off slack (output and input checks) |
| electrical limits | Liberty slew, load and fanout | met | sign-off electrical |
| clock tree | one clock, memories about 0.7 ns early | port skew within 0.5 ns; register insertion 3.15 to 4.05 ns (skew 0.90 ns, the spread among always-on registers; PD_TRK 3.37 to 3.49 ns), memory lead 0.768 ns | sign-off clocks; `make clocks` (own report, placement parasitics) |
| static drop, each rail | 2% at 1.25 times the workload power | passes on VDD_AO, VDD_TRK and VSS, fed from the taps | sign-off power and ir |
| busy ON events | at most 2% | 0.407% | bench `workload` (FIGURE busy_pct), sign-off bench |
| sustained rate | 2 words a cycle | 2.000 | bench `workload` (FIGURE words_per_cycle), sign-off bench |
| cells | about 105,000 (estimate) | 105,317 synthesized at NUM_SLOTS 12; sign-off counts 99,694 in its own synthesis | synthesis stage; sign-off size |
| outline | 3:2, 63%, within 7 mm2 | 2991.36 x 1995.84 um, 5.97 mm2, 63.0% | floorplan stage |
| placed WNS, slow | -0.39 ns or better | -0.16 ns (ideal clocks) | placement stage of `59e6b82` |
| router violations | 0 | 0 | CI flow on `59e6b82` (route and ECO stages) |
| DRC and LVS | kit decks, extra rules included | 0 errors on every deck; LVS matches | sign-off drc and lvs |
| power | workload activity | 158.7 mW | sign-off power |
| memory BIST | all 16 macros | all 16 pass on the routed netlist; a held read bit fails exactly its bank | `make gate-bist`, `make gate-bist-bad` |
| power-cycle simulation | no unknown output, exact latency, tracking resumes | passes: 8 phase offsets, every sequencer state | `make gate-power-cycle` on the routed netlist |
| crossing report | every inter-domain net clamped, in its rows | 372 nets, 162 from PD_TRK all through clamps, 0 exceptions | `make crossings` on the routed database of the CI flow |
| coverage | 90% of lines and branches | passes (two exclusions with reasons) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%); survivors listed in runs/closure.rst | sign-off mutants |

## Closed and open

Closed: specification and interface, design review table, reference model
and busy share, Murphi model of one interval bank, the RTL at full size, the
testbench (12 runs, all passing, with the workload figures above),
constraints by mode, UPF, synthesis, floorplan, grid, domains, scan swap and
stitch, placement, clock tree, global and detailed routing with antenna
repair and fill, timing repair on the extracted routed wires (ECO stage), the
GDS merge, equivalence of the synthesized and routed netlists with the RTL in
CI, and the project's own checks (crossing report, scan shift, memory test,
power cycle and four-state reset on the routed netlist, clock report, route
check), each with a bad input that it rejects.

Open (none of them blocks sign-off):

- Five mutants survive the bench (runs/closure.rst); no better tests for them
  were written yet. The mutants check passes on its thresholds.
- Register clock insertion spreads 3.15 to 4.05 ns by the own clock report;
  sign-off's clocks check passes.

The SDC sets no clock-path slew limit, so no clock slew script is run;
sign-off's clocks check measures the tree's slew.

RTL freeze is declared from commit `e4d8ee2` (see the specification). A later
RTL change names the report, review or failing test that calls for it.

## Use

Tools needed: the `signoff` command (the project's sign-off), the IHP SG13G2
PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`,
KLayout's Python module, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

Test command (what CI runs, about 31 minutes on 15 cores; a clean clone of `8f4411e` passed all 17 steps):

    make ci

Other targets: `make flow` (synthesis to the routed GDS through the ECO
stage, with the floorplan and route checks), `make early`, `make function`, `make equiv`,
`make crossings`, `make gate-scan`, `make gate-bist`, `make gate-reset`,
`make gate-power-cycle`, `make clocks`, and `make model` (the Murphi model,
outside CI).

## Layout of the repository

- `rtl/` the RTL, one module per file; `tb/` the testbench
- `doc/` specification, interface, design review
- `constraints/`, `upf/` timing constraints by mode and the power intent
- `flow/` floorplan, grid, scan, placement, clock tree, routing, GDS and
  report scripts; `tools/` the tool-specific part
- `model/` reference model and Murphi model; `runs/` run records
- `signoff/` sign-off configuration, the locked limits and the open items;
  `tests/` the project's own checks and their bad inputs
