"""Current density of every strap, rail and via array of the grids, from sign-off's ir folder."""
import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# SG13G2 Process Specification, section Maximum Current Densities (average current, 11 years
# at 105 C): a wire up to the narrow width takes a fixed current, a wider one mA per um of width
WIRE_LIMITS = {
    "Metal1": (0.36, 0.36, 1.0),
    "Metal2": (0.30, 0.6, 2.0),
    "Metal3": (0.30, 0.6, 2.0),
    "Metal4": (0.30, 0.6, 2.0),
    "Metal5": (0.30, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 16.0),
}
# mA a cut, by the cut layer between two routing layers
CUT_LIMITS = {
    ("Metal1", "Metal2"): ("Via1", 0.4),
    ("Metal2", "Metal3"): ("Via2", 0.4),
    ("Metal3", "Metal4"): ("Via3", 0.4),
    ("Metal4", "Metal5"): ("Via4", 0.4),
    ("Metal5", "TopMetal1"): ("TopVia1", 1.4),
    ("TopMetal1", "TopMetal2"): ("TopVia2", 10.0),
}
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SNAP = 0.0015

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="sign-off's ir folder")
parser.add_argument("--shapes", required=True, help="grid shapes of the layout (tests/grid_shapes.tcl)")
parser.add_argument("--lef", required=True, help="technology LEF, whose DCCURRENTDENSITY is compared")
parser.add_argument("--rails", nargs="+", default=["VDD_AO", "VDD_TRK", "VSS"])
parser.add_argument("--scale", type=float, default=1.25, help="power factor of the requirement")
parser.add_argument("--reach", type=float, default=5.0, help="um from a via row's ends to its array")
parser.add_argument("--report", help="table of every shape judged")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lef_limits(path):
    limits = {}
    layer = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", line)
        if found and layer:
            limits[layer] = float(found.group(1))
    return limits


class Layer:
    """wire rectangles of one net on one layer, searchable by x"""

    def __init__(self):
        self.boxes = []

    def freeze(self):
        self.boxes.sort()
        self.starts = [box[0] for box in self.boxes]
        self.widest = max((box[2] - box[0] for box in self.boxes), default=0.0)

    def at(self, x, y):
        low = bisect.bisect_left(self.starts, x - self.widest - SNAP)
        high = bisect.bisect_right(self.starts, x + SNAP)
        return [box for box in self.boxes[low:high]
                if box[0] - SNAP <= x <= box[2] + SNAP and box[1] - SNAP <= y <= box[3] + SNAP]


def distance(box, x, y):
    return max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)


def cross_section(boxes, x, y, horizontal):
    """width of the metal at (x, y) across the current, from the boxes that hold the point"""
    spans = sorted((box[1], box[3]) if horizontal else (box[0], box[2]) for box in boxes)
    point = y if horizontal else x
    low, high = spans[0]
    for start, end in spans[1:]:
        if start <= high + SNAP:
            high = max(high, end)
        elif start > point:
            break
        else:
            low, high = start, end
    return high - low


wires = defaultdict(Layer)
vias = defaultdict(list)
try:
    with open(args.shapes) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] in ("wire", "pin"):
                wires[(row["net"], row["layer"])].boxes.append(box)
            elif row["kind"] == "via":
                cuts = int(row["cuts"])
                if cuts <= 0:
                    fail(f"via at {box} on {row['net']} has no cuts")
                vias[(row["net"], row["layer"], row["upper"])].append([box, cuts, 0.0])
            else:
                fail(f"unknown shape kind {row['kind']}")
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read {args.shapes}: {error}")
for layer in wires.values():
    layer.freeze()

BUCKET = 20.0


def bucket(x, y):
    return int(x // BUCKET), int(y // BUCKET)


# via arrays by net, layers and 20 um square, each in every square within reach of it
via_index = defaultdict(lambda: defaultdict(list))
for key, arrays in vias.items():
    for array in arrays:
        x0, y0, x1, y1 = array[0]
        column0, row0 = bucket(x0 - args.reach, y0 - args.reach)
        column1, row1 = bucket(x1 + args.reach, y1 + args.reach)
        for column in range(column0, column1 + 1):
            for row in range(row0, row1 + 1):
                via_index[key][(column, row)].append(array)

# limits of the specification against the technology LEF
lef = lef_limits(args.lef)
print(f"{'layer':10} {'specification':>18} {'LEF':>14}")
for layer, (narrow, fixed, density) in WIRE_LIMITS.items():
    unit = f"{density:g} mA/um" + (f", {fixed:g} mA to {narrow:g} um" if narrow else "")
    note = "" if lef.get(layer) == density else "  differs"
    print(f"{layer:10} {unit:>18} {lef.get(layer, 'none')!s:>10} mA/um{note}")
for cut, limit in CUT_LIMITS.values():
    note = "" if lef.get(cut) == limit else "  differs"
    print(f"{cut:10} {limit:>12g} mA/cut {lef.get(cut, 'none')!s:>8} mA/cut{note}")


def wire_limit(layer, width):
    narrow, fixed, density = WIRE_LIMITS[layer]
    return fixed if width <= narrow else density * width


# worst row of each wire rectangle, in mA at the scaled power
worst_wire = {}
loose = defaultdict(lambda: [0, 0.0])
failures = []
for rail in args.rails:
    path = Path(args.ir) / f"{rail}.current.csv"
    rows = 0
    try:
        table = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with table:
        for row in csv.DictReader(table):
            rows += 1
            try:
                layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
                x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                current = float(row["Current"]) * 1e3 * args.scale
            except (KeyError, ValueError) as error:
                fail(f"{path} row {rows}: {error}")
            if layer0 != layer1:
                lower, upper = sorted((layer0, layer1), key=ORDER.index)
                candidates = via_index.get((rail, lower, upper), {}).get(bucket(x0, y0), []) + \
                    via_index.get((rail, lower, upper), {}).get(bucket(x1, y1), [])
                # the solver merges nodes, so either end of a via row may have moved off its array
                nearest = min(candidates, default=None, key=lambda array: min(
                    distance(array[0], x0, y0), distance(array[0], x1, y1)))
                if nearest is None or min(distance(nearest[0], x0, y0), distance(nearest[0], x1, y1)) > args.reach:
                    fail(f"{rail}: the via row {lower}-{upper} at ({x0}, {y0}) lies in no via of the layout")
                nearest[2] += current
                continue
            if layer0 not in WIRE_LIMITS:
                fail(f"{rail}: no limit for {layer0}")
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            boxes = wires[(rail, layer0)].at(x, y) if (rail, layer0) in wires else []
            if not boxes:
                # metal of a cell or macro pin: judged against the narrowest wire's current
                entry = loose[(rail, layer0)]
                entry[0] += 1
                entry[1] = max(entry[1], current)
                if current > WIRE_LIMITS[layer0][1] and WIRE_LIMITS[layer0][0]:
                    failures.append(f"{rail} {layer0} pin metal at ({x:.2f}, {y:.2f}): {current:.3f} mA "
                                    f"over {WIRE_LIMITS[layer0][1]} mA")
                continue
            width = cross_section(boxes, x, y, horizontal)
            owner = max(boxes, key=lambda box: (box[2] - box[0]) if horizontal else (box[3] - box[1]))
            key = (rail, layer0, owner)
            ratio = current / wire_limit(layer0, width)
            if key not in worst_wire or ratio > worst_wire[key][0]:
                worst_wire[key] = (ratio, current, width, x, y)
    if rows == 0:
        fail(f"{path} is empty")
    print(f"{rail}: {rows} rows of the current table")

# every via array takes the current of the rows inside it, shared evenly among its cuts
worst_via = {}
for (rail, lower, upper), arrays in vias.items():
    cut, limit = CUT_LIMITS[(lower, upper)]
    for box, cuts, current in arrays:
        per_cut = current / cuts
        worst_via[(rail, cut, box)] = (per_cut / limit, per_cut, cuts, current)

# worst shape of each rail and layer
summary = defaultdict(lambda: [0, 0, None])
for (rail, layer, box), (ratio, current, width, x, y) in worst_wire.items():
    entry = summary[(rail, layer)]
    entry[0] += 1
    entry[1] += ratio > 1.0
    if entry[2] is None or ratio > entry[2][0]:
        entry[2] = (ratio, f"{current:.3f} mA over {width:.2f} um = {current / width:.3f} mA/um", x, y)
    if ratio > 1.0:
        failures.append(f"{rail} {layer} at ({x:.2f}, {y:.2f}): {current:.3f} mA over {width:.2f} um")
for (rail, cut, box), (ratio, per_cut, cuts, current) in worst_via.items():
    entry = summary[(rail, cut)]
    entry[0] += 1
    entry[1] += ratio > 1.0
    if entry[2] is None or ratio > entry[2][0]:
        entry[2] = (ratio, f"{current:.3f} mA over {cuts} cuts = {per_cut:.4f} mA/cut",
                    (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if ratio > 1.0:
        failures.append(f"{rail} {cut} array at ({box[0]:.2f}, {box[1]:.2f}): {per_cut:.4f} mA a cut, {cuts} cuts")

print(f"at {args.scale} times the workload power")
print(f"{'rail':8} {'layer':10} {'shapes':>7} {'over':>5} {'worst':>7}  worst shape")
for rail in args.rails:
    for layer in ORDER + [cut for cut, _ in CUT_LIMITS.values()]:
        if (rail, layer) not in summary:
            continue
        count, over, (ratio, text, x, y) = summary[(rail, layer)]
        print(f"{rail:8} {layer:10} {count:7} {over:5} {ratio * 100:6.1f}%  {text} at ({x:.2f}, {y:.2f})")
    for (loose_rail, layer), (count, current) in sorted(loose.items()):
        if loose_rail == rail:
            narrow, fixed, _ = WIRE_LIMITS[layer]
            print(f"{rail:8} {layer:10} {count:7} pin-metal rows, largest {current:.4f} mA, "
                  f"{current / fixed * 100:.1f}% of the {fixed} mA of a wire {narrow} um wide")

if args.report:
    with open(args.report, "w") as report:
        report.write("rail\tlayer\tx0\ty0\tx1\ty1\tcurrent_ma\twidth_um_or_cuts\tratio\n")
        for (rail, layer, box), (ratio, current, width, x, y) in sorted(worst_wire.items()):
            report.write(f"{rail}\t{layer}\t" + "\t".join(f"{value:.3f}" for value in box)
                         + f"\t{current:.4f}\t{width:.3f}\t{ratio:.4f}\n")
        for (rail, cut, box), (ratio, per_cut, cuts, current) in sorted(worst_via.items()):
            report.write(f"{rail}\t{cut}\t" + "\t".join(f"{value:.3f}" for value in box)
                         + f"\t{current:.4f}\t{cuts}\t{ratio:.4f}\n")

if failures:
    for line in failures[:20]:
        print(f"over the limit: {line}")
    fail(f"{len(failures)} shapes over the kit's current density limit")
print("current density: every shape within the kit's limits")
