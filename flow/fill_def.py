"""Copy of the routed DEF with the GDS's metal fill as wires of one special net, for extraction."""
import argparse
import re
import sys

import klayout.db as db

# The kit's filler datatype on each routing layer. Activ fill (1/22) is left out, since it has
# no wire above it to couple to.
FILL_LAYERS = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22)}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the filled GDS")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the same layout")
parser.add_argument("--out", required=True, help="the DEF to write")
parser.add_argument("--net", default="FILL")
parser.add_argument("--top", default="adana_mtk")
args = parser.parse_args()


def fail(message):
    print(f"fill def: FAIL {message}")
    sys.exit(1)


# fill squares
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
for number, (layer, datatype) in enumerate(FILL_LAYERS.values()):
    options.layer_map.map(db.LayerInfo(layer, datatype), number)
options.create_other_layers = False
layout = db.Layout()
try:
    layout.read(args.gds, options)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")

boxes = {}
for name, (layer, datatype) in FILL_LAYERS.items():
    index = layout.find_layer(layer, datatype)
    found = []
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box():
                found.append(shape.bbox().transformed(shapes.trans()))
            elif shape.is_polygon() or shape.is_simple_polygon():
                # a solid fill piece of several rectangles, split into them; they touch, on one net
                polygon = shape.polygon.transformed(shapes.trans())
                if polygon.holes() or not polygon.is_rectilinear():
                    fail(f"{name} fill holds a shape that is not rectilinear at {shape.bbox()}")
                for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    if not part.is_box():
                        fail(f"{name} fill at {shape.bbox()} does not split into rectangles")
                    found.append(part.bbox())
            else:
                fail(f"{name} fill holds a shape that is neither a rectangle nor a polygon at {shape.bbox()}")
            shapes.next()
    if not found:
        fail(f"{args.gds} holds no fill on {name} ({layer}/{datatype})")
    boxes[name] = found

# The router's DEF is in nanometres and the GDS in its own unit, so the scale is taken from both.
with open(args.def_file) as source:
    head = source.read(4096)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
if not units or not die:
    fail(f"{args.def_file} gives no UNITS or DIEAREA in its head")
scale = int(units.group(1)) * layout.dbu
die_low_x, die_low_y, die_high_x, die_high_y = map(int, die.groups())

# Each rectangle becomes a flush-ended special wire along its middle, whose width must be an even
# number of nanometres for the middle line to stay on the grid.
lines = [f"    - {args.net}\n"]
first = True
for name, found in boxes.items():
    for box in found:
        left, bottom, right, top_edge = (round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
        if left < die_low_x or bottom < die_low_y or right > die_high_x or top_edge > die_high_y:
            fail(f"{name} fill square ({left} {bottom}) ({right} {top_edge}) lies outside the die")
        # a rectangle of a solid piece may have an odd side: the wire then runs along the other
        # side, and where both are odd the rectangle loses 1 nm of its height
        keyword = "+ ROUTED" if first else "NEW"
        if (top_edge - bottom) % 2 and (right - left) % 2 == 0:
            width = right - left
            middle = left + width // 2
            lines.append(f"      {keyword} {name} {width} + SHAPE DRCFILL ( {middle} {bottom} ) ( {middle} {top_edge} )\n")
        else:
            width = (top_edge - bottom) // 2 * 2
            middle = bottom + width // 2
            lines.append(f"      {keyword} {name} {width} + SHAPE DRCFILL ( {left} {middle} ) ( {right} {middle} )\n")
        first = False
lines.append("      + USE GROUND ;\n")

# copy, with the net added to SPECIALNETS
added = False
with open(args.def_file) as source, open(args.out, "w") as output:
    for line in source:
        counted = re.match(r"SPECIALNETS (\d+) ;", line)
        if counted:
            line = f"SPECIALNETS {int(counted.group(1)) + 1} ;\n"
        elif line.startswith("END SPECIALNETS"):
            output.writelines(lines)
            added = True
        elif re.match(rf"\s*- {re.escape(args.net)}\s", line):
            fail(f"{args.def_file} already has a net {args.net}")
        output.write(line)
if not added:
    fail(f"{args.def_file} has no SPECIALNETS section")

counts = ", ".join(f"{name} {len(found)}" for name, found in boxes.items())
print(f"fill def: {sum(len(found) for found in boxes.values())} squares as net {args.net} ({counts}) into {args.out}")
