#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(root / "flow"))
import netlist  # noqa: E402
import settings  # noqa: E402
import spare_table  # noqa: E402

signal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
orientations = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def statements(lines):
    """statements of a DEF section, joined across lines"""
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "regions": {}, "groups": {}, "supplies": {}, "nets": {}, "rows": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                found = re.match(r"(COMPONENTS|PINS|REGIONS|GROUPS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
                if found:
                    section = found.group(1)
                    body = []
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(v) for v in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    parts = stripped.split()
                    design["rows"].append((float(parts[3]), float(parts[4]), int(parts[7]), float(parts[11])))
                continue
            if stripped == f"END {section}":
                parse_section(design, section, body)
                section = None
                continue
            body.append(stripped)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        name = unescape(words[1])
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": float(placed.group(2)) if placed else None,
                "y": float(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "PINS":
            ports = []
            for port in re.finditer(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(?:.*?)\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                statement,
            ):
                layer, lx, ly, ux, uy, x, y, _ = port.groups()
                ports.append((layer, float(x) + float(lx), float(y) + float(ly), float(x) + float(ux), float(y) + float(uy)))
            design["pins"][name] = {"ports": ports, "special": "+ SPECIAL" in statement,
                                    "net": unescape(re.search(r"\+ NET (\S+)", statement).group(1))}
        elif section == "REGIONS":
            numbers = [float(v) for v in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for v in v]
            design["regions"][name] = numbers[:4]
        elif section == "GROUPS":
            members = []
            region = None
            for word in words[2:]:
                if word in ("+", ";"):
                    continue
                if word == "REGION":
                    region = True
                    continue
                if region is True:
                    region = word
                    continue
                members.append(unescape(word))
            design["groups"][name] = set(members)
        elif section in ("SPECIALNETS", "NETS"):
            head = statement.split(" + ", 1)[0]
            pairs = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            target = design["supplies"] if section == "SPECIALNETS" else design["nets"]
            target[name] = pairs
            if section == "NETS":
                layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
                if layers - signal_layers:
                    design.setdefault("bad_layers", {})[name] = sorted(layers - signal_layers)


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, text):
        (self.passes if condition else self.failures).append(text)

    def report(self):
        for text in self.passes:
            print(f"pass  {text}")
        for text in self.failures:
            print(f"FAIL  {text}")
        print(f"{len(self.passes)} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0


def inside(box, x0, y0, x1, y1, slack=1e-6):
    return x0 >= box[0] - slack and y0 >= box[1] - slack and x1 <= box[2] + slack and y1 <= box[3] + slack


def overlaps(box, x0, y0, x1, y1):
    return x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]


def read_spares(paths, table, meaning):
    """the spare table once every input is there, or None after the failure is printed"""
    try:
        missing = next((path for path in paths + [table] if not os.path.exists(path)), None)
        if missing:
            raise spare_table.TableError(f"missing {missing}")
        spares = spare_table.read_table(table)
    except spare_table.TableError as error:
        print(f"FAIL  {error}")
        print("0 passed, 1 failed")
        return None
    if not spares:
        print(f"note  {table} lists no spares, so {meaning}")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True, help="spare table of the same layout; a header alone when it has none")
    parser.add_argument("--spare-reach", nargs="+", required=True, metavar="DOMAIN=UM",
                        help="farthest a point of a row may lie from its domain's nearest spare group")
    parser.add_argument("--settings", default=str(root / "flow" / "settings.tcl"))
    args = parser.parse_args()
    spares = read_spares([args.design, args.plan, args.chains, args.settings], args.spares,
                         "every flop must be a scan flop on a chain")
    if spares is None:
        return 1

    config = settings.read(args.settings)
    plan = json.loads(pathlib.Path(args.plan).read_text())
    design = read_def(args.design)
    dbu = design["dbu"]
    masters = [config["interval_bank_master"], config["vote_bank_master"]]
    sizes = lef_sizes([netlist.cell_lef] + [netlist.macro_lef(m) for m in masters])
    check = Check()
    prefix = config["switched_prefix"]

    # outline and utilization
    die = [v / dbu for v in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = config.number("aspect_ratio")
    check.expect(abs(width / height / aspect - 1) < 0.01, f"outline {width:.1f} x {height:.1f} um is {aspect}:1 within 1%")
    outline = (config.number("die_width"), config.number("die_height"))
    check.expect(abs(width - outline[0]) < 0.005 and abs(height - outline[1]) < 0.005,
                 f"outline {width:.2f} x {height:.2f} um is the settings' {outline[0]:.2f} x {outline[1]:.2f} um")
    start = plan["utilization"]
    target = config.number("utilization")
    check.expect(abs(start - target) <= 0.005, f"starting utilization {start * 100:.2f}% is {target * 100:.0f}%")
    rows = design["rows"]
    core = [min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] + r[2] * r[3] for r in rows) / dbu, max(r[1] for r in rows) / dbu + config.number("row_height")]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macros = {}
    unknown = set()
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        if master in masters:
            macros[name] = component
        if not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"):
            cell_area += sizes[master][0] * sizes[master][1]
    check.expect(not unknown, f"every master has a LEF size ({len(unknown)} without)")
    placed = cell_area / core_area
    ceiling = config.number("placed_utilization_max")
    check.expect(placed <= ceiling, f"placed utilization {placed * 100:.1f}% at most {ceiling * 100:.0f}%")

    # macros: kit masters found by name, orientation, inside PD_TRK, halos clear of cells
    region = [v / dbu for v in design["regions"].get("PD_TRK", [0, 0, 0, 0])]
    allowed = set(config.words("macro_orientations"))
    counts = {m: 0 for m in masters}
    halo = config.number("macro_halo")
    keepouts = []
    turned, loose, outside = [], [], []
    for name, macro in macros.items():
        counts[macro["master"]] += 1
        orient = orientations.get(macro["orient"], macro["orient"])
        w, h = sizes[macro["master"]]
        if orient in ("R90", "R270", "MX90", "MY90"):
            w, h = h, w
        x0, y0 = macro["x"] / dbu, macro["y"] / dbu
        if orient not in allowed:
            turned.append(f"{name} in {orient}")
        if macro["status"] not in ("FIXED", "FIRM"):
            loose.append(name)
        if not inside(region, x0, y0, x0 + w, y0 + h):
            outside.append(name)
        keepouts.append((name, [x0 - halo + 0.01, y0 - halo + 0.01, x0 + w + halo - 0.01, y0 + h + halo - 0.01]))
    check.expect(not turned, f"macros in {' or '.join(sorted(allowed))} only ({len(turned)} not{': ' + turned[0] if turned else ''})")
    check.expect(not loose, f"macros fixed ({len(loose)} not)")
    check.expect(not outside, f"macros inside PD_TRK ({len(outside)} not{': ' + outside[0] if outside else ''})")
    check.expect(all(count == 8 for count in counts.values()), f"8 interval and 8 vote banks ({counts})")
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in masters or component["x"] is None or component["master"] not in sizes:
            continue
        w, h = sizes[component["master"]]
        x0, y0 = component["x"] / dbu, component["y"] / dbu
        for macro, box in keepouts:
            if overlaps(box, x0, y0, x0 + w, y0 + h):
                intruders.append(f"{name} near {macro}")
    check.expect(not intruders, f"no cell within {halo} um of a macro ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # pins: each port on its own edge, signals on Metal1 to Metal5; taps on TopMetal1 at the north and south edges
    sides = {}
    for side in ("west", "east", "south"):
        for port in config.words(f"{side}_pins"):
            sides[port] = side
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        base = name.split("[")[0]
        for layer, x0, y0, x1, y1 in pin["ports"]:
            x, y = (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu
            edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
            if sides.get(base) != edge or layer not in signal_layers:
                wrong.append(f"{name} on {edge} {layer}")
        if not pin["ports"]:
            wrong.append(f"{name} unplaced")
    check.expect(not wrong, f"every signal pin on its edge and layer ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")
    taps = {}
    for name, pin in design["pins"].items():
        if not pin["special"]:
            continue
        for layer, x0, y0, x1, y1 in pin["ports"]:
            edge = "south" if y0 <= design["die"][1] else ("north" if y1 >= design["die"][3] else "other")
            taps.setdefault((pin["net"], edge), []).append(((x0 + x1) / 2 / dbu, layer))
    count = int(config["trk_tap_count"])
    for edge in ("north", "south"):
        power = taps.get(("VDD_TRK", edge), [])
        check.expect(len(power) == count and all(width / 3 <= x <= 2 * width / 3 for x, _ in power),
                     f"{count} VDD_TRK taps on the {edge} edge over the middle third")
        check.expect(len(taps.get(("VSS", edge), [])) == count, f"{count} VSS taps on the {edge} edge")
        ao = sorted(x for x, _ in taps.get(("VDD_AO", edge), []))
        check.expect(len(ao) == 2 and ao[0] < width / 10 and ao[-1] > width * 0.9, f"VDD_AO taps at both ends of the {edge} edge")
    layers = {layer for places in taps.values() for _, layer in places}
    check.expect(layers == {"TopMetal1"}, f"taps on TopMetal1 ({sorted(layers)})")

    # routing layers
    check.expect(config["signal_layers"] == "Metal1-Metal5", f"signal layers set to {config['signal_layers']}")
    bad = design.get("bad_layers", {})
    check.expect(not bad, f"signal wires only on Metal1 to Metal5 ({len(bad)} nets outside)")

    # domains: every switched cell fenced and on VDD_TRK, every other cell outside and on VDD_AO
    group = design["groups"].get("PD_TRK", set())
    supply = {}
    everywhere = {}
    for net in ("VDD_TRK", "VDD_AO"):
        for inst, pin in design["supplies"].get(net, []):
            if inst == "*":
                everywhere[pin] = net
            else:
                supply[inst] = net
    misplaced, unfenced, wrong_supply = [], [], []
    for name, component in design["components"].items():
        switched = name.startswith(prefix)
        if component["master"] not in sizes or component["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        w, h = sizes[component["master"]]
        x0, y0 = component["x"] / dbu, component["y"] / dbu
        if inside(region, x0, y0, x0 + w, y0 + h) != switched:
            misplaced.append(name)
        if component["master"] not in masters and (name in group) != switched:
            unfenced.append(name)
        want = "VDD_TRK" if switched else "VDD_AO"
        if component["master"] in masters:
            want = "VDD_TRK"
            supply.setdefault(name, everywhere.get("VDD!"))
        if supply.get(name) != want:
            wrong_supply.append(f"{name} on {supply.get(name)}")
    total = len(design["components"])
    check.expect(not misplaced, f"every cell of {prefix}* inside PD_TRK and every other outside ({len(misplaced)} of {total} wrong{': ' + misplaced[0] if misplaced else ''})")
    check.expect(not unfenced, f"PD_TRK group holds exactly the {prefix}* cells ({len(unfenced)} wrong{': ' + unfenced[0] if unfenced else ''})")
    check.expect(not wrong_supply, f"every cell on its domain's supply ({len(wrong_supply)} wrong{': ' + wrong_supply[0] if wrong_supply else ''})")

    # scan chains, traced through the placed netlist
    chains = []
    for line in pathlib.Path(args.chains).read_text().splitlines():
        if line.startswith("chain "):
            _, index, domain, length = line.split()
            chains.append({"index": int(index), "domain": domain, "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(unescape(line.strip()))
    ao_chains = [c for c in chains if c["domain"] == "PD_AO"]
    switched_chains = [c for c in chains if c["domain"] == "PD_TRK"]
    check.expect(len(ao_chains) == int(config["scan_chains_ao"]) and len(switched_chains) == int(config["scan_chains_switched"]),
                 f"{len(ao_chains)} chains in PD_AO and {len(switched_chains)} in PD_TRK")
    pins_of = {}
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            pins_of[(inst, pin)] = net
    members = {net: pairs for net, pairs in design["nets"].items()}
    buffers = ("sg13g2_buf_", "sg13g2_inv_")

    def source(net):
        """flop or port that drives net, through buffers"""
        for _ in range(64):
            driver = None
            for inst, pin in members.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_in"):
                        return ("PIN", pin)
                    continue
                master = design["components"].get(inst, {}).get("master", "")
                if pin in ("Q", "Q_N", "X", "Y", "L_LO", "L_HI"):
                    driver = (inst, master)
            if driver is None:
                return None
            inst, master = driver
            if master.startswith(buffers):
                net = pins_of.get((inst, "A"))
                continue
            return (inst, master)
        return None

    flops_in_chains = set()
    for chain in chains:
        flops = chain["flops"]
        flops_in_chains.update(flops)
        domains = {"PD_TRK" if f.startswith(prefix) else "PD_AO" for f in flops}
        check.expect(domains == {chain["domain"]}, f"chain {chain['index']} lies in {chain['domain']} alone")
        broken = []
        for i, flop in enumerate(flops):
            got = source(pins_of.get((flop, "SCD")))
            want = ("PIN", f"scan_in[{chain['index']}]") if i == 0 else flops[i - 1]
            if (got[0] if got and got[0] != "PIN" else got) != want:
                broken.append(flop)
        check.expect(not broken, f"chain {chain['index']} connected scan_in to its last flop ({len(broken)} breaks{': ' + broken[0] if broken else ''})")
        check.expect(not flops[-1].endswith("/" + config["sync_first_stage"]), f"chain {chain['index']} does not end on a synchronizer's first stage")
        if chain["index"] < int(config["scan_chains_ao"]):
            end = source(design["pins"].get(f"scan_out[{chain['index']}]", {}).get("net"))
            place = f"scan_out[{chain['index']}]"
        else:
            clamp = config.words("scan_switched_clamps")[chain["index"] - int(config["scan_chains_ao"])]
            end = source(pins_of.get((clamp, config["scan_clamp_pin"])))
            place = f"clamp {clamp}"
        check.expect(end is not None and end[0] == flops[-1], f"chain {chain['index']} ends at {place}")
    for group_chains in (ao_chains, switched_chains):
        lengths = [len(c["flops"]) for c in group_chains]
        if lengths:
            check.expect(max(lengths) <= 1.05 * min(lengths), f"chains of {group_chains[0]['domain']} of about equal length ({min(lengths)} to {max(lengths)})")
    scan_masters = set(config.words("scan_pairs")[1::2])
    plain_masters = set(config.words("scan_pairs")[0::2])
    components = design["components"]
    flops = {n for n, c in components.items() if c["master"] in scan_masters and n not in spares}
    plain = sorted(n for n, c in components.items() if c["master"] in plain_masters and n not in spares)
    check.expect(not plain, f"every functional flop is a scan flop ({len(plain)} plain{': ' + plain[0] if plain else ''})")
    check.expect(flops == flops_in_chains - set(spares), f"every functional scan flop in a chain ({len(flops - flops_in_chains)} left out)")

    # spare flops: plain, on no chain, inputs tied low in their own domain, outputs open
    def tie_of(net):
        ties = [inst for inst, pin in members.get(net, [])
                if pin == spare_table.tie_pin and components.get(inst, {}).get("master") == spare_table.tie_master]
        return ties[0] if len(ties) == 1 else None

    absent = [name for name, row in sorted(spares.items()) if components.get(name, {}).get("master") != row["cell"]]
    check.expect(not absent, f"every spare of the table in the layout with its cell ({len(absent)} not{': ' + absent[0] if absent else ''})")
    spare_flops = sorted(name for name, row in spares.items()
                         if row["kind"] == "dff" or components.get(name, {}).get("master") in scan_masters | plain_masters)
    scanned = [name for name in spare_flops if components.get(name, {}).get("master") not in plain_masters]
    chained = [name for name in spare_flops if name in flops_in_chains]
    untied, loaded = [], []
    for name in spare_flops:
        for pin in ("D", "CLK", "RESET_B"):
            tie = tie_of(pins_of.get((name, pin)))
            if tie is None or tie.startswith(prefix) != name.startswith(prefix):
                untied.append(f"{name}/{pin}")
        for pin in ("Q", "Q_N"):
            if len(members.get(pins_of.get((name, pin)), [])) > 1:
                loaded.append(f"{name}/{pin}")
    count = len(spare_flops)
    check.expect(not scanned, f"every spare flop is plain ({len(scanned)} of {count} not{': ' + scanned[0] if scanned else ''})")
    check.expect(not chained, f"every spare flop on no chain ({len(chained)} of {count} chained{': ' + chained[0] if chained else ''})")
    check.expect(not untied, f"every spare flop has D, CLK and RESET_B tied low in its own domain ({len(untied)} pins not{': ' + untied[0] if untied else ''})")
    check.expect(not loaded, f"every spare flop output unloaded ({len(loaded)} loaded{': ' + loaded[0] if loaded else ''})")

    # spare groups within reach of every row of their domain, by the groups' centres
    reach = {domain: float(um) for domain, um in (item.split("=") for item in args.spare_reach)}
    centres = {}
    for name, row in spares.items():
        group = (row["domain"], spare_table.spare_pattern.fullmatch(name).group("group"))
        centres.setdefault(group, []).append((row["x_um"], row["y_um"]))
    for domain, limit in sorted(reach.items()):
        points = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
                  for (group_domain, _), cells in centres.items() if group_domain == domain]
        farthest, where, domain_rows = 0.0, None, 0
        for x0, y0, count, step in rows:
            x0, y0, x1 = x0 / dbu, y0 / dbu, (x0 + count * step) / dbu
            if inside(region, x0, y0, x1, y0 + config.number("row_height")) != (domain == "PD_TRK"):
                continue
            domain_rows += 1
            by_height = sorted(points, key=lambda point: abs(point[1] - y0))
            for step_index in range(int((x1 - x0) / 10.0) + 1):
                x = min(x0 + 10.0 * step_index, x1)
                nearest = float("inf")
                for px, py in by_height:
                    if abs(py - y0) >= nearest:
                        break
                    nearest = min(nearest, ((px - x) ** 2 + (py - y0) ** 2) ** 0.5)
                if nearest > farthest:
                    farthest, where = nearest, (x, y0)
        place = f" at ({where[0]:.0f}, {where[1]:.0f}) um" if where else ""
        check.expect(points and domain_rows and farthest <= limit,
                     f"every {domain} row within {limit:.0f} um of a spare group ({domain_rows} rows, {len(points)} groups, farthest {farthest:.0f} um{place})")

    return check.report()


if __name__ == "__main__":
    sys.exit(main())
