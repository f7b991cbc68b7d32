"""Charge that the switched rail takes from 0 V to its supply: cells, decap cells, grid and nets."""
import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# SG13G2 Process Specification, section Parasitic Capacitances: area capacitance (aF/um2,
# target) of each layer to the one below it, Metal1 to the substrate
AREA_CAPACITANCE = {
    "Metal1": 37.0,
    "Metal2": 68.0,
    "Metal3": 68.0,
    "Metal4": 68.0,
    "Metal5": 68.0,
    "TopMetal1": 42.5,
}
CORNERS = {
    "typ": ("mos_tt", 25.0, 1.20),
    "slow": ("mos_ss", 125.0, 1.08),
    "fast": ("mos_ff", -40.0, 1.32),
}
DECAPS = ("sg13g2_decap_4", "sg13g2_decap_8")
RAMP_NS = 100.0
SETTLE_NS = 100.0

parser = argparse.ArgumentParser()
parser.add_argument("--masters", required=True, help="instances on each supply by master (tests/grid_shapes.tcl)")
parser.add_argument("--shapes", required=True, help="grid shapes of the layout (tests/grid_shapes.tcl)")
parser.add_argument("--nets", help="capacitance of the nets that the rail drives (tests/rail_power.tcl)")
parser.add_argument("--corner", choices=CORNERS, default="typ")
parser.add_argument("--rail", default="VDD_TRK")
parser.add_argument("--work", required=True, help="folder for the circuit simulation")
parser.add_argument("--ramp-us", type=float, nargs="+", default=[1.0, 10.0, 100.0])
args = parser.parse_args()

kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
cell_spice = kit / "libs.ref" / "sg13g2_stdcell" / "spice" / "sg13g2_stdcell.spice"
cell_lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"
models = kit / "libs.tech" / "ngspice" / "models" / "cornerMOSlv.lib"
diodes = kit / "libs.tech" / "ngspice" / "models" / "diodes.lib"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


counts = {}
with open(args.masters) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["net"] == args.rail:
            counts[row["master"]] = int(row["instances"])
if not counts:
    fail(f"{args.masters} lists no instance on {args.rail}")

# pins of every kit cell in its circuit's order, and the outputs from the abstracts
pins = {name: line.split() for name, line in re.findall(r"^\.subckt\s+(\S+)\s+(.*)$", read(cell_spice), re.M)}
outputs = defaultdict(set)
for cell, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(cell_lef), re.M | re.S):
    for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body, re.M | re.S):
        if direction == "OUTPUT":
            outputs[cell].add(pin)

# each cell on its own supply, which ramps from 0 V with every input at ground
macros = [master for master in counts if master.startswith("RM_")]
simulated = sorted({master for master in counts if master in pins} | set(DECAPS))
missing = [master for master in counts if master not in pins and master not in macros]
if missing:
    fail(f"no circuit for {', '.join(missing)}")
section, temperature, volts = CORNERS[args.corner]
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
(work / ".spiceinit").write_text(read(kit / "libs.tech" / "ngspice" / ".spiceinit"))
deck = [f"* supply charge of each cell from 0 V to {volts} V, {args.corner} corner",
        f".lib {models} {section}", f".include {diodes}", f".include {cell_spice}", f".temp {temperature}"]
for index, master in enumerate(simulated):
    nodes = []
    for pin in pins[master]:
        if pin == "VDD":
            nodes.append(f"supply{index}")
        elif pin == "VSS" or pin not in outputs[master]:
            nodes.append("0")
        else:
            nodes.append(f"out{index}_{pin}")
    deck.append(f"Vsupply{index} supply{index} 0 PWL(0 0 {RAMP_NS}n {volts} {RAMP_NS + SETTLE_NS}n {volts})")
    deck.append(f"Xcell{index} {' '.join(nodes)} {master}")
deck.append(f".tran 0.1n {RAMP_NS + SETTLE_NS}n")
deck.append(".control\nrun")
for index, master in enumerate(simulated):
    deck.append(f"meas tran charge{index} integ i(Vsupply{index}) from=0 to={RAMP_NS + SETTLE_NS}n")
    deck.append(f"echo CHARGE {master} $&charge{index}")
deck.append(".endc\n.end")
(work / "charge.cir").write_text("\n".join(deck) + "\n")
environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(kit.parent))
run = subprocess.run(["ngspice", "-b", "charge.cir"], cwd=work, env=environment, capture_output=True, text=True)
(work / "charge.log").write_text(run.stdout + run.stderr)
charges = {name: -float(value) for name, value in re.findall(r"^CHARGE (\S+) (\S+)$", run.stdout, re.M)}
if run.returncode != 0 or set(charges) != set(simulated):
    fail(f"the circuit simulation gave {len(charges)} of {len(simulated)} charges, see {work / 'charge.log'}")
negative = [master for master, charge in charges.items() if charge < -1e-18]
if negative:
    fail(f"negative supply charge for {', '.join(negative)}")

# grid: each shape's area over the layer below it, edges left out
grid = 0.0
with open(args.shapes) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["net"] != args.rail or row["kind"] != "wire":
            continue
        if row["layer"] not in AREA_CAPACITANCE:
            fail(f"no area capacitance for {row['layer']}")
        area = (float(row["x1"]) - float(row["x0"])) * (float(row["y1"]) - float(row["y0"]))
        grid += area * AREA_CAPACITANCE[row["layer"]] * 1e-18

nets = None
if args.nets:
    values = dict(line.split("\t") for line in read(args.nets).split("\n") if line)
    nets = float(values["wire_f"]) + float(values["pin_f"])

cells = sum(charges[master] * count for master, count in counts.items() if master in charges and master not in DECAPS)
decap = sum(charges[master] * counts.get(master, 0) for master in DECAPS)
print(f"power-up charge of {args.rail}, {args.corner} corner ({section}, {temperature:g} C, 0 to {volts} V)")
for master in DECAPS:
    print(f"  {master}: {charges[master] * 1e15:.2f} fC, {charges[master] / volts * 1e15:.2f} fF a cell, "
          f"{counts.get(master, 0)} placed")
parts = [("decap cells", decap), ("cells", cells), ("grid", grid * volts)]
if nets is not None:
    parts.append(("nets, all at 1", nets * volts))
for name, charge in parts:
    print(f"  {name:16} {charge * 1e9:9.3f} nC  {charge / volts * 1e12:9.1f} pF")
total = sum(charge for _, charge in parts)
print(f"  {'total':16} {total * 1e9:9.3f} nC  {total / volts * 1e12:9.1f} pF")
for ramp in args.ramp_us:
    print(f"  a linear ramp of {ramp:g} us draws {total / (ramp * 1e-6) * 1e3:.2f} mA on average")
print(f"  memories left out: {', '.join(f'{counts[master]} {master}' for master in macros) or 'none'}")
top = sorted(((charges[master] * count, master, count) for master, count in counts.items() if master in charges),
             reverse=True)[:5]
print("  largest cell shares: " + ", ".join(f"{master} x{count} {charge * 1e9:.3f} nC" for charge, master, count in top))
