"""Hold the hand-off views to one another, to the layout's taps and to sign-off's port timing."""
import argparse
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from views import read_netlist  # noqa: E402

TOP = "adana_mtk"
SUPPLIES = {"VDD_AO": "POWER", "VDD_TRK": "POWER", "VSS": "GROUND"}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
SWITCHED_PREFIX = "u_trk/"
# The shift view must time the chains at their ports: every scan input and scan_en by setup and
# hold, and every scan output by its late and early clock-to-output.
SCAN_MODE = "shift"
SCAN_ROLES = {"scan_in[*]": ("setup", "hold"), "scan_en": ("setup", "hold"), "scan_out[*]": ("late", "early")}
POWER_PINS = {"VDD", "VDD!", "VDDARRAY!"}
GROUND_PINS = {"VSS", "VSS!"}
# The Liberty views are timed on the same netlist, cells and extraction as sign-off. What is left
# is the place-and-route tool's delay calculation against OpenSTA's and the interpolation along
# the Liberty's load axis, 13 ps at most on the signed-off layout in either mode.
TOLERANCE_NS = 0.025
TOLERANCE_SHARE = 0.01

failures = []


def fail(check, message):
    failures.append((check, message))


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        sys.exit(f"FAIL files: {error}")


# LEF

def read_lef(path):
    pins = {}
    obstructions = {}
    macro = {}
    name = None
    layer = None
    section = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN") and section is None:
            macro[key] = words[1:]
        elif key == "PIN":
            name = words[1]
            section = "pin"
            pins[name] = {"direction": None, "use": None, "shapes": []}
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == name:
            section = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
        elif key == "DIRECTION" and section == "pin":
            pins[name]["direction"] = words[1].lower()
        elif key == "USE" and section == "pin":
            pins[name]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[name]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
    return macro, pins, obstructions


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();,:"]+|[{}();,:]')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stream = TOKEN.findall(text)
    position = 0

    def word(value):
        return value[1:-1] if value.startswith('"') else value

    def values_until_close():
        nonlocal position
        values = []
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(word(stream[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while stream[position] != "}":
            key = stream[position]
            position += 1
            if key == ";":
                continue
            if stream[position] == ":":
                group.attributes[key] = word(stream[position + 1])
                position += 2
            elif stream[position] == "(":
                position += 1
                values = values_until_close()
                if stream[position] == "{":
                    position += 1
                    group.groups.append(body(Group(key, values)))
                else:
                    group.complex.setdefault(key, []).append(values)
            else:
                raise ValueError(f"{path}: unexpected '{key}'")
        position += 1
        return group

    kind = stream[position]
    position += 2
    names = values_until_close()
    position += 1
    return body(Group(kind, names))


def liberty_pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from liberty_pins(child)


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and axis[index + 1] < at:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (at - low) * (values[index + 1] - values[index]) / (high - low)


def table_value(library, table, conditions):
    rows = [[float(value) for value in row.split(",")] for row in table.complex["values"][0]]
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    template = templates.get(table.names[0])
    if template is None:
        return rows[0][0]
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable:
            points = [float(value) for value in template.complex[f"index_{index}"][0][0].split(",")]
            axes.append((variable, points))
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], conditions[axes[0][0]])
    column = [interpolate(axes[1][1], row, conditions[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, conditions[axes[0][0]])


def liberty_arcs(library, cell, load):
    """{(pin, role): ns} with the clock and the inputs at zero slew and the outputs at the given load"""
    arcs = {}
    for pin in liberty_pins(cell):
        name = pin.names[0]
        conditions = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": float(pin.attributes.get("capacitance", 0)) + load,
        }
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            values = [table_value(library, table, conditions) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not values:
                continue
            if kind == "setup_rising":
                arcs[(name, "setup")] = max(values)
            elif kind == "hold_rising":
                arcs[(name, "hold")] = max(values)
            elif kind == "rising_edge":
                role = "early" if "sdf_cond" in timing.attributes else "late"
                arcs[(name, role)] = min(values) if role == "early" else max(values)
    return arcs


# netlist and DEF

def netlist_ports(path):
    ports = {}
    text = read_text(path)
    header = text[:text.index(";", text.index(");")) + 1]
    body = text[len(header):]
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        ports[name] = (kind, 1 if not high else abs(int(high) - int(low)) + 1)
    return ports


def read_def_pins(path):
    pins = {}
    die = None
    scale = None
    lines = []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                break
        for line in source:
            if line.startswith("END PINS"):
                break
            lines.append(line)
    for entry in "".join(lines).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not head:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            layer = re.search(r"\+ LAYER (\S+)", port).group(1)
            rect = [float(value) for value in re.search(r"\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", port).groups()]
            place = [float(value) for value in re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+) (-?\d+)\s*\)", port).groups()]
            box = (rect[0] + place[0], rect[1] + place[1], rect[2] + place[0], rect[3] + place[1])
            shapes.append((layer, tuple(round(value / scale, 4) for value in box)))
        pins[head.group(1)] = {
            "direction": re.search(r"\+ DIRECTION (\S+)", entry).group(1).lower(),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return pins, die


def bits_by_bus(names):
    widths = {}
    for name in names:
        base = name.split("[")[0]
        widths[base] = widths.get(base, 0) + 1
    return widths


# checks

def check_pins(lef_pins, libraries, ports, pg_ports, def_pins):
    signal = {name: pin for name, pin in lef_pins.items() if name not in SUPPLIES}
    views = {"LEF": {name: pin["direction"] for name, pin in signal.items()},
             "DEF": {name: pin["direction"] for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}}
    for corner, (library, cell) in libraries.items():
        views[f"Liberty {corner}"] = {pin.names[0]: pin.attributes.get("direction") for pin in liberty_pins(cell)}
    netlist_bits = {}
    for name, (kind, width) in ports.items():
        if width == 1:
            netlist_bits[name] = kind
        else:
            for index in range(width):
                netlist_bits[f"{name}[{index}]"] = kind
    views["netlist"] = netlist_bits
    reference = views["netlist"]
    for view, pins in views.items():
        for name in sorted(set(reference) - set(pins)):
            fail("pins", f"{name} is in the netlist, not in the {view}")
        for name in sorted(set(pins) - set(reference)):
            fail("pins", f"{name} is in the {view}, not in the netlist")
        for name in sorted(set(pins) & set(reference)):
            if pins[name] != reference[name]:
                fail("pins", f"{name} is {pins[name]} in the {view} and {reference[name]} in the netlist")
    widths = {name: width for name, (_, width) in ports.items()}
    for view, pins in views.items():
        for base, width in bits_by_bus(pins).items():
            if base in widths and widths[base] != width:
                fail("pins", f"{base} has {width} bits in the {view} and {widths[base]} in the netlist")
    for corner, (library, cell) in libraries.items():
        types = {group.names[0]: int(group.attributes["bit_width"]) for group in library.find("type")}
        for bus in cell.find("bus"):
            width = types.get(bus.attributes.get("bus_type"))
            if width != widths.get(bus.names[0]):
                fail("pins", f"bus {bus.names[0]} is {width} bits wide in the Liberty {corner}")
    expected = dict(ports, **{name: ("inout", 1) for name in SUPPLIES})
    if pg_ports != expected:
        extra = sorted(set(pg_ports.items()) ^ set(expected.items()))
        fail("pins", f"the netlist with supply pins has other ports: {extra[:4]}")
    print(f"pins: {len(reference)} signal pins compared over {', '.join(views)}")


def same_boxes(first, second):
    def rounded(shapes):
        return sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in shapes)
    return rounded(first) == rounded(second)


def check_taps(lef_pins, def_pins, taps_file):
    taps = {}
    if taps_file:
        for line in read_text(taps_file).splitlines():
            words = line.split()
            if words:
                box = tuple(float(value) / 1000.0 for value in words[1:5])
                taps.setdefault(words[0], []).append(("TopMetal1", box))
    count = 0
    for supply, use in SUPPLIES.items():
        lef = lef_pins.get(supply)
        layout = def_pins.get(supply)
        if lef is None or layout is None:
            fail("taps", f"{supply} is missing from the {'LEF' if lef is None else 'DEF'}")
            continue
        if lef["use"] != use:
            fail("taps", f"{supply} is USE {lef['use']} in the LEF, not {use}")
        layers = {layer for layer, _ in lef["shapes"]}
        if layers != {"TopMetal1"}:
            fail("taps", f"{supply} has pins on {sorted(layers)} in the LEF, not on TopMetal1 alone")
        if not same_boxes(lef["shapes"], layout["shapes"]):
            fail("taps", f"{supply}: the LEF's {len(lef['shapes'])} pin shapes are not the DEF's "
                         f"{len(layout['shapes'])} taps")
        if taps_file and not same_boxes(layout["shapes"], taps.get(supply, [])):
            fail("taps", f"{supply}: the DEF's pins are not the floorplan's taps")
        count += len(lef["shapes"])
    print(f"taps: {count} supply pins of the LEF compared with the DEF's taps")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_abstract(macro, lef_pins, obstructions, die):
    if macro.get("CLASS") != ["BLOCK"]:
        fail("abstract", f"CLASS is {macro.get('CLASS')}, not BLOCK")
    if [float(value) for value in macro.get("ORIGIN", [])] != [0.0, 0.0]:
        fail("abstract", f"ORIGIN is {macro.get('ORIGIN')}, not 0 0")
    size = macro.get("SIZE", [])
    if len(size) != 3 or abs(float(size[0]) - die[2]) > 1e-3 or abs(float(size[2]) - die[3]) > 1e-3:
        fail("abstract", f"SIZE {size} is not the DEF's die {die}")
    if sorted(obstructions) != sorted(OBSTRUCTED):
        fail("abstract", f"obstructions on {sorted(obstructions)}, not on {OBSTRUCTED}")
    if CHIP_LAYER in obstructions:
        fail("abstract", f"{CHIP_LAYER} is obstructed")
    area = die[2] * die[3]
    for layer, boxes in obstructions.items():
        holes = [box for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        if covered < 0.999 * area:
            fail("abstract", f"{layer} is obstructed over {covered / area:.2%} of the die")
        for hole in holes:
            if any(overlap(hole, box) for box in boxes):
                fail("abstract", f"an obstruction on {layer} covers the pin at {hole}")
                break
    print(f"abstract: obstructions on {len(obstructions)} layers, {CHIP_LAYER} free")


def check_liberty(corner, library, cell, die):
    pg = {group.names[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
    for supply, use in SUPPLIES.items():
        want = "primary_power" if use == "POWER" else "primary_ground"
        if pg.get(supply) != want:
            fail("liberty", f"{corner}: pg_pin {supply} is {pg.get(supply)}, not {want}")
    area = float(cell.attributes.get("area", 0))
    if abs(area - die[2] * die[3]) > 1.0:
        fail("liberty", f"{corner}: area {area} is not the die's {die[2] * die[3]:.3f}")
    clocks = 0
    for pin in liberty_pins(cell):
        name = pin.names[0]
        attributes = pin.attributes
        if attributes.get("related_power_pin") != "VDD_AO" or attributes.get("related_ground_pin") != "VSS":
            fail("liberty", f"{corner}: {name} is not related to VDD_AO and VSS")
        if attributes.get("clock") == "true":
            clocks += 1
            if float(attributes.get("capacitance", 0)) <= 0:
                fail("liberty", f"{corner}: clock pin {name} has no capacitance")
        if attributes.get("direction") == "output" and "max_capacitance" not in attributes:
            fail("liberty", f"{corner}: output {name} has no max_capacitance")
        if "max_transition" not in attributes:
            fail("liberty", f"{corner}: {name} has no max_transition")
    if clocks != 1:
        fail("liberty", f"{corner}: {clocks} clock pins")
    print(f"liberty {corner}: supplies, relations, limits and area")


def read_port_timing(path, mode, corner):
    text = read_text(path)
    if f"# mode {mode}, corner {corner}," not in text or "# end" not in text:
        fail("arcs", f"{path} is not a whole port timing of {mode} at {corner}")
    for count in re.findall(r"# Found (\d+) (?:partially )?unannotated drivers", text):
        if int(count):
            fail("arcs", f"{path}: {count} drivers had no extracted wires")
    values = {}
    for line in text.splitlines():
        if line and not line.startswith("#"):
            name, role, value = line.split("\t")
            values[(name, role)] = float(value)
    return values


def sdc_ports(sdc, command, bits, option=""):
    """Port bits named by each [get_ports ...] of the given command in a hand-off SDC, after the option if given."""
    names = set()
    for line in sdc.splitlines():
        if not line.startswith(command + " "):
            continue
        for group in re.findall(re.escape(option) + r"\s*\[get_ports (\{[^}]*\}|[^\]]+)\]", line):
            for pattern in group.strip("{}").split():
                glob = "".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern)
                matched = {name for name in bits if fnmatch.fnmatchcase(name, glob)}
                if not matched:
                    sys.exit(f"FAIL files: '{pattern}' of {command} matches no port")
                names |= matched
    return names


def pin_arcs(cell):
    """{pin: [timing types]} of every timing group, under the pin itself or naming it as related pin"""
    arcs = {}
    for pin in liberty_pins(cell):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            arcs.setdefault(pin.names[0], []).append(kind)
            related = timing.attributes.get("related_pin")
            if related and related != pin.names[0]:
                arcs.setdefault(related, []).append(f"{kind} to {pin.names[0]}")
    return arcs


def check_arcs(view, library, cell, timing_path, load):
    mode, corner = view.split("/")
    measured = read_port_timing(timing_path, mode, corner)
    model = liberty_arcs(library, cell, load)
    worst = (0.0, None)
    compared = 0
    for key in sorted(set(model) | set(measured)):
        name, role = key
        if key not in model:
            fail("arcs", f"{view}: {name} has no {role} arc in the Liberty")
            continue
        if key not in measured:
            fail("arcs", f"{view}: {name} has a {role} arc in the Liberty, and no such path")
            continue
        difference = model[key] - measured[key]
        allowed = max(TOLERANCE_NS, TOLERANCE_SHARE * abs(measured[key]))
        if abs(difference) > allowed:
            fail("arcs", f"{view}: {name} {role} is {model[key]:.3f} ns in the Liberty and "
                         f"{measured[key]:.3f} ns on sign-off's wires")
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        compared += 1
    detail = f", largest difference {worst[0] * 1000:+.1f} ps ({worst[1][0]} {worst[1][1]})" if worst[1] else ""
    print(f"arcs {view}: {compared} arcs compared{detail}")


def check_quiet_pins(view, cell, asynchronous, constants):
    """No arc on an asynchronous input, nor on a pin that the mode holds constant."""
    arcs = pin_arcs(cell)
    for check, names in (("asynchronous", asynchronous), ("constants", constants)):
        for name in sorted(names):
            if name in arcs:
                fail(check, f"{view}: {name} has arcs {sorted(set(arcs[name]))}")
    print(f"asynchronous, constants {view}: no arc on {', '.join(sorted(asynchronous))}; "
          f"none on {', '.join(sorted(constants)) or 'no constant pin'}")


def check_scan(view, library, cell, load, ports):
    model = liberty_arcs(library, cell, load)
    checked = 0
    for pattern, roles in SCAN_ROLES.items():
        glob = pattern.replace("[*]", "[[]*[]]")
        names = sorted(name for name in ports if fnmatch.fnmatchcase(name, glob))
        if not names:
            fail("scan", f"{view}: no port matches {pattern}")
        for name in names:
            for role in roles:
                if (name, role) not in model:
                    fail("scan", f"{view}: {name} has no {role} arc")
                checked += 1
    print(f"scan {view}: {checked} arcs of the scan ports required")


def check_supplies(path):
    design = read_netlist(path)
    wrong = 0
    for name, (master, pins) in design.instances.items():
        switched = name.startswith(SWITCHED_PREFIX) or master.startswith("RM_IHPSG13")
        power = "VDD_TRK" if switched else "VDD_AO"
        supply_pins = [pin for pin in pins if pin in POWER_PINS | GROUND_PINS]
        if not supply_pins:
            wrong += 1
            if wrong <= 5:
                fail("supplies", f"{name} ({master}) has no supply pins")
            continue
        for pin in supply_pins:
            want = power if pin in POWER_PINS else "VSS"
            if pins[pin] != want:
                wrong += 1
                if wrong <= 5:
                    fail("supplies", f"{name} ({master}) has {pin} on {pins[pin]}, not {want}")
    if wrong > 5:
        fail("supplies", f"{wrong} supply pins in all are wrong")
    switched = sum(1 for name in design.instances if name.startswith(SWITCHED_PREFIX))
    print(f"supplies: {len(design.instances)} cells, {switched} of them on VDD_TRK by name")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--taps", help="the floorplan's tap list")
    parser.add_argument("--timing", action="append", default=[], help="MODE/CORNER=FILE of the port timing")
    args = parser.parse_args()
    views = pathlib.Path(args.views)

    macro, lef_pins, obstructions = read_lef(views / f"{TOP}.lef")
    def_pins, die = read_def_pins(views / f"{TOP}.def")
    ports = netlist_ports(views / f"{TOP}.v")
    pg_ports = netlist_ports(views / f"{TOP}_pg.v")
    timing = dict(entry.split("=", 1) for entry in args.timing)
    if not timing:
        sys.exit("FAIL arcs: no port timing given")
    if not any(view.startswith(f"{SCAN_MODE}/") for view in timing):
        sys.exit(f"FAIL scan: no view of mode {SCAN_MODE} given")
    libraries = {}
    for view in timing:
        mode, corner = view.split("/")
        library = read_liberty(views / f"{TOP}_{mode}_{corner}.lib")
        libraries[view] = (library, library.find("cell")[0])
    bits = []
    for name, (_, width) in ports.items():
        bits += [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]

    check_pins(lef_pins, libraries, ports, pg_ports, def_pins)
    check_taps(lef_pins, def_pins, args.taps)
    check_abstract(macro, lef_pins, obstructions, die)
    for view, path in timing.items():
        mode, corner = view.split("/")
        sdc = read_text(views / f"{TOP}_{mode}.sdc")
        load = float(re.search(r"^set_load (\S+) \[all_outputs\]", sdc, re.M).group(1))
        asynchronous = sdc_ports(sdc, "set_max_delay", bits, "-from")
        constants = sdc_ports(sdc, "set_case_analysis", bits)
        if not asynchronous:
            fail("asynchronous", f"{mode}: the hand-off constraints bound no asynchronous input")
        library, cell = libraries[view]
        check_liberty(view, library, cell, die)
        check_arcs(view, library, cell, path, load)
        check_quiet_pins(view, cell, asynchronous, constants)
        if mode == SCAN_MODE:
            check_scan(view, library, cell, load, bits)
    check_supplies(views / f"{TOP}_pg.v")

    for check, message in failures:
        print(f"FAIL {check}: {message}")
    checks = ["pins", "taps", "abstract", "liberty", "arcs", "asynchronous", "constants", "scan", "supplies"]
    failed = sorted({check for check, _ in failures})
    print(f"views: {len(checks) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
