"""Add active and metal fill to the routed GDS, in its top cell, on the kit's filler datatypes."""
import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--clock-port", action="append", default=[], help="a clock input, whose net the DEF may call a signal")
parser.add_argument("--guard-nets", help="nets that the fill keeps away from, one a line, name first")
args = parser.parse_args()
start = time.time()

# GDS layer numbers of the kit
ACTIV, GATPOLY, CONT, TRANS = 1, 5, 6, 26
NWELL, NBULAY, PWELL, THICK_OXIDE, NO_METAL_FILL = 31, 32, 46, 44, 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_NEIGHBOURS = {8: [10], 10: [8, 30], 30: [10, 50], 50: [30, 67], 67: [50]}
DRAWING, PIN, BLOCK, MASK, FILLER, NOFILL, SLIT = 0, 2, 21, 20, 22, 23, 24

# Fill is drawn on the layers under their density minimum on the unfilled release layout. Metal5,
# TopMetal1 and GatPoly are within their ranges and TopMetal2 belongs to the chip.
FILLED_METALS = ["Metal1", "Metal2", "Metal3", "Metal4"]

# clearances in um
EDGE_METAL = 0.42
EDGE_ACTIVE = 1.1
MACRO_HALO = 2.0
TAP_HALO = 3.0
CLOCK_KEEPOUT = 2.5
GUARD_KEEPOUT = 1.0
# the abstract's opening reaches 0.6 um beside a pin along the edge
PIN_OPENING = 0.6

# Each fill rectangle keeps a margin from every obstacle: the kit's least space to metal (0.42 um),
# and 0.5 um around active fill, with the obstacles sized up where the kit asks more. Fill keeps
# 0.6 um to other fill. Squares of 4 um go first, and narrower rectangles fill what is left, each
# size on its grid and on that grid shifted by half a pitch. The narrow ones lie along the routing
# direction, so that they fit between the wires; on Activ they lie along the rows. (width across,
# length along) in um:
METAL_MARGIN = 0.42
ACTIVE_MARGIN = 0.5
FILL_SPACE = 0.6
SHAPES = [(4.0, 4.0), (1.0, 4.0), (1.0, 2.0), (1.0, 1.0)]
HORIZONTAL = {1, 8, 30, 67}

# Metal2 to Metal4 get solid fill, with a width of 1.0 um or more and pieces cut on a 5 um grid.
# Rectangles on a grid left Metal4 at 23.98% in an 800 um window between the macro rows (offset
# 2000, 640 um), under the kit's 25% window minimum: the clock keep-out of Metal3 and the wires on
# Metal4 leave gaps that the grid uses badly.
SOLID = {10, 30, 50}
MIN_WIDTH = 1.0
PIECE = 5.0
TILE = 100.0


def um(value):
    return int(round(value * 1000))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if match is None:
        sys.exit(f"fill: no {name} section in {args.def_file}")
    return match.group(1)


def statements(block):
    return [item.strip() for item in re.split(r";\s*\n", block) if item.strip().startswith("- ")]


# clock and supply nets of the DEF
with open(args.def_file) as handle:
    text = handle.read()
clock_nets = set()
for statement in statements(section(text, "NETS")):
    if re.search(r"\+\s*USE\s+CLOCK\b", statement):
        clock_nets.add(statement.split()[1])
for statement in statements(section(text, "PINS")):
    if statement.split()[1] in args.clock_port:
        match = re.search(r"\+\s*NET\s+(\S+)", statement)
        if match is None:
            sys.exit(f"fill: clock port {statement.split()[1]} has no net in {args.def_file}")
        clock_nets.add(match.group(1))
supply_nets = set()
for statement in statements(section(text, "SPECIALNETS")):
    if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
        supply_nets.add(statement.split()[1])
del text
if not clock_nets or not supply_nets:
    sys.exit(f"fill: {len(clock_nets)} clock and {len(supply_nets)} supply nets in {args.def_file}")

# macros are the LEF's blocks
macro_cells = set()
for path in args.lef:
    with open(path) as handle:
        lef = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", lef, re.S | re.M):
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            macro_cells.add(name)

# routed wires with their net names, from the DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "net"
routed = db.Layout()
routed.read(args.def_file, options)
routed_top = routed.cell(args.top)
if routed_top is None:
    sys.exit(f"fill: no cell {args.top} in {args.def_file}")

net_names = {}


def net_of(shape):
    if shape.prop_id not in net_names:
        net_names[shape.prop_id] = dict(routed.properties(shape.prop_id)).get("net")
    return net_names[shape.prop_id]


# shapes of the DEF's top cell on one layer whose net the test keeps
def net_shapes(number, datatypes, keep):
    region = db.Region()
    for datatype in datatypes:
        index = routed.find_layer(number, datatype)
        if index is None:
            continue
        for shape in routed_top.shapes(index).each():
            if shape.prop_id and keep(net_of(shape)):
                region.insert(shape.polygon)
    return region


clock_wires = {}
for name, number in METALS.items():
    clock_wires[name] = net_shapes(number, (DRAWING, PIN), lambda net: net in clock_nets).merged()
if clock_wires["Metal2"].is_empty() and clock_wires["Metal3"].is_empty():
    sys.exit("fill: no clock wire found on Metal2 or Metal3")

# Long nets of the paths closest to the setup margin lose most to the fill beside, above and below
# them, so the fill keeps off them as it does off the clock, at a smaller distance.
guard_wires = {name: db.Region() for name in METALS}
if args.guard_nets:
    with open(args.guard_nets) as handle:
        guard_nets = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
    for name, number in METALS.items():
        guard_wires[name] = net_shapes(number, (DRAWING,), lambda net: net is not None and net.replace("\\", "") in guard_nets).merged()
    if guard_nets and all(region.is_empty() for region in guard_wires.values()):
        sys.exit(f"fill: no wire of the {len(guard_nets)} guarded nets found in {args.def_file}")
    print(f"fill: {len(guard_nets)} guarded nets")

# Signal pins at the die edge: the abstract leaves an opening around each in its obstruction, where
# the chip's wires meet the pin, so fill keeps its margin from the whole opening.
edge_pins = {}
for number in METALS.values():
    edge_pins[number] = net_shapes(number, (PIN,), lambda net: net not in supply_nets).merged()
if edge_pins[METALS["Metal3"]].is_empty():
    sys.exit("fill: no signal pin found on Metal3")

# power taps: every supply pin of the block
taps = net_shapes(126, (PIN,), lambda net: net in supply_nets)
if taps.is_empty():
    sys.exit("fill: no supply pin found on TopMetal1")
die = db.Region(routed_top.bbox())
outline = routed.find_layer(189, 4)
if outline is not None and not routed_top.shapes(outline).is_empty():
    die = db.Region(routed_top.shapes(outline))
del routed
print(f"fill: {len(clock_nets)} clock nets, {taps.count()} taps, {time.time() - start:.0f} s")

# the routed GDS
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no cell {args.top} in {args.gds}")
if layout.dbu != 0.001:
    sys.exit(f"fill: database unit {layout.dbu} um, 0.001 expected")

macros = db.Region()
for instance in top.each_inst():
    if instance.cell.name in macro_cells:
        macros.insert(instance.bbox())
if macros.is_empty():
    sys.exit(f"fill: no macro of {sorted(macro_cells)} in {args.gds}")
macro_indexes = [cell.cell_index() for cell in layout.each_cell() if cell.name in macro_cells]
print(f"fill: {macros.count()} macros, {time.time() - start:.0f} s")


# Shapes inside the macros are left out: nothing is placed within their halo anyway.
def shapes(number, datatypes, box):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec_overlapping(index, box)
        iterator.unselect_cells(macro_indexes)
        region.insert(iterator)
    region.merged_semantics = False
    return region


def sized(region, distance):
    region.merged_semantics = False
    return region.sized(um(distance))


def active_obstacles(box):
    region = shapes(ACTIV, [DRAWING, PIN, MASK, NOFILL], box) + shapes(THICK_OXIDE, [DRAWING], box)
    region += sized(shapes(GATPOLY, [DRAWING], box) + shapes(CONT, [DRAWING], box), 1.1 - ACTIVE_MARGIN)
    wells = shapes(NWELL, [DRAWING], box) + shapes(NBULAY, [DRAWING], box) + shapes(TRANS, [DRAWING], box)
    region += sized(wells, 1.0 - ACTIVE_MARGIN) + sized(shapes(PWELL, [BLOCK], box), 1.5 - ACTIVE_MARGIN)
    return region + (active_keepout & db.Region(box))


# The clock keep-out of the layers just above and below counts too, so that no fill lies over or
# under a clock wire.
def metal_obstacles(number, box):
    region = shapes(number, [DRAWING, PIN, SLIT, NOFILL], box) + shapes(NO_METAL_FILL, [DRAWING], box)
    for neighbour in METAL_NEIGHBOURS[number]:
        region += shapes(neighbour, [NOFILL], box)
    region += sized(shapes(TRANS, [DRAWING], box), 1.0 - METAL_MARGIN)
    return region + (metal_keepout[number] & db.Region(box))


# A rectangle is placed where its pixel, the rectangle with its margin, overlaps no obstacle.
# Pixels stay inside their tile, so rectangles of two tiles are two margins apart.
def fill_tile(task):
    number, left, bottom, right, top_edge = task
    tile = db.Box(left, bottom, right, top_edge)
    reach = tile.enlarged(um(3), um(3))
    if number == ACTIV:
        margin = ACTIVE_MARGIN
        obstacles = active_obstacles(reach)
    else:
        margin = METAL_MARGIN
        obstacles = metal_obstacles(number, reach)
    if number in SOLID:
        return solid(obstacles, tile)
    obstacles = obstacles & db.Region(reach)
    obstacles.merged_semantics = False
    placed = db.Region()
    boxes = []
    for across, along in SHAPES:
        width, height = (along, across) if number in HORIZONTAL else (across, along)
        pitch_x = um(width + 2 * margin)
        pitch_y = um(height + 2 * margin)
        for dx, dy in [(0, 0), (pitch_x // 2, 0), (0, pitch_y // 2), (pitch_x // 2, pitch_y // 2)]:
            origin = db.Point(left + dx, bottom + dy)
            columns = (right - origin.x) // pitch_x
            rows = (top_edge - origin.y) // pitch_y
            if columns <= 0 or rows <= 0:
                continue
            step = db.Vector(pitch_x, pitch_y)
            covered = obstacles.rasterize(origin, step, step, columns, rows)
            spaced = placed.sized(um(FILL_SPACE - margin)).rasterize(origin, step, step, columns, rows)
            for row in range(rows):
                y = origin.y + row * pitch_y + um(margin)
                for column in range(columns):
                    if covered[row][column] == 0 and spaced[row][column] == 0:
                        x = origin.x + column * pitch_x + um(margin)
                        box = db.Box(x, y, x + um(width), y + um(height))
                        placed.insert(box)
                        boxes.append(db.Polygon(box).to_s())
    return boxes


# Where rectangles on a grid leave too much unused, the free area itself is the fill: it is cut
# into pieces of at most 5 um and every part narrower than 1 um is taken away.
def solid(obstacles, tile):
    inner = db.Region(tile.enlarged(-um(FILL_SPACE / 2), -um(FILL_SPACE / 2)))
    obstacles.merged_semantics = True
    free = inner - obstacles.sized(um(METAL_MARGIN))
    cuts = db.Region()
    for x in range(tile.left, tile.right, um(PIECE)):
        cuts.insert(db.Box(x, tile.bottom, x + um(FILL_SPACE), tile.top))
    for y in range(tile.bottom, tile.top, um(PIECE)):
        cuts.insert(db.Box(tile.left, y, tile.right, y + um(FILL_SPACE)))
    half = um(MIN_WIDTH / 2)
    pieces = (free.sized(-half).sized(half) - cuts).sized(-half).sized(half)

    # Opening can leave two parts of a cut neck closer than the fill space: both are dropped.
    faults = pieces.space_check(um(FILL_SPACE)).polygons() + pieces.width_check(um(MIN_WIDTH)).polygons()
    pieces = pieces.not_interacting(faults)
    return [polygon.to_s() for polygon in pieces.each()]


def keepouts(margin, edge):
    frame = db.Region(die.bbox().enlarged(um(10), um(10))) - die.sized(um(margin - edge))
    region = macros.sized(um(MACRO_HALO - margin)) + taps.sized(um(TAP_HALO - margin))
    return region + frame


# The clock keep-out is drawn on the kit's nofill layers, where the metal fill finds it as an
# obstacle and the chip's own fill keeps out too. Active fill keeps out of every layer's.
active_keepout = keepouts(ACTIVE_MARGIN, EDGE_ACTIVE)
for name, number in METALS.items():
    nofill = clock_wires[name].sized(um(CLOCK_KEEPOUT)) + guard_wires[name].sized(um(GUARD_KEEPOUT))
    if not nofill.is_empty():
        top.shapes(layout.layer(number, NOFILL)).insert(nofill)
    active_keepout += clock_wires[name].sized(um(CLOCK_KEEPOUT - ACTIVE_MARGIN))
metal_keepout = {}
for number in METALS.values():
    metal_keepout[number] = keepouts(METAL_MARGIN, EDGE_METAL) + edge_pins[number].sized(um(PIN_OPENING))

# tiles in parallel
bounds = die.bbox()
layers = [("Activ", ACTIV)] + [(name, METALS[name]) for name in FILLED_METALS]
tasks = []
for name, number in layers:
    for left in range(bounds.left, bounds.right, um(TILE)):
        for bottom in range(bounds.bottom, bounds.top, um(TILE)):
            tasks.append((number, left, bottom, min(left + um(TILE), bounds.right), min(bottom + um(TILE), bounds.top)))
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    results = pool.map(fill_tile, tasks, chunksize=1)
counts = {}
for (number, *_), boxes in zip(tasks, results):
    target = top.shapes(layout.layer(number, FILLER))
    for text in boxes:
        target.insert(db.Polygon.from_s(text))
for name, number in layers:
    index = layout.find_layer(number, FILLER)
    counts[name] = top.shapes(index).size()
    print(f"fill: {name} {counts[name]} shapes")

# no write times in the records, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"fill: {args.out} written, {sum(counts.values())} shapes, {time.time() - start:.0f} s")
