"""Place every cell that the flow may use between decap cells and run the kit's DRC on the rows."""
import argparse
import fnmatch
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

parser = argparse.ArgumentParser()
parser.add_argument("--lef", default=str(FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
parser.add_argument("--gds", default=str(PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--placement", help="a placement to check in place of the generated one")
parser.add_argument("--run-dir", required=True)
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

KIT_DRC = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc"
TOP = "decap_probe"
DECAPS = ["sg13g2_decap_4", "sg13g2_decap_8"]
PAD_FILLS = ["sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]
ROW_LIMIT = 200.0
BOUNDARY = (189, 4)
# a marker counts against every cell whose outline lies within this distance of it
REACH = 0.05

run_dir = pathlib.Path(args.run_dir)
run_dir.mkdir(parents=True, exist_ok=True)
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def tcl_list(text, name):
    match = re.search(rf"^set {name} \{{([^}}]*)\}}", text, re.M)
    if match is None:
        sys.exit(f"FAIL decap probe: no {name} in {args.settings}")
    return match.group(1).split()


# cells and the site of the kit
lef = pathlib.Path(args.lef).read_text()
site = re.search(r"^SITE\s+CoreSite\s*\n.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef, re.S | re.M)
if site is None:
    sys.exit(f"FAIL decap probe: no CoreSite in {args.lef}")
site_width, row_height = float(site.group(1)), float(site.group(2))
widths = {}
for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", lef, re.S | re.M):
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
    if not re.search(r"^\s*CLASS\s+CORE\b", body, re.M) or size is None:
        continue
    if abs(float(size.group(2)) - row_height) > 1e-6:
        sys.exit(f"FAIL decap probe: {name} is not one row high")
    sites = float(size.group(1)) / site_width
    if abs(sites - round(sites)) > 1e-6:
        sys.exit(f"FAIL decap probe: {name} is not a whole number of sites wide")
    widths[name] = int(round(sites))
for name in DECAPS + PAD_FILLS:
    if name not in widths:
        sys.exit(f"FAIL decap probe: {name} is not in {args.lef}")

# Cells under test: every core cell that the repair may choose, and the dont_use cells that the
# flow places all the same (the scan flops of the swap and kit cells named in the RTL).
settings = pathlib.Path(args.settings).read_text()
dont_use = tcl_list(settings, "dont_use_cells")
placed_anyway = set(tcl_list(settings, "scan_pairs")[1::2])
for path in sorted(pathlib.Path(args.rtl).glob("*.sv")):
    placed_anyway.update(re.findall(r"^\s*(sg13g2_\w+)\s+\w+\s*\(", path.read_text(), re.M))
unknown = sorted(placed_anyway - set(widths))
if unknown:
    sys.exit(f"FAIL decap probe: {' '.join(unknown)} not in {args.lef}")
tested = sorted(name for name in widths
                if name in placed_anyway or not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use))


def orientation_of(row):
    return "R0" if row % 2 == 0 else "MX"


def pad(width):
    cells = []
    for name in PAD_FILLS:
        while width >= widths[name]:
            cells.append(name)
            width -= widths[name]
    return cells


# Rows in threes: a row of decaps, a row of cells each between two decaps, and another row of
# decaps. Row n has orientation R0 when n is even and MX when odd, as the flow's rows alternate,
# so the middle rows of successive threes take turns.
def generate():
    limit = int(ROW_LIMIT / site_width)
    middles = []
    for decap in DECAPS:
        rows = [[]]
        for name in tested:
            segment = [(decap, "left"), (name, "test"), (decap, "right")]
            used = sum(widths[cell] for cell, _ in rows[-1])
            if rows[-1] and used + sum(widths[cell] for cell, _ in segment) > limit:
                rows.append([])
            rows[-1].extend(segment)
        middles.extend((decap, row) for row in rows)
    span = max(sum(widths[cell] for cell, _ in row) for _, row in middles)
    placement = []
    for orientation in ("R0", "MX"):
        for decap, middle in middles:
            full = [(decap, "decap")] * (span // widths[decap])
            full += [(cell, "pad") for cell in pad(span - len(full) * widths[decap])]
            middle = middle + [(decap, "pad")] * ((span - sum(widths[cell] for cell, _ in middle)) // widths[decap])
            middle += [(cell, "pad") for cell in pad(span - sum(widths[cell] for cell, _ in middle))]
            if orientation_of(len(placement) + 1) != orientation:
                placement.append(full)
            placement += [full, middle, full]
    instances = []
    for row, cells in enumerate(placement):
        x = 0
        for cell, role in cells:
            instances.append((row, round(x * site_width, 3), cell, role))
            x += widths[cell]
    return instances


def read_placement(path):
    instances = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or fields[2] not in widths:
            sys.exit(f"FAIL decap probe: {path}:{number}: expected row, x (um), a cell of the kit and a role")
        instances.append((int(fields[0]), float(fields[1]), fields[2], fields[3]))
    return instances


if args.placement:
    instances = read_placement(args.placement)
else:
    instances = generate()
    left_out = sorted(set(widths) - set(tested))
    print(f"decap probe: {len(tested)} cells under test, {len(left_out)} left out as dont_use: {' '.join(left_out)}")
with open(run_dir / "placement.txt", "w") as handle:
    for row, x, cell, role in instances:
        handle.write(f"{row} {x:.3f} {cell} {role}\n")


# placement on the site grid, without overlap
by_row = {}
for row, x, cell, role in instances:
    by_row.setdefault(row, []).append((x, cell, role))
for row, cells in sorted(by_row.items()):
    cells.sort()
    for (x, cell, _), (next_x, next_cell, _) in zip(cells, cells[1:]):
        if x + widths[cell] * site_width > next_x + 1e-6:
            fail(f"placement: {cell} at x {x:.3f} um overlaps {next_cell} at {next_x:.3f} um in row {row}")
    for x, cell, _ in cells:
        if abs(x / site_width - round(x / site_width)) > 1e-6:
            fail(f"placement: {cell} at x {x:.3f} um in row {row} is off the site grid")

# Neighbours of each cell under test: the cells that abut it in its row, and those over its
# width in the rows above and below.
cases = set()
for row, x, cell, role in instances:
    if role != "test":
        continue
    right_edge = x + widths[cell] * site_width
    beside = [name for other_x, name, _ in by_row.get(row, [])
              if abs(other_x + widths[name] * site_width - x) < 1e-6 or abs(other_x - right_edge) < 1e-6]
    stacked = [name for other_row in (row - 1, row + 1) for other_x, name, _ in by_row.get(other_row, [])
               if other_x < right_edge - 1e-6 and other_x + widths[name] * site_width > x + 1e-6]
    for decap in DECAPS:
        if len(beside) == 2 and set(beside) == {decap} and stacked and set(stacked) == {decap}:
            cases.add((cell, decap, orientation_of(row)))
if not args.placement:
    for cell in tested:
        for decap in DECAPS:
            for orientation in ("R0", "MX"):
                if (cell, decap, orientation) not in cases:
                    fail(f"placement: no {cell} in a row {orientation} between {decap} cells with {decap} above and below")

# the rows as a GDS of the kit's cells
layout = db.Layout()
layout.read(args.gds)
kit_cells = {cell.name for cell in layout.each_cell()}
top = layout.create_cell(TOP)
boundary = layout.find_layer(*BOUNDARY)
if boundary is None:
    sys.exit(f"FAIL decap probe: no cell outline layer {BOUNDARY} in {args.gds}")
outlines = []
for row, x, cell, role in instances:
    if cell not in kit_cells:
        sys.exit(f"FAIL decap probe: {cell} is not in {args.gds}")
    kit_cell = layout.cell(cell)
    if kit_cell.bbox_per_layer(boundary) != db.Box(0, 0, int(round(widths[cell] * site_width * 1000)),
                                                    int(round(row_height * 1000))):
        sys.exit(f"FAIL decap probe: the outline of {cell} in {args.gds} differs from its LEF size")
    bottom = row * row_height
    if orientation_of(row) == "R0":
        placed = db.DCplxTrans(1.0, 0.0, False, x, bottom)
    else:
        placed = db.DCplxTrans(1.0, 0.0, True, x, bottom + row_height)
    top.insert(db.DCellInstArray(kit_cell.cell_index(), placed))
    outlines.append((db.DBox(x, bottom, x + widths[cell] * site_width, bottom + row_height), row, x, cell, role))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
gds_path = run_dir / f"{TOP}.gds"
layout.write(str(gds_path))
print(f"decap probe: {len(instances)} cells in {len(by_row)} rows, {top.dbbox().width():.2f} x "
      f"{top.dbbox().height():.2f} um, written to {gds_path}")

# Main and extra rules of the kit's deck. Density is left out, since the rows are far smaller
# than the deck's windows, and antennas, since nothing is routed.
for old in list(run_dir.glob(f"{TOP}_{TOP}_*")) + list(run_dir.glob("drc_run_*.log")):
    old.unlink()
command = [sys.executable, str(KIT_DRC / "run_drc.py"), f"--path={gds_path}", f"--topcell={TOP}",
           f"--run_dir={run_dir}", "--run_mode=deep", "--no_density", "--mp=1", f"--density_thr={args.threads}"]
print("decap probe: " + " ".join(command), flush=True)
status = subprocess.run(command).returncode
if status not in (0, 1):
    sys.exit(f"FAIL decap probe: the kit's run_drc.py exited {status}")
for deck in ("main", "sg13g2_maximal"):
    log_path = run_dir / f"{TOP}_{TOP}_{deck}.log"
    if not log_path.is_file():
        sys.exit(f"FAIL decap probe: the {deck} deck wrote no {log_path}")
    if not re.search(r"KLayout DRC run for .* completed in [0-9.]+ seconds", log_path.read_text()):
        sys.exit(f"FAIL decap probe: the {deck} deck did not finish, see {log_path}")
database_path = run_dir / f"{TOP}_{TOP}_full.lyrdb"
if not database_path.is_file():
    sys.exit(f"FAIL decap probe: the deck wrote no {database_path} (exit {status})")

# every marker in the top cell's frame, with the cells that it touches
report = rdb.ReportDatabase("")
report.load(str(database_path))
markers = {}
for item in report.each_item():
    category = report.category_by_id(item.category_id()).name().strip("'")
    cell = report.cell_by_id(item.cell_id())
    boxes = []
    for value in item.each_value():
        if value.is_box():
            boxes.append(value.box())
        elif value.is_polygon():
            boxes.append(value.polygon().bbox())
        elif value.is_edge():
            boxes.append(db.DBox(value.edge().p1, value.edge().p2))
        elif value.is_edge_pair():
            boxes.append(value.edge_pair().bbox())
    if not boxes:
        fail(f"report: marker of {category} without a shape")
        continue
    area = boxes[0]
    for box in boxes[1:]:
        area += box
    # Deep mode may report a marker in the frame of a kit cell as well as in the top cell's, so
    # each is moved into the top cell's frame through the references and counted once.
    if cell is not None and cell.name() == TOP:
        frames = [db.DCplxTrans()]
    elif cell is not None:
        frames = [reference.trans for reference in cell.each_reference()
                  if report.cell_by_id(reference.parent_cell_id).name() == TOP]
    else:
        frames = []
    if not frames:
        fail(f"report: marker of {category} in {cell.name() if cell else 'no cell'}, not placed in {TOP}")
        continue
    for frame in frames:
        placed = frame * area
        key = (category, round(placed.left, 3), round(placed.bottom, 3), round(placed.right, 3), round(placed.top, 3))
        markers[key] = placed

for (category, *_), area in sorted(markers.items()):
    where = f"({area.center().x:.3f}, {area.center().y:.3f}) um"
    reach = area.enlarged(REACH, REACH)
    touched = [(x, row, name, role) for outline, row, x, name, role in outlines if outline.touches(reach)]
    touched.sort(key=lambda entry: (entry[1], entry[0]))
    cells = ", ".join(f"{name} ({role}, row {row} {orientation_of(row)}, x {x:.2f})" for x, row, name, role in touched)
    fail(f"{category} at {where}: {cells or 'no cell'}")

if status == 1 and not markers:
    fail("report: the kit's run_drc.py found violations that no marker shows")
print(f"decap probe: {len(markers)} markers of the kit's main and extra rules on {len(instances)} cells, "
      "abutted and without routing")
if failures:
    sys.exit(f"decap probe: {len(failures)} failures")
print(f"decap probe: no rule broken; {len(cases)} cases of a cell between two decaps, with the same decap "
      "in the rows above and below")
