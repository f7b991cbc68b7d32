"""Run the kit's density rules on a GDS and hold every layer of the block to the kit's range."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--run-dir", required=True)
parser.add_argument("--table")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

KIT_DRC = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
KIT_RULES = [KIT_DRC / "rule_decks/sg13g2_tech_default.json",
             KIT_DRC / "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"]
CHIP_LAYERS = {"TopMetal2": "the chip owns TopMetal2 and fills it"}

# layer: GDS layers counted, layers cut out, window rule keys (minimum, maximum) of the kit's JSON
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], [], ("AFil_g2", "AFil_g3")),
    "GatPoly": ([(5, 0), (5, 22)], [], None),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)], ("MFil_h", "MFil_k")),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)], ("MFil_h", "MFil_k")),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)], ("MFil_h", "MFil_k")),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)], ("MFil_h", "MFil_k")),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)], ("MFil_h", "MFil_k")),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)], None),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)], None),
    "LBE": ([(157, 0)], [], None),
}
WINDOW = 800.0
STEP = 400.0
# The chip's density windows need not fall on the block's grid, so every window of the same size at
# each offset of SCAN um from the lower left, inside the outline, is measured and judged too.
SCAN = 40.0

# the deck's rule names by layer
RULES = [
    (r"AFil\.g[0-9]*", "Activ"),
    (r"GFil\.g", "GatPoly"),
    (r"M([1-5])\.[jk]", "Metal{}"),
    (r"M([1-5])Fil\.[hk]", "Metal{}"),
    (r"Slt\.i_M([1-5])", "Metal{}"),
    (r"TM([12])\.[cd]", "TopMetal{}"),
    (r"Slt\.i_TM([12])", "TopMetal{}"),
    (r"LBE\.i", "LBE"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def layer_of(rule):
    for pattern, name in RULES:
        match = re.fullmatch(pattern, rule)
        if match:
            return name.format(*match.groups())
    return None


# the kit's deck, in place
run_dir = pathlib.Path(args.run_dir)
run_dir.mkdir(parents=True, exist_ok=True)
table_path = pathlib.Path(args.table) if args.table else run_dir / "density.rpt"
for old in run_dir.glob("*_density.*"):
    old.unlink()
command = [sys.executable, str(KIT_DRC / "run_drc.py"), f"--path={args.gds}", f"--topcell={args.top}",
           f"--run_dir={run_dir}", "--density_only", f"--density_thr={args.threads}"]
print("density: " + " ".join(command), flush=True)
status = subprocess.run(command).returncode
stem = f"{pathlib.Path(args.gds).stem}_{args.top}_density"
log_path = run_dir / f"{stem}.log"
database_path = run_dir / f"{stem}.lyrdb"
for path in (log_path, database_path):
    if not path.is_file():
        sys.exit(f"FAIL density: the deck wrote no {path} (exit {status})")

# global figures from the deck's table; every line of the table must be understood
globals_ = {}
limits = {}
in_table = False
finished = False
for line in log_path.read_text().splitlines():
    message = line.split(" : ", 1)[1] if " : " in line else line
    if "Density Report" in message:
        in_table = True
        continue
    if not in_table:
        continue
    text = message.strip()
    if re.fullmatch(r"#*|-*|Layer areas and percentages \(units: um\^2\)", text):
        continue
    if re.fullmatch(r"Total Area\s*=\s*[0-9.]+ um\^2", text):
        continue
    if re.fullmatch(r"\S+\s+Area\s+=\s*[0-9.]+ \S+", text):
        continue
    match = re.fullmatch(r"(\S+)\s+Density %\s*=\s*([0-9.]+)%\s*\[(.*)\]", text)
    if match:
        name = match.group(1)
        globals_[name] = float(match.group(2))
        bounds = dict(re.findall(r"(Min|Max) = ([0-9.]+)%", match.group(3)))
        limits[name] = (float(bounds.get("Min", 0.0)), float(bounds.get("Max", 100.0)))
        continue
    if re.fullmatch(r"KLayout DRC run for density table completed in [0-9.]+ seconds", text):
        finished = True
        in_table = False
        continue
    fail(f"log: unparsed line in the density table: {text}")
if not finished:
    fail("log: the density table is missing or did not finish")
for name in LAYERS:
    if name not in globals_:
        fail(f"log: no global density of {name}")

# markers of the deck
markers = {}
try:
    root = ElementTree.parse(database_path).getroot()
except ElementTree.ParseError as error:
    sys.exit(f"FAIL density: {database_path}: {error}")
items = root.find("items")
if items is None:
    sys.exit(f"FAIL density: {database_path} has no items section")
for item in items.findall("item"):
    rule = item.findtext("category", "").strip().strip("'")
    name = layer_of(rule)
    if name is None:
        fail(f"markers: rule {rule} of the deck is not known to this check")
        continue
    ratio = None
    for value in item.iter("value"):
        found = re.search(r"ratio_percent\s*:\s*([0-9.]+)", value.text or "")
        if found:
            ratio = float(found.group(1))
    markers.setdefault(name, []).append((rule, ratio))

# Window figures: the deck reports only the windows that break a rule, so every window that it
# checks (800 um wide on a 400 um step from the lower left, and a last row and column on the top
# and right edges) is measured here too.
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL density: no cell {args.top} in {args.gds}")
bounds = top.dbbox()


class Receiver(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile, area, dbu, clip):
        self.areas[(column, row)] = area


def tile_areas(origin, size, count):
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = layout.dbu
    processor.tile_origin(*origin)
    processor.tile_size(*size)
    processor.tiles(*count)
    receivers = {}
    for name, (counted, cut, _) in LAYERS.items():
        terms = []
        for number, (layer, datatype) in enumerate(counted + cut):
            variable = f"layer_{len(receivers)}_{number}"
            processor.input(variable, layout, top.cell_index(), db.LayerInfo(layer, datatype))
            terms.append(variable)
        expression = "(" + " + ".join(terms[:len(counted)]) + ")"
        if cut:
            expression = f"({expression} - ({' + '.join(terms[len(counted):])}))"
        receivers[name] = Receiver()
        processor.output(f"out_{len(receivers)}", receivers[name])
        processor.queue(f"_output(out_{len(receivers)}, to_f(({expression} & _tile).area))")
    processor.execute("density windows")
    return {name: receiver.areas for name, receiver in receivers.items()}


width = bounds.width()
height = bounds.height()
columns = int((width - WINDOW) // STEP) + 1
rows = int((height - WINDOW) // STEP) + 1
half = STEP
grid = tile_areas((bounds.left, bounds.bottom), (half, half), (columns + 1, rows + 1))
right = tile_areas((bounds.right - WINDOW, bounds.bottom), (WINDOW, half), (1, rows + 1))
upper = tile_areas((bounds.left, bounds.top - WINDOW), (half, WINDOW), (columns + 1, 1))
corner = tile_areas((bounds.right - WINDOW, bounds.top - WINDOW), (half, half), (2, 2))
window_area = WINDOW * WINDOW / layout.dbu ** 2
windows = {}
for name in LAYERS:
    figures = []
    for column in range(columns):
        for row in range(rows):
            figures.append(sum(grid[name][(column + dx, row + dy)] for dx in (0, 1) for dy in (0, 1)))
    if width > WINDOW + (columns - 1) * STEP:
        figures += [right[name][(0, row)] + right[name][(0, row + 1)] for row in range(rows)]
    if height > WINDOW + (rows - 1) * STEP:
        figures += [upper[name][(column, 0)] + upper[name][(column + 1, 0)] for column in range(columns)]
        figures.append(sum(corner[name].values()))
    windows[name] = [100.0 * area / window_area for area in figures]

# every window at each offset of the scan step that lies inside the outline
scan_columns = int(width // SCAN)
scan_rows = int(height // SCAN)
span = int(round(WINDOW / SCAN))
scan = tile_areas((bounds.left, bounds.bottom), (SCAN, SCAN), (scan_columns, scan_rows))
scanned = {}
for name in LAYERS:
    # sums over span x span tiles by a table of prefix sums
    prefix = [[0.0] * (scan_rows + 1) for _ in range(scan_columns + 1)]
    for column in range(scan_columns):
        for row in range(scan_rows):
            prefix[column + 1][row + 1] = (scan[name][(column, row)] + prefix[column][row + 1]
                                           + prefix[column + 1][row] - prefix[column][row])
    figures = []
    for column in range(scan_columns - span + 1):
        for row in range(scan_rows - span + 1):
            area = (prefix[column + span][row + span] - prefix[column][row + span]
                    - prefix[column + span][row] + prefix[column][row])
            figures.append((100.0 * area / window_area, column * SCAN, row * SCAN))
    if not figures:
        sys.exit(f"FAIL density: the outline is smaller than one window of {WINDOW:.0f} um")
    scanned[name] = (min(figures), max(figures))

rules = {}
for path in KIT_RULES:
    if path.is_file():
        rules.update(json.loads(path.read_text()).get("drc_rules", {}))

# judgement and table
rows_out = []
for name, (_, _, window_keys) in LAYERS.items():
    value = globals_.get(name)
    low, high = limits.get(name, (None, None))
    if low is None:
        global_range = "-"
    elif high >= 100.0:
        global_range = f"at least {low:.0f}%"
    elif low <= 0.0:
        global_range = f"at most {high:.0f}%"
    else:
        global_range = f"{low:.0f}% to {high:.0f}%"
    least = min(windows[name])
    most = max(windows[name])
    (scan_least, least_x, least_y), (scan_most, most_x, most_y) = scanned[name]
    if window_keys:
        window_low, window_high = (100.0 * rules[key] for key in window_keys)
        window_range = f"{window_low:.0f}% to {window_high:.0f}%"
    else:
        window_range = "no rule"
    found = markers.get(name, [])
    if name in CHIP_LAYERS:
        verdict = f"not judged: {CHIP_LAYERS[name]}"
    else:
        problems = []
        if value is None:
            problems.append("no global figure")
        elif not low <= value <= high:
            problems.append(f"global {value:.2f}% outside {global_range}")
        # the deck's window ranges include their ends, so a window at exactly the limit fails
        windows_within = not window_keys or (window_low < least and most < window_high)
        if not windows_within:
            problems.append(f"window {least:.2f}% to {most:.2f}% outside {window_range}")
        for rule, ratio in found:
            problems.append(f"marker {rule}" + ("" if ratio is None else f" at {ratio:.2f}%"))
        window_markers = [rule for rule, _ in found if re.fullmatch(r"AFil\.g[23]|M[1-5]Fil\.[hk]", rule)]
        if not window_markers and not windows_within:
            problems.append("the deck passed a window that is measured out of range here")
        if window_keys and not window_low < scan_least:
            problems.append(f"window at offset ({least_x:.0f}, {least_y:.0f}) um {scan_least:.2f}% under {window_low:.0f}%")
        if window_keys and not scan_most < window_high:
            problems.append(f"window at offset ({most_x:.0f}, {most_y:.0f}) um {scan_most:.2f}% over {window_high:.0f}%")
        verdict = "pass" if not problems else "fail"
        for problem in problems:
            fail(f"{name}: {problem}")
    shown = "-" if value is None else f"{value:.2f}%"
    rows_out.append((name, shown, global_range, f"{least:.2f}% to {most:.2f}%", f"{scan_least:.2f}% to {scan_most:.2f}%",
                     window_range, verdict))

header = ("Layer", "Global", "Global rule", "Windows", f"Every {SCAN:.0f} um", "Window rule", "Verdict")
widths = [max(len(row[i]) for row in rows_out + [header]) for i in range(len(header))]
lines = [f"density of {args.gds}, {len(windows['Activ'])} windows of {WINDOW:.0f} um on the kit's grid "
         f"and {(scan_columns - span + 1) * (scan_rows - span + 1)} at every {SCAN:.0f} um"]
for row in [header] + rows_out:
    lines.append("  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip())
table_path.write_text("\n".join(lines) + "\n")
print("\n".join(lines))

if status not in (0, 1):
    fail(f"the kit's run_drc.py exited {status}")
if failures:
    sys.exit(f"density: {len(failures)} failures")
print("density: every layer of the block within the kit's range")
