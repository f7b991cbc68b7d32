"""Run the kit's DRC decks, the main one and the maximal one, in deep mode on cut-outs of a GDS along
the edges between the two supply domains, and fail on any marker inside a cut-out.

The rows of each domain are read from the DEF. Three cut-outs are taken: the gap between the west
always-on rows and the PD_TRK rows, the gap between the PD_TRK rows and the east always-on rows,
each over the whole height of the die, and the edge between the south band and the PD_TRK rows
over the whole width. Each reaches MARGIN um past the last row on either side, and is checked flat. Clipping cuts
shapes at the cut-out's sides, which the decks see as edges of their own; a marker that lies
wholly within EDGE um of a side that falls inside the die is such an artifact, and is counted and
listed apart, not judged. Every other marker is a fault.

--narrow-gap UM makes the bad input: in the side cut-outs, everything on the PD_TRK side of the gap
moves toward the always-on rows until the rows are UM apart.
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--run-dir", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--margin", type=float, default=12.0)
parser.add_argument("--edge", type=float, default=3.0)
parser.add_argument("--narrow-gap", type=float)
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()

KIT_DRC = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
DECKS = {"main": "tables 'main'", "sg13g2_maximal": "maximum ruleSet"}

run_dir = pathlib.Path(args.run_dir).resolve()
run_dir.mkdir(parents=True, exist_ok=True)
failures = []
lines = []


def fail(message):
    failures.append(message)
    lines.append("FAIL " + message)


# rows of the DEF by the floorplan's names: west_*, east_*, south_* and switched_*
units = None
die = None
rows = {"west": [], "east": [], "south": [], "switched": []}
row_pattern = re.compile(r"^\s*ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.lstrip().startswith("ROW"):
            match = row_pattern.match(line)
            if not match:
                sys.exit(f"drc-cut: unparsed row line: {line.strip()}")
            name, x, y, count_x, count_y, step_x, _ = match.groups()
            kind = name.split("_")[0]
            if kind not in rows:
                sys.exit(f"drc-cut: row {name} belongs to no known band")
            x, y = int(x), int(y)
            rows[kind].append((x, y, x + int(count_x) * int(step_x), y))
        elif line.startswith("COMPONENTS"):
            break
if units is None or die is None or not all(rows.values()):
    sys.exit(f"drc-cut: {args.def_file} lacks units, die area or rows of some band: "
             + ", ".join(f"{kind} {len(found)}" for kind, found in rows.items()))


def um(value):
    return value / units


switched_y = sorted({row[1] for row in rows["switched"]})
row_height = min(b - a for a, b in zip(switched_y, switched_y[1:]))
switched_x0 = min(row[0] for row in rows["switched"])
switched_x1 = max(row[2] for row in rows["switched"])
south_y1 = max(row[1] for row in rows["south"]) + row_height
switched_y0 = min(switched_y)
# the columns' rows beside PD_TRK rows; beside the south band they reach the band's rows
west_x1 = max(row[2] for row in rows["west"] if row[1] >= switched_y0)
east_x0 = min(row[0] for row in rows["east"] if row[1] >= switched_y0)
margin = round(args.margin * units)
outside = 10 * units
lines.append(f"rows beside PD_TRK: west end at {um(west_x1):.2f} um, PD_TRK from {um(switched_x0):.2f} to "
             f"{um(switched_x1):.2f} um, east from {um(east_x0):.2f} um; south band top at "
             f"{um(south_y1):.2f} um, PD_TRK rows from {um(switched_y0):.2f} um")
lines.append(f"gaps between the rows of the two domains: west {um(switched_x0 - west_x1):.2f} um, "
             f"east {um(east_x0 - switched_x1):.2f} um, south {um(switched_y0 - south_y1):.2f} um")

# name: box in DEF units, the sides that are cut inside the die, the shift of the bad input
windows = {
    "west": ((west_x1 - margin, die[1] - outside, switched_x0 + margin, die[3] + outside), "x",
             (switched_x0 + west_x1) // 2, switched_x0 - west_x1),
    "east": ((switched_x1 - margin, die[1] - outside, east_x0 + margin, die[3] + outside), "x",
             (switched_x1 + east_x0) // 2, east_x0 - switched_x1),
    "south": ((die[0] - outside, south_y1 - margin, die[2] + outside, switched_y0 + margin), "y", None, None),
}

layout = db.Layout()
layout.read(args.gds)
if layout.dbu * units != 1.0 and abs(layout.dbu * units - 1.0) > 1e-9:
    sys.exit(f"drc-cut: the GDS's unit ({layout.dbu} um) differs from the DEF's (1/{units} um)")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"drc-cut: {args.gds} has no cell {args.top}")

cuts = {}
for name, (box, cut_axis, centre, gap) in windows.items():
    index = layout.clip(top.cell_index(), db.Box(*box))
    cell = layout.cell(index)
    cell.name = f"{args.top}_cut_{name}"
    # flat, so that every marker comes in the cut-out's own coordinates
    cell.flatten(True)
    if args.narrow_gap is not None and centre is not None:
        # the PD_TRK side lies east of the west gap and west of the east gap
        shift = gap - round(args.narrow_gap * units)
        if shift <= 0:
            sys.exit(f"drc-cut: the {name} gap is {um(gap):.2f} um, not wider than {args.narrow_gap} um")
        step = shift if name == "east" else -shift
        on_switched_side = (lambda x: x > centre) if name == "west" else (lambda x: x < centre)
        for instance in list(cell.each_inst()):
            if on_switched_side(instance.bbox().center().x):
                instance.transform(db.Trans(step, 0))
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            for shape in list(shapes.each()):
                if on_switched_side(shape.bbox().center().x):
                    shape.transform(db.Trans(step, 0))
        lines.append(f"bad input: in the {name} cut-out the PD_TRK side moved {um(abs(step)):.2f} um, "
                     f"rows now {args.narrow_gap:.2f} um apart")
    path = run_dir / f"{name}.gds"
    options = db.SaveLayoutOptions()
    options.add_this_cell(index)
    layout.write(str(path), options)
    cuts[name] = (path, cell.name, box, cut_axis)

# the kit's own runner, one cut-out a process: the main deck with every table, then the maximal
# deck, in deep mode, without the density rules, which need whole windows of the die
processes = {}
for name, (path, cell_name, _, _) in cuts.items():
    out = run_dir / name
    out.mkdir(exist_ok=True)
    for stale in out.glob("*"):
        stale.unlink()
    command = [PYTHON, str(KIT_DRC / "run_drc.py"), f"--path={path}", f"--topcell={cell_name}",
               f"--run_dir={out}", "--run_mode=deep", "--no_density", "--mp=1", "--density_thr=2"]
    log = open(run_dir / f"{name}.log", "w")
    processes[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
    while sum(process.poll() is None for process, _ in processes.values()) >= args.jobs:
        next(iter(p for p, _ in processes.values() if p.poll() is None)).wait()
for process, log in processes.values():
    process.wait()
    log.close()

coordinate = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")
total = 0
for name, (path, cell_name, box, cut_axis) in cuts.items():
    out = run_dir / name
    for deck, ending in DECKS.items():
        log_path = out / f"{path.stem}_{cell_name}_{deck}.log"
        text = log_path.read_text(errors="replace") if log_path.exists() else ""
        if not re.search(rf"KLayout DRC run for {re.escape(ending)}.* completed in", text):
            fail(f"{name}: the {deck} deck did not finish (log {log_path})")
    reports = list(out.glob("*_full.lyrdb")) or list(out.glob("*.lyrdb"))
    if len(reports) != 1:
        fail(f"{name}: expected one merged report, found {len(reports)} in {out}")
        continue
    try:
        root = ElementTree.parse(reports[0]).getroot()
    except ElementTree.ParseError as error:
        fail(f"{name}: report {reports[0]} can't be read: {error}")
        continue
    x0, y0, x1, y1 = (value / units for value in box)
    edge = args.edge
    if cut_axis == "x":
        inner = (x0 + edge, y0, x1 - edge, y1)
    else:
        inner = (x0, y0 + edge, x1, y1 - edge)
    counted = {}
    artifacts = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        points = []
        for value in item.iter("value"):
            points += [(float(a), float(b)) for a, b in coordinate.findall(value.text or "")]
        if not category or not points:
            fail(f"{name}: unparsed marker in {reports[0]}: {ElementTree.tostring(item)[:200]!r}")
            continue
        left = min(p[0] for p in points)
        right = max(p[0] for p in points)
        bottom = min(p[1] for p in points)
        upper = max(p[1] for p in points)
        inside = right > inner[0] and left < inner[2] and upper > inner[1] and bottom < inner[3]
        bucket = counted if inside else artifacts
        entry = bucket.setdefault(category, [0, (left, bottom)])
        entry[0] += 1
    for category, (count, place) in sorted(counted.items()):
        total += count
        fail(f"{name}: {category}: {count} markers, first at ({place[0]:.3f}, {place[1]:.3f}) um")
    for category, (count, place) in sorted(artifacts.items()):
        lines.append(f"{name}: {category}: {count} markers within {edge} um of a cut side, not judged, "
                     f"first at ({place[0]:.3f}, {place[1]:.3f}) um")
    if not counted:
        lines.append(f"{name}: no marker of the main or maximal deck inside "
                     f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um")

lines.append(("FAIL" if failures else "PASS") + f": {total} markers inside the cut-outs")
pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
