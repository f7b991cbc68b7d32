#!/usr/bin/env python3
import argparse
import importlib.util
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(root / "flow"))
sys.path.insert(0, str(root / "tests"))
import netlist  # noqa: E402
import spare_table  # noqa: E402
from check_floorplan import Check, read_def, read_spares  # noqa: E402

# the scan checks' reader of flat netlists, loaded under its own name beside the flow's netlist module
spec = importlib.util.spec_from_file_location("scan_netlist", root / "tests" / "gate_scan" / "netlist.py")
verilog = importlib.util.module_from_spec(spec)
spec.loader.exec_module(verilog)

rails = {"PD_AO": "VDD_AO", "PD_TRK": "VDD_TRK"}
spare_flop = "sg13g2_dfrbp_1"


def pin_directions(path):
    """{master: {pin: INPUT or OUTPUT}} of the signal pins of a LEF"""
    directions = {}
    master = pin = None
    use = direction = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            directions[master] = {}
        elif words[0] == "PIN" and master:
            pin, use, direction = words[1], "SIGNAL", None
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and pin and words[1:] == [pin]:
            if use not in ("POWER", "GROUND"):
                directions[master][pin] = direction
            pin = None
    return directions


class Connections:
    """cells, pin nets and net members of one view of the layout; ports are members ('PIN', port)"""

    def __init__(self, source, cells, members):
        self.source = source
        self.cells = cells
        self.members = members
        self.net_of = {}
        for net, pairs in members.items():
            for pair in pairs:
                self.net_of[pair] = net


def def_connections(design):
    cells = {name: component["master"] for name, component in design["components"].items()}
    return Connections("DEF", cells, design["nets"])


def netlist_connections(path):
    statements = verilog.read_statements(path)

    # assignments join nets; a constant is a member of its own
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    ports = set()
    constants = []
    for items in statements:
        if items[0] in ("input", "output", "inout"):
            ports.update(item for item in items[1:] if item[0].isalpha() or item[0] == "\\")
        elif items[0] == "assign" and len(items) == 5:
            if "'" in items[3]:
                constants.append((items[1], items[3]))
            else:
                parent[find(items[1])] = find(items[3])

    cells = {}
    members = {}
    for items in statements:
        if not verilog.is_instance(items):
            continue
        name = verilog.plain(items[1])
        cells[name] = items[0]
        for pin, nets in verilog.connections(items):
            for net in nets:
                members.setdefault(find(net), []).append((name, pin))
    for net, value in constants:
        members.setdefault(find(net), []).append(("CONST", value))
    for net in list(members):
        if verilog.plain(net).split("[")[0] in ports:
            members[net].append(("PIN", verilog.plain(net)))
    return Connections("netlist", cells, members)


def wiring_faults(view, name, pins, directions):
    """(tie faults, load faults) of one spare in one view of the layout"""
    ties, loads = [], []
    domain, group = spare_table.group_of(name)
    for pin, direction in sorted(pins.items()):
        net = view.net_of.get((name, pin))
        others = [pair for pair in view.members.get(net, []) if pair != (name, pin)] if net else []
        if direction == "OUTPUT":
            if others:
                loads.append(f"{name}/{pin} is loaded by {'/'.join(others[0])} in the {view.source}")
            continue
        drivers = [(inst, port) for inst, port in others
                   if inst in ("PIN", "CONST") or directions.get(view.cells.get(inst), {}).get(port) == "OUTPUT"]
        ties_of_group = [inst for inst, port in drivers
                         if port == spare_table.tie_pin and view.cells.get(inst) == spare_table.tie_master
                         and spare_table.tie_pattern.fullmatch(inst) and spare_table.group_of(inst) == (domain, group)]
        if len(drivers) != 1 or not ties_of_group:
            found = ", ".join("/".join(pair) for pair in drivers) or "nothing"
            ties.append(f"{name}/{pin} is driven by {found} in the {view.source}, not by a tie cell of group {group} in {domain}")
    return ties, loads


def rail_of(design, name):
    found = set()
    for net in rails.values():
        for inst, pin in design["supplies"].get(net, []):
            if inst == name or (inst == "*" and pin == "VDD"):
                found.add(net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="committed spare table")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    check = Check()
    table = read_spares([args.design, args.netlist], args.table, "the layout must hold none")
    if table is None:
        return 1

    design = read_def(args.design)
    dbu = design["dbu"]
    views = [def_connections(design), netlist_connections(args.netlist)]
    directions = pin_directions(netlist.cell_lef)

    # names of every instance in both views
    misnamed = []
    found = {view.source: set() for view in views}
    for view in views:
        for name in view.cells:
            try:
                if spare_table.role(name) == "spare":
                    found[view.source].add(name)
            except spare_table.TableError as error:
                misnamed.append(f"{error} in the {view.source}")
    unlisted = [f"{name} in the {source}" for source, names in found.items() for name in sorted(names - set(table))]

    # each spare of the table against the layout
    vanished, recelled, moved, loaded, untied, wrong_rail = [], [], [], [], [], []
    for name, row in sorted(table.items()):
        kind = row["kind"]
        fits = row["cell"] == spare_flop if kind == "dff" else row["cell"].startswith(f"sg13g2_{kind}_")
        if not fits:
            recelled.append(f"{name} is listed as {row['cell']}, which is no {kind}")
        present = True
        for view in views:
            if name not in view.cells:
                vanished.append(f"{name} not in the {view.source}")
                present = False
            elif view.cells[name] != row["cell"]:
                recelled.append(f"{name} is {view.cells[name]} in the {view.source}, {row['cell']} in the table")
                present = False
        if not present:
            continue

        component = design["components"][name]
        if component["x"] is None:
            moved.append(f"{name} unplaced")
        else:
            x, y = component["x"] / dbu, component["y"] / dbu
            if abs(x - row["x_um"]) > 0.5 / dbu or abs(y - row["y_um"]) > 0.5 / dbu or component["orient"] != row["orientation"]:
                moved.append(f"{name} at ({x:.3f}, {y:.3f}) {component['orient']}, listed at "
                             f"({row['x_um']:.3f}, {row['y_um']:.3f}) {row['orientation']}")

        pins = directions.get(row["cell"])
        if not pins:
            untied.append(f"{name}: no LEF pins for {row['cell']}")
            continue
        for view in views:
            ties, loads = wiring_faults(view, name, pins, directions)
            untied += ties
            loaded += loads

        want = rails[row["domain"]]
        if rail_of(design, name) != {want}:
            wrong_rail.append(f"{name} on {', '.join(sorted(rail_of(design, name))) or 'no rail'}, not {want}")

    # every spare tie cell on its own rail
    for name in sorted(design["components"]):
        want = rails[spare_table.domain_of(name)]
        if spare_table.tie_pattern.fullmatch(name) and rail_of(design, name) != {want}:
            untied.append(f"tie cell {name} not on {want}")

    def expect(key, faults, text):
        check.expect(not faults, f"{key}: {text} ({len(faults)} not{': ' + faults[0] if faults else ''})")

    count = len(table)
    expect("naming", misnamed, "every instance named as a spare follows the naming")
    expect("listed", unlisted, "every spare of the DEF and the netlist in the table")
    expect("presence", vanished, f"each of the {count} spares of the table in the DEF and the netlist")
    expect("cell", recelled, "each spare of its kind and of the table's cell in both")
    expect("placement", moved, "each spare at its table position and orientation in the DEF")
    expect("load", loaded, "each spare output open or on a net of its own")
    expect("tie", untied, "each spare input tied by a tie cell of its group and domain, on that domain's rail")
    expect("rail", wrong_rail, "each spare on its domain's rail (VDD_TRK for PD_TRK, VDD_AO for PD_AO)")
    return check.report()


if __name__ == "__main__":
    sys.exit(main())
