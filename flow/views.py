"""Finish the block's hand-off views, and write its constraints, power intent and tables for integration."""
import argparse
import csv
import fnmatch
import hashlib
import pathlib
import re
import shutil
import sys
import textwrap
import tomllib

TOP = "adana_mtk"
SUPPLIES = {"VDD_AO": "POWER", "VDD_TRK": "POWER", "VSS": "GROUND"}
ALWAYS_ON_POWER = "VDD_AO"
GROUND = "VSS"
SWITCHED_PREFIX = "u_trk/"
CLAMP_PATTERN = re.compile(r"^u_iso/g_bit\[(\d+)\]\.u_and$")
# what the chip keeps at each asynchronous input, which the timing views do not carry
OBLIGATIONS = {
    "rst_n": "rst_n needs no relation to clk. It must stay low for at least 2 clk cycles, and in test mode it "
             "must not change while the chains shift.",
    "pwr_good": "pwr_good needs no relation to clk. It must fall at the pin at least 40 ns before VDD_TRK leaves "
                "its range, and each low level must last at least 2 clk cycles.",
}
# Sign-off times the slow corner with the extracted capacitance scaled by 1.12 and the fast one
# by 0.88, and keeps the resistance. The views' wires follow it, so that their arcs compare.
CAPACITANCE_SCALE = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.88}


def fail(message):
    sys.exit(f"views: {message}")


def header(comment, source):
    return f"{comment} {TOP} {source}, written by make views (flow/views.py)"


# netlist

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|[\w$\[\]]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self):
        self.ports = []
        self.instances = {}
        self.connections = {}
        self.port_directions = {}

    def port_bits(self):
        """(bit name, direction) of every port, buses from the highest bit down"""
        for name, direction, width in self.ports:
            if width is None:
                yield name, direction
            else:
                high, low = width
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    yield f"{name}[{index}]", direction

    def net_instances(self, net):
        return [instance for instance, _ in self.connections.get(net, [])]

    def trace_to_port(self, instance, pin, direction):
        """The port that a pin reaches through buffers, inverter pairs and clamps, or None."""
        seen = set()
        nets = [(self.instances[instance][1][pin], 0)]
        while nets:
            net, inverted = nets.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            if not inverted and net in self.port_directions and self.port_directions[net] == direction:
                return net
            for other, other_pin in self.connections.get(net, []):
                master, pins = self.instances[other]
                output = "Y" if master.startswith("sg13g2_inv") else "X"
                if not (master.startswith(("sg13g2_buf", "sg13g2_inv")) or other.startswith("u_iso/")):
                    continue
                flip = inverted ^ (output == "Y")
                if direction == "input" and other_pin == output and "A" in pins:
                    nets.append((pins["A"], flip))
                elif direction == "output" and other_pin != output and output in pins:
                    nets.append((pins[output], flip))
        return None


def read_netlist(path):
    design = Netlist()
    text = open(path).read()
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path} holds no module")
    for statement in module.group(2).split(";"):
        declaration = DECLARATION.match(statement.replace("\n", " "))
        if declaration:
            kind, high, low, name = declaration.groups()
            width = None if high is None else (int(high), int(low))
            design.ports.append((name, kind, width))
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("wire", "assign"):
            continue
        master, name, body = instance.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body + " "):
            pins[plain(pin)] = plain(net)
        design.instances[plain(name)] = (master, pins)
    design.port_directions = dict(design.port_bits())
    for name, (master, pins) in design.instances.items():
        for pin, net in pins.items():
            design.connections.setdefault(net, []).append((name, pin))
    return design


# LEF

def lef_rects(text):
    """{pin: [(layer, box)]} of a one-macro LEF"""
    pins = {}
    name = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and name is not None:
            pins[name].append((layer, tuple(float(value) for value in words[1:5])))
    return pins


def layer_spacing(tech_lef):
    """The widest spacing that each routing layer asks, in um."""
    spacing = {}
    layer = None
    in_table = False
    for line in pathlib.Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            in_table = False
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif words[0] == "SPACING" and len(words) == 3 and layer:
            spacing[layer] = max(spacing.get(layer, 0.0), float(words[1]))
        elif in_table and words[0] == "WIDTH":
            values = [float(word) for word in words[2:] if word != ";"]
            spacing[layer] = max([spacing.get(layer, 0.0)] + values)
            if words[-1] == ";":
                in_table = False
    return spacing


def free_rects(die, holes):
    """The die less the holes, as rectangles in vertical slabs merged across equal neighbours."""
    x0, y0, x1, y1 = die
    xs = sorted({x0, x1} | {min(max(value, x0), x1) for hole in holes for value in (hole[0], hole[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        cover = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        spans = []
        bottom = y0
        for low, high in cover:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            spans.append((bottom, y1))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def edge_hole(box, die, clearance):
    """A pin's box widened along its die edge by the clearance, so that the chip can reach it."""
    x0, y0, x1, y1 = box
    if x0 <= die[0] or x1 >= die[2]:
        return (x0, y0 - clearance, x1, y1 + clearance)
    if y0 <= die[1] or y1 >= die[3]:
        return (x0 - clearance, y0, x1 + clearance, y1)
    return (x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def finish_lef(args):
    text = pathlib.Path(args.raw).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size or "CLASS BLOCK" not in text:
        fail(f"{args.raw} has no block SIZE")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    pins = lef_rects(text)
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            fail(f"{args.raw} has no {supply} pin")
        if not re.search(rf"PIN {supply}\s*\n\s*DIRECTION INOUT ;\s*\n\s*USE {use} ;", text):
            fail(f"{supply} is not USE {use} in {args.raw}")

    # obstruction layers as the abstract writer found them; TopMetal2 must stay free
    obstruction = text[text.index("\n  OBS"):]
    layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction, re.M)
    if "TopMetal2" in layers or "TopMetal1" not in layers:
        fail(f"obstruction layers {layers} are not Metal1 to TopMetal1")
    spacing = layer_spacing(args.tech_lef)
    lines = ["  OBS"]
    for layer in layers:
        holes = [edge_hole(box, die, spacing[layer]) for shapes in pins.values()
                 for shape_layer, box in shapes if shape_layer == layer]
        lines.append(f"    LAYER {layer} ;")
        for rect in free_rects(die, holes):
            lines.append("      RECT " + " ".join(number(value) for value in rect) + " ;")
    lines += ["  END", f"END {TOP}", "", "END LIBRARY", ""]

    body = text[:text.index("\n  OBS")].splitlines()
    body = [line for line in body if not line.startswith("#")]
    at = next(index for index, line in enumerate(body) if line.strip().startswith("SIZE"))
    body.insert(at, "  ORIGIN 0 0 ;")
    out = [header("#", "abstract, from the ECO layout")] + body + lines
    pathlib.Path(args.out).write_text("\n".join(out))


# Liberty

def finish_liberty(args):
    text = pathlib.Path(args.raw).read_text()
    lines = text.splitlines()
    if not lines[0].startswith("/*"):
        fail(f"{args.raw} does not start with a comment")
    lef = pathlib.Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
    area = float(size.group(1)) * float(size.group(2))

    out = [f"/* {header('', f'timing view of mode {args.mode} at {args.corner}, from the ECO layout').strip()} */"]
    cell = False
    pins = 0
    for line in lines[1:]:
        stripped = line.strip()
        if stripped.startswith("/*") and "sdf_cond" in stripped:
            out.append("  /* Each clock-to-output arc has its late times in the plain group and its early times"
                       " in the group with an sdf_cond. */")
            continue
        if stripped.startswith("cell ("):
            cell = True
        if cell and stripped.startswith("area :"):
            line = f"    area : {area:.3f};"
        out.append(line)
        if cell and re.match(r'pin\("[^"]+"\) \{$', stripped):
            indent = line[:len(line) - len(line.lstrip())] + "  "
            out.append(f'{indent}related_power_pin : "{ALWAYS_ON_POWER}";')
            out.append(f'{indent}related_ground_pin : "{GROUND}";')
            pins += 1
    for supply in SUPPLIES:
        if f'pg_pin("{supply}")' not in text:
            fail(f"{args.raw} has no pg_pin {supply}")
    if not pins:
        fail(f"{args.raw} has no pins")
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")


# SPEF, netlists, DEF

def finish_spef(args):
    scale = CAPACITANCE_SCALE[args.corner]
    with open(args.raw) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*VENDOR") or line.startswith("*VERSION") or line.startswith("*DATE"):
                line = line.split()[0] + ' ""\n'
            elif line.startswith("*PROGRAM"):
                line = f'*PROGRAM "make views (flow/views.py), {args.corner}"\n'
            elif line.startswith("*C_UNIT"):
                words = line.split()
                line = f"*C_UNIT {float(words[1]) * scale:g} {words[2]}\n"
            elif line.startswith("*NAME_MAP"):
                target.write(line)
                break
            target.write(line)
        shutil.copyfileobj(source, target, 1 << 24)


def copy_with_header(args):
    with open(args.raw) as source, open(args.out, "w") as target:
        target.write(header(args.comment, args.what) + "\n")
        shutil.copyfileobj(source, target, 1 << 24)


# constraints

class Constraints:
    """An SDC of the project's own form read line by line, with its helper and variables resolved."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        self.commands = []
        variables = {}
        outside = None
        block = False
        for raw in pathlib.Path(path).read_text().splitlines():
            line = raw.strip()
            if line.startswith("source ") and line.endswith("/sdc.tcl"):
                continue
            match = re.match(r"set outside \[at_mean_arrival (\S+)\]$", line)
            if match:
                outside = f"-clock {match.group(1)}"
                continue
            if re.match(r"set tree_built ", line):
                continue
            if line == "if {$tree_built} {":
                block = True
                continue
            if block and line == "}":
                block = False
                continue
            match = re.match(r"set (\w+) (\[get_ports .*\])$", line)
            if match:
                variables[match.group(1)] = match.group(2)
                continue
            if line.startswith("set ") or line.startswith("if ") or line.startswith("source "):
                fail(f"{path}: no rule for '{line}'")
            if "{*}$outside" in line:
                if outside is None:
                    fail(f"{path}: $outside is used before at_mean_arrival")
                line = line.replace("{*}$outside", outside)
            for name, value in variables.items():
                line = re.sub(rf"\${name}\b", lambda _: value, line)
            if "$" in line.replace("$_", ""):
                fail(f"{path}: unresolved variable in '{line}'")
            self.lines.append(line)
            if line and not line.startswith("#"):
                self.commands.append(line)
        self.lines = without_empty_groups(self.lines)

    def constant_ports(self, ports):
        """{port: value} of the ports that the mode holds by case analysis."""
        found = {}
        for command in self.commands:
            if command.startswith("set_case_analysis"):
                for name in select_ports(command, ports):
                    found[name] = command.split()[1]
        return found

    def asynchronous_ports(self, ports):
        """Ports that a set_max_delay bounds from, which have no clock relation."""
        found = []
        for command in self.commands:
            if command.startswith("set_max_delay") and "-from" in command.split():
                found += [name for name in select_ports(command, ports) if name not in found]
        return found

    def port_delays(self, ports):
        """{port: {kind: {max/min: value}}} for input and output delays and max delays."""
        found = {}
        for command in self.commands:
            words = command.split()
            kind = words[0]
            if kind not in ("set_input_delay", "set_output_delay", "set_max_delay"):
                continue
            names = select_ports(command, ports)
            if kind == "set_max_delay":
                if "-from" not in words:
                    continue
                side, value = "max", float(words[1])
            else:
                side = "max" if "-max" in words else "min"
                value = float(words[words.index(f"-{side}") + 1])
            for name in names:
                found.setdefault(name, {}).setdefault(kind, {})[side] = value
        return found


def without_empty_groups(lines):
    """Lines less each group between blank lines that holds comments alone, such as a label
    whose commands were all resolved away."""
    groups = [[]]
    for line in lines:
        if line == "":
            groups.append([])
        else:
            groups[-1].append(line)
    kept = [group for group in groups if any(not line.startswith("#") for line in group)]
    return [line for group in kept for line in group + [""]][:-1]


def port_patterns(command):
    """The patterns of each [get_ports ...] in a command, braces or not."""
    patterns = []
    at = command.find("[get_ports ")
    while at >= 0:
        at += len("[get_ports ")
        if command[at] == "{":
            close = command.index("}", at)
            patterns += command[at + 1:close].split()
            at = command.index("]", close)
        else:
            close = command.index("]", at)
            patterns += command[at:close].split()
            at = close
        at = command.find("[get_ports ", at)
    return patterns


def select_ports(command, ports):
    names = []
    for pattern in port_patterns(command):
        glob = "".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern)
        matched = [name for name, _ in ports if fnmatch.fnmatchcase(name, glob)]
        if not matched:
            fail(f"'{pattern}' matches no port")
        names += matched
    if "[all_inputs]" in command:
        names += [name for name, direction in ports if direction == "input"]
    if "[all_outputs]" in command:
        names += [name for name, direction in ports if direction == "output"]
    return names


def limit_entries(limits_path, mode):
    limits = tomllib.loads(pathlib.Path(limits_path).read_text())
    return [entry for entry in limits["timing"]["port"] if mode in entry.get("modes", [mode])]


def check_budgets(delays, ports, limits, mode):
    """Each port's delays hold the limits of the first entry that names it."""
    for name, direction in ports:
        entry = next((entry for entry in limits if fnmatch.fnmatchcase(name, entry["name"])), None)
        kind = "set_input_delay" if direction == "input" else "set_output_delay"
        key = "input_ns" if direction == "input" else "output_ns"
        given = delays.get(name, {}).get(kind)
        if entry is None or key not in entry or given is None:
            continue
        low, high = entry[key]
        if given.get("min", low) > low or given.get("max", high) < high:
            fail(f"{mode}: {name} has {kind} {given}, against the limits' {entry[key]}")


def netlist_ports(path):
    design = read_netlist(path)
    return [(name, direction) for name, direction in design.port_bits()], design


def write_handoff_sdc(args):
    ports, _ = netlist_ports(args.netlist)
    constraints = Constraints(args.sdc)
    delays = constraints.port_delays(ports)
    check_budgets(delays, ports, limit_entries(args.limits, args.mode), args.mode)
    clock = re.search(r"create_clock -name (\S+)", "\n".join(constraints.commands)).group(1)
    arrivals = []
    for path in args.arrival:
        corner, mean, _ = pathlib.Path(path).read_text().split()
        arrivals.append(f"{float(mean):.2f} ns at {corner}")
    out = [
        header("#", f"{args.mode} mode constraints, from {args.sdc}"),
        f"# Port delays count from the mean arrival of {clock} at the block's registers, which is",
        f"# {' and '.join(arrivals)} after the edge at the clk pin, without",
        "# the driving cell and the derates below.",
        "",
    ]
    out += constraints.lines
    while out[-1] == "":
        out.pop()
    asynchronous = constraints.asynchronous_ports(ports)
    if asynchronous:
        text = [f"The timing views give {' and '.join(asynchronous)} no arc, so the chip's own timing does not "
                "check them. The set_max_delay bounds above are met inside the block, from each pin to the "
                "registers that sample it."]
        for name in asynchronous:
            if name not in OBLIGATIONS:
                fail(f"{args.sdc}: asynchronous input {name} has no stated obligation")
            text.append(OBLIGATIONS[name])
        out += ["", "# chip obligations"]
        out += [f"# {line}" for paragraph in text for line in textwrap.wrap(paragraph, 108)]
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")


def write_model_sdc(args):
    """The timing views' constraints. Derates and the board's drivers would count into every arc, and
    an asynchronous input gets no arc, since its bound is the chip's to keep."""
    lines = Constraints(args.sdc).lines
    asynchronous = []
    for line in lines:
        if line.startswith("set_max_delay") and "-from" in line.split():
            asynchronous += [pattern for pattern in port_patterns(line) if pattern not in asynchronous]
    kept = []
    for line in lines:
        if line.startswith(("set_driving_cell", "set_timing_derate")):
            continue
        if line.startswith(("set_max_delay", "set_false_path")) and set(port_patterns(line)) & set(asynchronous):
            while kept and kept[-1].startswith("#"):
                kept.pop()
            continue
        kept.append(line)
    if asynchronous:
        kept += ["", "# asynchronous inputs, bounded in the hand-off constraints",
                 f"set_false_path -from [get_ports {{{' '.join(asynchronous)}}}]"]
    pathlib.Path(args.out).write_text("\n".join(without_empty_groups(kept)) + "\n")


# UPF

def write_upf(args):
    design = read_netlist(args.netlist)
    clamps = sorted(int(CLAMP_PATTERN.match(name).group(1)) for name in design.instances
                    if CLAMP_PATTERN.match(name))
    if not clamps or clamps != list(range(len(clamps))):
        fail(f"the clamps in {args.netlist} are not u_iso/g_bit[0..n].u_and")
    masters = {design.instances[f"u_iso/g_bit[{index}].u_and"][0] for index in clamps}
    for name, _ in design.port_bits():
        switched = [cell for cell in design.net_instances(name) if cell.startswith(SWITCHED_PREFIX)]
        if switched:
            fail(f"port {name} meets {switched[0]} of PD_TRK")
    source = pathlib.Path(args.upf).read_text().rstrip("\n").splitlines()
    out = [header("#", f"power intent for integration, from {args.upf}")]
    out += source
    out += [
        "",
        "# ports",
        "# Every port connects to PD_AO cells alone, and PD_TRK reaches the outputs through the clamps.",
        "set_port_attributes -elements {.} -applies_to inputs -receiver_supply SS_AO",
        "set_port_attributes -elements {.} -applies_to outputs -driver_supply SS_AO",
        "",
        "# clamps as instantiated",
        f"# {len(clamps)} cells of {', '.join(sorted(masters))}, u_iso/g_bit[0].u_and to "
        f"u_iso/g_bit[{clamps[-1]}].u_and in the final netlist",
    ]
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")


# tables

def die_side(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "inside"


def def_pins(path):
    """{name: (direction, layer, box in um)} and the die box of a DEF's PINS section."""
    pins = {}
    die = None
    scale = 1000.0
    block = []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                break
        for line in source:
            if line.startswith("END PINS"):
                break
            block.append(line)
    text = "".join(block)
    for entry in text.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            layer = re.search(r"\+ LAYER (\S+)", port)
            rect = re.search(r"\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+) (-?\d+)\s*\) (\S+)", port)
            if not (layer and rect and place) or place.group(3) != "N":
                fail(f"{path}: pin {match.group(1)} has a port that is not a plain N rectangle")
            dx, dy = float(place.group(1)), float(place.group(2))
            box = tuple((float(rect.group(index)) + (dx if index % 2 else dy)) / scale for index in (1, 2, 3, 4))
            shapes.append((layer.group(1), box))
        pins[match.group(1)] = (direction, shapes)
    return pins, die


def bus_widths(ports):
    widths = {}
    for name, _ in ports:
        base = name.split("[")[0]
        widths[base] = widths.get(base, 0) + 1
    return widths


def write_tables(args):
    ports, design = netlist_ports(args.netlist)
    pins, die = def_pins(args.def_file)
    widths = bus_widths(ports)
    budgets = {}
    constants = {}
    for mode, path in zip(args.modes, args.sdc):
        constraints = Constraints(path)
        budgets[mode] = constraints.port_delays(ports)
        constants[mode] = constraints.constant_ports(ports)
    clocks = set()
    for path in args.sdc:
        for command in Constraints(path).commands:
            if command.startswith("create_clock"):
                clocks |= set(select_ports(command, ports))

    with open(args.pins, "w", newline="") as target:
        writer = csv.writer(target, lineterminator="\n")
        columns = ["name", "direction", "width", "side", "layer", "x_um", "y_um", "domain"]
        for mode in args.modes:
            columns += [f"{mode}_constraint", f"{mode}_max_ns", f"{mode}_min_ns"]
        writer.writerow(columns)
        for name, direction in ports:
            if name not in pins or len(pins[name][1]) != 1:
                fail(f"{name} has no single pin shape in {args.def_file}")
            layer, box = pins[name][1][0]
            cells = design.net_instances(name)
            domain = "PD_TRK" if any(cell.startswith(SWITCHED_PREFIX) for cell in cells) else "PD_AO"
            row = [name, direction, widths[name.split("[")[0]], die_side(box, die), layer,
                   number((box[0] + box[2]) / 2), number((box[1] + box[3]) / 2), domain]
            for mode in args.modes:
                found = budgets[mode].get(name, {})
                kind = next((kind for kind in ("set_input_delay", "set_output_delay", "set_max_delay") if kind in found), None)
                if name in constants[mode]:
                    row += [f"constant {constants[mode][name]}", "", ""]
                elif kind:
                    values = found[kind]
                    label = {"set_input_delay": "input_delay", "set_output_delay": "output_delay",
                             "set_max_delay": "max_delay"}[kind]
                    row += [label, number(values["max"]) if "max" in values else "",
                            number(values["min"]) if "min" in values else ""]
                else:
                    row += ["clock" if name in clocks else "", "", ""]
            writer.writerow(row)

    chains = read_chains(args.chains)
    with open(args.scan, "w", newline="") as target:
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["chain", "domain", "length", "scan_in", "scan_out", "first", "last"])
        for index, domain, flops in chains:
            scan_in = design.trace_to_port(flops[0], "SCD", "input")
            scan_out = design.trace_to_port(flops[-1], "Q", "output")
            if scan_in is None or scan_out is None:
                fail(f"chain {index} does not reach a scan port through buffers and clamps")
            for flop in flops:
                switched = flop.startswith(SWITCHED_PREFIX)
                if switched != (domain == "PD_TRK"):
                    fail(f"chain {index} of {domain} holds {flop}")
            writer.writerow([index, domain, len(flops), scan_in, scan_out, flops[0], flops[-1]])


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append((int(words[1]), words[2], [], int(words[3])))
        else:
            chains[-1][2].append(words[0])
    for index, domain, flops, length in chains:
        if len(flops) != length:
            fail(f"chain {index} lists {len(flops)} flops, and its header says {length}")
    return [(index, domain, flops) for index, domain, flops, _ in chains]


# manifest

def write_manifest(args):
    lines = []
    for path in sorted(pathlib.Path(name) for name in args.files):
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for chunk in iter(lambda: source.read(1 << 24), b""):
                digest.update(chunk)
        lines.append(f"{digest.hexdigest()}  {path.stat().st_size:>11}  {path.name}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("lef")
    step.add_argument("--raw", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=finish_lef)

    step = steps.add_parser("liberty")
    step.add_argument("--raw", required=True)
    step.add_argument("--lef", required=True)
    step.add_argument("--mode", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=finish_liberty)

    step = steps.add_parser("spef")
    step.add_argument("--raw", required=True)
    step.add_argument("--corner", required=True, choices=sorted(CAPACITANCE_SCALE))
    step.add_argument("--out", required=True)
    step.set_defaults(run=finish_spef)

    step = steps.add_parser("copy")
    step.add_argument("--raw", required=True)
    step.add_argument("--comment", required=True)
    step.add_argument("--what", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=copy_with_header)

    step = steps.add_parser("sdc")
    step.add_argument("--sdc", required=True)
    step.add_argument("--mode", required=True)
    step.add_argument("--limits", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--arrival", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=write_handoff_sdc)

    step = steps.add_parser("model-sdc")
    step.add_argument("--sdc", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=write_model_sdc)

    step = steps.add_parser("upf")
    step.add_argument("--upf", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=write_upf)

    step = steps.add_parser("tables")
    step.add_argument("--netlist", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--modes", nargs="+", required=True)
    step.add_argument("--sdc", nargs="+", required=True)
    step.add_argument("--pins", required=True)
    step.add_argument("--scan", required=True)
    step.set_defaults(run=write_tables)

    step = steps.add_parser("manifest")
    step.add_argument("--files", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=write_manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
