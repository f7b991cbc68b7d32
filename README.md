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
(`NUM_SLOTS` 12), drawn by flow/picture.tcl. The flow of every later commit
writes the same DEF and netlist byte for byte: the outline is now a fixed
setting, and the stage scripts share their opening and closing, without
changing the layout. A clean clone of `959e211` passed all
24 CI steps in 23 minutes, and its flow wrote that DEF from an empty build
folder, with the GDS's SHA-256 `a6016a27...` now that the merge writes no
time stamps.

The design is **signed off** and released. Release 1.0 is commit `8598de0`
(tag `v1.0`): `make signoff SIGNOFF_ARGS=--release` on a fresh clone of it,
with no build folder, rebuilt the layout, wrote the views, ran the project's
own checks and printed `SIGNOFF PASS adana_mtk: 31 passed; not applicable:
frozen, levels, faults` in 72 minutes, with an empty pending list and the
record check within 2% on all 19 figures of runs/signoff.csv. The view
checks and the integration top passed on its views. runs/release_1.0.rst
holds the commands, durations, the report's lines, the exit criteria and the
SHA-256 of every view. The earlier record run of `f6530c3`
(runs/signoff_record.rst) signed off the same layout and wrote
runs/signoff.csv. Later commits change records and documents only.

## Release 1.0

1.0 is the full-size block (`NUM_SLOTS` 12) at 127.5 MHz, frozen RTL, the
routed layout of the flow, and its hand-off views. Run `make signoff` or
`make views` on `v1.0` to rebuild them.

| What | Where |
|---|---|
| commit and run | `8598de0`, tag `v1.0`; release run record runs/release_1.0.rst |
| LEF, Liberty (slow, fast), SDCs (func, shift), UPF, pin and scan tables | views/ (committed, equal to the rebuilt ones) |
| GDS, DEF, netlists without and with supply pins, SPEF at three corners | build/views/ after `make views`; GDS SHA-256 `a6016a2761e78c53325f328d25ea0d32cfd8a5cc76dad70083a26d46dd5ae83d` |
| integration note | doc/integration.rst |

Open at 1.0 (the list under Closed and open gives each with its reason): the
mutant that survives sign-off's draw, the register clock spread, the
memories' tied pins and the capacitance margin, the ECO stage's faster cell
views, the views' thin output hold and missing shift-mode view, and the
layer density rules, which the block without fill does not meet. The
release run's drc left out the kit's extra rules, as sign-off does for a
release of over 10,000 cells; a drc run of its GDS with them passed
afterwards, as did the record run of the same layout.

## Targets

Figures marked sign-off come from the release run of `8598de0`, whose layout
is that of the CI flow of `59e6b82`, and equal those of the record run of
`f6530c3`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner | 7.843 ns | met, WNS +0.032 ns; recovery met | sign-off slack, func, slow, extracted |
| clk_core hold, fast corner | 0 ns | met, +0.071 ns | sign-off slack, func and shift |
| clk_shift, shift mode | 40 ns | setup and hold met | sign-off slack, shift |
| port budgets | limits file | met; port skew 0.463 ns of 0.5 | sign-off slack and clocks |
| electrical limits | Liberty slew, load and fanout | met | sign-off electrical |
| clock tree | one clock, memories about 0.7 ns early | register spread 1.149 ns at slow, 0.720 ns at fast on routed wires; memory lead 0.637 ns at slow | flow/clock_groups.tcl on sign-off's extraction (runs/clock_tree.rst); sign-off clocks |
| static drop, VDD_AO | 2% at 1.25 times the workload power | 6.43 mV (0.54%); 5.14 mV (0.43%) at the workload | sign-off ir (runs/power_integrity.rst) |
| static drop, VDD_TRK | 2% at 1.25 times the workload power | 11.99 mV (1.00%); 9.59 mV (0.80%) at the workload | sign-off ir |
| static drop, VSS | 2% at 1.25 times the workload power | 14.16 mV (1.18%); 11.33 mV (0.94%) at the workload | sign-off ir |
| power by rail | workload activity | VDD_AO 18.93 mW, VDD_TRK 139.78 mW, total 158.71 mW | sign-off power |
| busy ON events | at most 2% | 0.407% | bench `workload` (FIGURE busy_pct), sign-off bench |
| sustained rate | 2 words a cycle | 2.000 | bench `workload` (FIGURE words_per_cycle), sign-off bench |
| cells | about 105,000 (estimate) | 105,317 synthesized at NUM_SLOTS 12; sign-off counts 99,694 in its own synthesis | synthesis stage; sign-off size |
| outline | 3:2, 63%, die area at most 5,971,000 um2 | 2991.36 x 1995.84 um, 5,970,276 um2, 63.0% | floorplan stage; sign-off goals |
| placed WNS, slow | -0.39 ns or better | -0.16 ns (ideal clocks) | placement stage of `59e6b82` |
| router violations | 0 | 0 | CI flow (route and ECO stages) |
| DRC and LVS | kit decks, extra rules included | 0 errors on every deck; LVS matches | sign-off drc and lvs |
| memory BIST | all 16 macros | all 16 pass on the routed netlist; a held read bit fails exactly its bank | `make gate-bist`, `make gate-bist-bad` |
| power-cycle simulation | no unknown output, exact latency, tracking resumes | passes: 8 phase offsets, every sequencer state | `make gate-power-cycle` on the routed netlist |
| power sequence in cycles | every count of the integration note | 100 rows measured as stated; a memory clear one cycle longer fails its rows | `make sequence`, `make sequence-bad` (RTL) |
| power-down and power-up order | clamp, stop the clock, release the rail; restart the clock under reset, release reset, then the clamps | passes on the runs power, reset and config | `make power-order` (RTL, probed) |
| crossing report | every inter-domain net clamped, in its rows | 372 nets, 162 from PD_TRK all through clamps, 0 exceptions | `make crossings` on the routed database |
| coverage | 90% of lines and branches | passes (two exclusions with reasons) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 (100%); survivor 18 is caught by `make power-order` | sign-off mutants |
| hand-off views | LEF, Liberty, SDC, UPF, pin and scan tables | rebuilt equal to the committed ones; pins, taps and arcs agree (arcs within 11.4 ps) | sign-off rebuilt; `make check-views` |
| integration top | the views used as a macro | register to block to register: setup +2.566 / +3.847 ns at slow, hold +0.359 / +0.052 ns at fast | `make integration` (runs/integration_top.rst) |

## Closed and open

Closed: specification and interface, design review table, reference model and
busy share, Murphi model of one interval bank, the RTL at full size, the
testbench (12 runs, all passing, with the workload figures above), constraints
by mode, UPF, synthesis, floorplan on a fixed outline, grid, domains, scan
swap and stitch, placement, clock tree, global and detailed routing with
antenna repair and fill, timing repair on the extracted routed wires (ECO
stage), the GDS merge, the hand-off views with their checks and an integration
top, the integration note (doc/integration.rst), release 1.0 from a clean
checkout (runs/release_1.0.rst), equivalence of the synthesized and routed
netlists with the RTL in CI, and the project's own checks (crossing report,
scan shift, memory test, power cycle, four-state reset, power order, power
sequence counts, clock report, route check, outline), each with a bad input
that it rejects. runs/correlation.rst explains the gap between the router's
timing and sign-off's, runs/worst_paths.rst lists the ten worst paths of each
mode, corner and check, and runs/power_integrity.rst gives every rail's drop
and tap currents.

Open (none of them blocks sign-off):

- Layer density: sign-off's configuration does not ask for the kit's
  density rules, and the block holds filler cells but no metal or active
  fill. One trial on the release GDS read Activ at 33.6% and Metal1 to
  Metal4 at 18.2% to 29.8%, under their 35% minimum (runs/release_1.0.rst,
  section Design rules). Fill in the block's flow or the chip's fill over
  the block must meet them before tape-out.
- Mutant 18 (the clock gate's test pin stuck at 1) survives sign-off's draw.
  It shows at no port, and the sign-off bench may not reach into the design;
  `make power-order` catches it with a wrapper that probes the PD_TRK clock.
- The register clock tree spreads 1.149 ns at slow on routed wires, from
  the west placement group that keeps tree buffers out of its box and from
  PD_TRK tree nets routed across the macro rows (runs/clock_tree.rst). A
  planned trunk (trial t7) brought it to 0.226 ns with sign-off setup
  +0.037 ns and hold +0.114 ns, but failed sign-off's electrical check, so
  it is not in the flow.
- Found with that trial: the memories' 1,552 tied pins hang on one split
  buffer in the west column. The signed-off layout passes the slew limit
  there only because the clock tree stage's setup repair buffered that net.
  Data nets near 300 fF likewise pass on the router's nominal extraction and
  can fail with sign-off's 12% at slow. A margin trial on the trunk (ties of
  their own in PD_TRK rows beside each macro, a 15% capacitance margin and a
  last limit pass in the ECO stage) passed sign-off's slack, electrical and
  clocks checks with setup +0.066 ns and hold +0.034 ns
  (runs/margin_trial.rst). Rebuilt on the release commit, it passed every
  finished check of a whole sign-off run (26, lock included) except
  rebuilt, whose views are release 1.0's; its mutants and drc checks had
  not finished when this was written. It is not in the flow: it is not
  signed off, its hold is thinner, and its placement closes only through
  the ECO stage.
- The ECO stage repairs on nominal capacitance with the kit's cell views and
  a tenth of the technology's cut resistance, so sign-off reads up to 0.45
  ns less setup on the worst endpoints (runs/correlation.rst). A trial with
  sign-off's cell views, the technology's cut resistance and a 0.45 ns aim
  read sign-off setup +0.137 ns; it is not in the flow.
- The views leave the output hold thin at a chip (+0.052 ns at fast in the
  integration top), have no shift-mode view, and carry setup arcs on
  `rst_n` and `pwr_good` that the block bounds by a maximum delay
  (runs/integration_top.rst).

The SDC sets no clock-path slew limit, so no clock slew script is run;
sign-off's clocks check measures the tree's slew.

RTL freeze is declared from commit `e4d8ee2` (see the specification). A later
RTL change names the report, review or failing test that calls for it. No RTL
has changed since.

## Hand-off

The chip takes adana_mtk as a hard block of release 1.0: it places the block
from views/adana_mtk.lef, times it from the Liberty at slow and fast, lands
TopMetal2 straps on its 16 TopMetal1 taps, switches VDD_TRK and sequences it
through `pwr_off_req` and `pwr_good`. The integration note
(doc/integration.rst) gives every figure and obligation for that: the power
sequence in cycles and the lead of `pwr_good`, the outputs while PD_TRK is
off, the taps with their currents and drop, clock load and insertion, port
budgets, scan, the memory test, and the known limitations. `make views` writes
the views from the routed layout into build/views/: the LEF abstract, Liberty
at slow and fast, the netlists without and with supply pins, the DEF, SPEF at
three corners, the GDS with its SHA-256 in manifest.txt, hand-off SDCs for
func and shift, the UPF, and the pin and scan tables. The LEF, Liberty, SDCs,
UPF and tables are committed in views/.

## Use

Tools needed: the `signoff` command (the project's sign-off), the IHP SG13G2
PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`,
KLayout's Python module, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

Test command (what CI runs, about 24 minutes on 15 cores; a clean clone of `959e211` passed all 24 steps and wrote the signed-off DEF byte for byte):

    make ci

`make signoff` rebuilds the layout, writes the views, runs the project's own
checks of the layout, then the whole `signoff run` (output in
build/signoff/whole, 6 jobs), and checks the views against its extraction;
`SIGNOFF_ARGS=--record` or `--release` is passed on. Other targets: `make
flow` (synthesis to the routed GDS through the ECO stage, with the floorplan
and route checks), `make views`, `make check-views`, `make integration`,
`make early`, `make function`, `make equiv`, `make crossings`, `make
gate-scan`, `make gate-bist`, `make gate-reset`, `make gate-power-cycle`,
`make power-order`, `make sequence`, `make clocks`, and `make model` (the
Murphi model, outside CI).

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
