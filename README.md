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

The picture is the routed design of the CI flow run on commit `fd8a194`
(`NUM_SLOTS` 12).

The design is **not signed off**. It is routed to a GDS with no router
violation, and the whole sign-off run on that layout leaves setup, recovery
and one capacitance limit open (signoff/pending).

## Targets

Sign-off figures come from the whole `signoff run` on the layout of the CI
flow of commit `fd8a194` (run on `cc25584`, whose flow is the same); runs/
keeps the record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner | 7.843 ns | WNS -1.90 ns (E4 to E5 classify), 1,464 of 34,119 ends; recovery -4.62 ns (always-on reset release) | sign-off, func, slow, extracted |
| clk_core hold, fast corner | 0 ns | met | sign-off, func and shift, fast |
| clk_shift, shift mode | 40 ns | setup and hold met | sign-off, shift |
| port budgets | limits file | met except scan_out, -0.37 ns through its clamp | sign-off output_setup |
| clock tree | one clock, memories about 0.7 ns early | register skew 0.499 ns, insertion 2.90 to 3.40 ns, memory lead 0.728 ns | `make clocks` (own report, placement parasitics) |
| static drop, each rail | 2% at 1.25 times the workload power | passes on VDD_AO, VDD_TRK and VSS, fed from the taps | sign-off power and ir |
| busy ON events | at most 2% | 0.407% | bench `workload` (FIGURE busy_pct), sign-off bench |
| sustained rate | 2 words a cycle | 2.000 | bench `workload` (FIGURE words_per_cycle) |
| cells | about 105,000 (estimate) | 105,317 synthesized at NUM_SLOTS 12 | CI flow on `fd8a194` |
| outline | 3:2, 63%, within 7 mm2 | 2991.36 x 1995.84 um, 5.97 mm2, 63.0% | floorplan stage |
| router violations | 0 | 0 | CI flow on `fd8a194` |
| memory BIST | all 16 macros | all 16 pass on the routed netlist; a held read bit fails exactly its bank | `make gate-bist`, `make gate-bist-bad` |
| power-cycle simulation | no unknown output, exact latency, tracking resumes | passes: 8 phase offsets, every sequencer state | `make gate-power-cycle` on the routed netlist |
| crossing report | every inter-domain net clamped, in its rows | 369 nets, 162 from PD_TRK all through clamps, 0 exceptions | `make crossings` on the routed database |
| coverage | 90% of lines and branches | 99.2% of lines, 98.4% of branches | sign-off coverage on `e6d8558` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | sign-off mutants on `e6d8558` |

## Closed and open

Closed: specification and interface, design review table, reference model
and busy share, Murphi model of one interval bank, the RTL at full size, the
testbench (11 runs, all passing, with the workload figures above),
constraints by mode, UPF, synthesis, floorplan, grid, domains, scan swap and
stitch, placement, clock tree, global and detailed routing with antenna
repair and fill, the GDS merge, equivalence of the synthesized and routed
netlists with the RTL in CI, the project's own checks (crossing report, scan
shift, memory test, power cycle and four-state reset on the routed netlist,
clock report), each with a bad input that it rejects. Sign-off passes on the
routed layout for design, bench, size, structure, crossings, coverage,
antenna, parasitics, placement, equivalence, corners, grid, exceptions,
clocks, constrained, sdc, macros, gatesim, power, ir and rtl.

Open (signoff/pending): setup at slow (-1.90 ns) and recovery of the
always-on reset release (-4.62 ns), scan_out's output budget (-0.37 ns) and
one capacitance limit; the causes are in runs/route_first.rst. The kit's DRC deck
with its extra rules had not finished when this was written (it runs on one
core). The SDC sets no clock-path slew limit, so no clock slew script is run;
sign-off's clocks check measures the tree's slew.

RTL freeze is declared from commit `e4d8ee2` (see the specification). A later
RTL change names the report, review or failing test that calls for it.

## Use

Tools needed: the `signoff` command (the project's sign-off), the IHP SG13G2
PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`,
KLayout's Python module, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

Test command (what CI runs, about 24 minutes on 15 cores; a clean clone of `d5fdb3c` passed all 17 steps):

    make ci

Other targets: `make flow` (synthesis to the routed GDS, with the floorplan
and route checks), `make early`, `make function`, `make equiv`,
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
