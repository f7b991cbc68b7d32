"""Timing of the routed block with its metal fill extracted as grounded metal, against the same extraction without it."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from path_report import path_blocks, session_ends, signoff_ends

ROOT = Path(__file__).resolve().parent.parent
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
TYPICAL = "typ_1p20V_25C"
SCALES = {SLOW: "1.12", FAST: "0.88"}
CORNER_NAMES = {SLOW: "slow", FAST: "fast"}
MODES = ("func", "shift")
VERSIONS = ("unfilled", "filled")
LOSS_LIMIT = 0.010

parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="the ECO stage's folder: adana_mtk.def and the router's adana_mtk.odb")
parser.add_argument("--signoff", required=True, help="sign-off's run of that layout, with timing/ and parasitics/")
parser.add_argument("--gds", required=True, help="the filled GDS of that layout")
parser.add_argument("--build", required=True, help="folder for the DEF, SPEF files, sessions and reports")
parser.add_argument("--report", action="store_true", help="read the sessions of an earlier run")
parser.add_argument("--top", default="adana_mtk")
args = parser.parse_args()
eco = Path(args.eco)
signoff = Path(args.signoff)
build = Path(args.build)
started = time.time()


def fail(message):
    print(f"fill timing: FAIL {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path)


def run(name, command, log, environment=None, marker=None, finding=None):
    """Run one session; a non-zero exit passes only where its log holds the finding that explains it."""
    log.parent.mkdir(parents=True, exist_ok=True)
    began = time.time()
    settings = " ".join(f"{key}={value}" for key, value in (environment or {}).items())
    with open(log, "w") as output:
        output.write(f"{settings} {' '.join(str(part) for part in command)}".strip() + "\n")
        output.flush()
        result = subprocess.run([str(part) for part in command], cwd=ROOT, env=dict(os.environ, **(environment or {})),
                                stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    if result.returncode and finding and finding in text:
        print(f"fill timing: {name} done in {time.time() - began:.0f} s, with its finding '{finding}'")
        return
    if result.returncode or (marker and marker not in text):
        fail(f"{name} failed (exit {result.returncode}), see {log}")
    print(f"fill timing: {name} done in {time.time() - began:.0f} s")


def in_pairs(jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for future in [pool.submit(*job) for job in jobs]:
            future.result()


def pnr_command(threads):
    # the router's command line stands in the tools' make include
    rule = "pnr-command:\n\t@echo $(PNR_RUN)\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", f"THREADS={threads}",
                             "pnr-command"], input=rule, text=True, capture_output=True, cwd=ROOT)
    if result.returncode or not result.stdout.strip():
        fail(f"no router command from tools/tools.mk: {result.stderr.strip()}")
    return result.stdout.split()


def spef_path(version, corner):
    return build / "spef" / f"{version}_{corner}.spef"


# inputs
routed_def = need(eco / f"{args.top}.def")
routed_db = need(eco / f"{args.top}.odb")
need(args.gds)
signoff_spef = {corner: need(signoff / "parasitics" / f"{corner}.spef") for corner in (TYPICAL, SLOW, FAST)}
netlist = need(signoff / "layout" / "final.v")
for mode in MODES:
    for corner in (SLOW, FAST):
        need(signoff / "timing" / mode / corner / "sta.tcl")
        need(signoff / "timing" / mode / corner / "sta.tsv")
    need(ROOT / "constraints" / f"{args.top}_{mode}.sdc")
print(f"fill timing: layout {routed_def}, router database {routed_db}, fill {args.gds}, sign-off {signoff}")

# fill as a grounded special net, then both DEFs extracted as sign-off does
filled_def = build / "filled.def"
if not args.report:
    build.mkdir(parents=True, exist_ok=True)
    run("fill DEF", [sys.executable, "flow/fill_def.py", "--gds", args.gds, "--def", routed_def, "--out", filled_def,
                     "--top", args.top], build / "fill_def.log", marker="fill def:")
    in_pairs([(run, f"extraction {version}", ["openroad", "-threads", "2", "-no_splash", "-exit", "flow/views_extract.tcl"],
               build / "extract" / f"{version}.log",
               {"DEF": str(source), "SPEF": str(build / "extract" / f"{version}.spef")}, "RCX-0443")
              for version, source in (("unfilled", routed_def), ("filled", filled_def))])

    # Sign-off scales the nominal extraction per corner in *C_UNIT alone and writes "|" as the
    # divider, so that the flat names' slashes stay part of the names.
    for version in VERSIONS:
        nominal = build / "extract" / f"{version}.spef"
        for corner, scale in SCALES.items():
            target = spef_path(version, corner)
            target.parent.mkdir(parents=True, exist_ok=True)
            with open(nominal) as source, open(target, "w") as output:
                changed = set()
                for line in source:
                    if line.startswith("*C_UNIT"):
                        if line.split()[1:3] != ["1", "PF"]:
                            fail(f"{nominal}: unexpected {line.strip()}")
                        line = f"*C_UNIT {scale} PF\n"
                        changed.add("unit")
                    elif line.startswith("*DIVIDER"):
                        line = "*DIVIDER |\n"
                        changed.add("divider")
                    output.write(line)
                    if line.startswith("*NAME_MAP"):
                        output.writelines(source)
                        break
            if changed != {"unit", "divider"}:
                fail(f"{nominal} has no *C_UNIT or *DIVIDER line")
print(f"fill timing: filled DEF {filled_def}")
print(f"fill timing: {[line for line in open(build / 'fill_def.log') if line.startswith('fill def:')][-1].strip()}")


def net_totals(path):
    """{net name: total capacitance in fF} from a SPEF's *D_NET lines."""
    names, totals = {}, {}
    scale = None
    section = "head"
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith(("*PORTS", "*D_NET")) and section == "names":
                section = "nets"
            if section == "names" and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            elif section == "nets" and line.startswith("*D_NET"):
                _, index, total = line.split()
                totals[names.get(index, index)] = float(total) * scale
    if scale is None or not totals:
        fail(f"{path} holds no *C_UNIT or no net")
    return totals


# capacitance: the same extraction reproduces sign-off's, and the fill adds to it
caps = {"sign-off typical": net_totals(signoff_spef[TYPICAL]),
        "unfilled": net_totals(build / "extract" / "unfilled.spef"),
        "filled": net_totals(build / "extract" / "filled.spef")}
output = []
if set(caps["unfilled"]) != set(caps["sign-off typical"]):
    fail("the unfilled extraction and sign-off's name different nets")
if set(caps["filled"]) != set(caps["unfilled"]):
    extra = sorted(set(caps["filled"]) ^ set(caps["unfilled"]))
    fail(f"the filled extraction names other nets than the unfilled one: {extra[:5]}")
match = max(abs(caps["unfilled"][net] - caps["sign-off typical"][net]) for net in caps["unfilled"])
totals = {name: sum(found.values()) for name, found in caps.items()}
output.append(f"net capacitance at nominal, {len(caps['unfilled'])} nets: sign-off {totals['sign-off typical'] / 1e3:.2f} pF, "
              f"unfilled {totals['unfilled'] / 1e3:.2f} pF (largest net difference {match:.4f} fF), "
              f"filled {totals['filled'] / 1e3:.2f} pF ({(totals['filled'] / totals['unfilled'] - 1) * 100:+.2f}%)")
if match > 0.001:
    fail(f"the unfilled extraction differs from sign-off's by up to {match:.4f} fF on a net")
growth = {net: caps["filled"][net] - caps["unfilled"][net] for net in caps["unfilled"]}
if max(growth.values()) <= 0:
    fail("the fill adds no capacitance to any net, so the extractor did not see it")

# Grounded metal can only add to a net's capacitance. A net that loses more than the extractor's own
# scatter (0.04 fF on a matching layout) has fill across its wires, as when the GDS is of another layout.
shrunk = sorted((net for net in growth if -growth[net] > max(0.2, 0.02 * caps["unfilled"][net])), key=growth.get)
if shrunk:
    fail(f"{len(shrunk)} nets lose capacitance with the fill, up to {-growth[shrunk[0]]:.2f} fF on {shrunk[0]}: "
         f"the fill does not belong to this layout's wires")
ratios = sorted((caps["filled"][net] / caps["unfilled"][net] for net in caps["unfilled"] if caps["unfilled"][net] > 1.0))
grown = sum(1 for value in growth.values() if value > 0.0005)
output.append(f"  nets that gain capacitance: {grown}; filled over unfilled, nets above 1 fF: median "
              f"{ratios[len(ratios) // 2]:.3f}, 90th percentile {ratios[int(len(ratios) * 0.9)]:.3f}, largest {ratios[-1]:.3f}")
output.append("  nets with the largest gain (fF, nominal):")
for net in sorted(growth, key=growth.get, reverse=True)[:5]:
    output.append(f"    {net}: {caps['unfilled'][net]:.2f} -> {caps['filled'][net]:.2f} ({growth[net]:+.2f})")
output.append("  the clock and a few named nets (fF, nominal): sign-off, unfilled, filled")
for net in ["clk"] + sorted(caps["unfilled"], key=caps["unfilled"].get, reverse=True)[:3]:
    output.append(f"    {net}: {caps['sign-off typical'][net]:.2f}, {caps['unfilled'][net]:.2f}, {caps['filled'][net]:.2f}")
output.append("")

# sign-off's timing, one session for each mode, corner and version
if not args.report:
    jobs = []
    for version in VERSIONS:
        for mode in MODES:
            for corner in (SLOW, FAST):
                folder = build / "timing" / version / f"{mode}_{corner}"
                jobs.append((run, f"timing {version} {mode} {CORNER_NAMES[corner]}",
                             ["openroad", "-threads", "2", "-no_splash", "-no_init", "-exit", "flow/correlation_signoff.tcl"],
                             build / "timing" / version / f"{mode}_{corner}.log",
                             {"SIGNOFF_TIMING": str(signoff / "timing" / mode / corner), "CORR_DIR": str(folder),
                              "CORR_SPEF": str(spef_path(version, corner))}, "correlation: sign-off timing"))
    in_pairs(jobs)


def read_ends(path):
    return {end: values[0] for end, values in session_ends(path, fail).items()}


def read_reported(mode, corner):
    found = signoff_ends(signoff / "timing" / mode / corner, fail)
    return {side: {end: values[0] for end, values in ends.items()} for side, ends in found.items()}


# every endpoint, with and without fill
summary = []
for mode in MODES:
    for corner in (SLOW, FAST):
        reported = read_reported(mode, corner)
        for side in ("setup", "hold"):
            slacks = {version: read_ends(build / "timing" / version / f"{mode}_{corner}" / f"ends_{side}.tsv")
                      for version in VERSIONS}
            if set(slacks["unfilled"]) != set(reported[side]) or set(slacks["filled"]) != set(reported[side]):
                fail(f"{mode} {corner} {side}: the sessions' endpoints differ from sign-off's")
            gap = max(abs(slacks["unfilled"][end] - reported[side][end]) for end in reported[side])
            if gap > 0.0005:
                fail(f"{mode} {corner} {side}: the unfilled session differs from sign-off's slack by up to {gap * 1e3:.1f} ps")
            losses = {end: slacks["unfilled"][end] - slacks["filled"][end] for end in reported[side]}
            ranked = sorted(losses, key=losses.get, reverse=True)
            worst = {version: min(slacks[version].values()) for version in VERSIONS}
            worst_end = {version: min(slacks[version], key=slacks[version].get) for version in VERSIONS}
            over = sum(1 for value in losses.values() if value > LOSS_LIMIT)
            if (mode, corner, side) == ("func", SLOW, "setup"):
                margin_slacks = slacks
            summary.append((mode, CORNER_NAMES[corner], side, worst["unfilled"], worst["filled"], losses[ranked[0]], over,
                            len(losses)))
            output.append(f"{mode} {CORNER_NAMES[corner]} {side}: {len(losses)} endpoints, unfilled equals sign-off within "
                          f"{gap * 1e3:.2f} ps")
            for version in VERSIONS:
                output.append(f"  worst {version} {worst[version]:+.3f} ns at {worst_end[version]}")
            output.append(f"  {over} endpoints lose more than {LOSS_LIMIT * 1e3:.0f} ps, mean loss "
                          f"{sum(losses.values()) / len(losses) * 1e3:+.2f} ps; the worst ten (ps, slack unfilled -> filled ns):")
            for end in ranked[:10]:
                output.append(f"    {losses[end] * 1e3:7.1f}  {slacks['unfilled'][end]:+.3f} -> {slacks['filled'][end]:+.3f}  {end}")
output.append("")

# Endpoints under the setup margin at slow with fill, and those within another 0.10 ns of it: the
# worst path of each in both extractions, stage by stage, with the net that each stage drives.
MARGIN = 0.10
NEAR = 0.20
margin_dir = build / "margin"
listed = sorted((end for end, slack in margin_slacks["filled"].items() if slack < NEAR), key=margin_slacks["filled"].get)
if not args.report and listed:
    margin_dir.mkdir(parents=True, exist_ok=True)
    (margin_dir / "ends.txt").write_text("".join(f"setup {{{end}}}\n" for end in listed))
    in_pairs([(run, f"margin paths {version}",
               ["openroad", "-threads", "2", "-no_splash", "-no_init", "-exit", "flow/correlation_signoff.tcl"],
               margin_dir / f"{version}.log",
               {"SIGNOFF_TIMING": str(signoff / "timing" / "func" / SLOW), "CORR_DIR": str(margin_dir / version),
                "CORR_SPEF": str(spef_path(version, SLOW)), "CORR_ENDS": str(margin_dir / "ends.txt")},
               f"{len(listed)} endpoints listed") for version in VERSIONS])


def path_stages(path):
    """{endpoint: launch, stages, arrival, required and slack} of a full_clock_expanded report. A stage
    is [driver pin, cell, load in fF, cell delay, wire delay] and ends at the next cell's input."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for start, rows in path_blocks(text):
        labels = [" ".join(words) for _, _, words in rows]
        if "data arrival time" not in labels or "data required time" not in labels:
            fail(f"{path}: the path from {start} has no arrival or required time")
        arrival_at = labels.index("data arrival time")
        pins = [(numbers, words, edge) for numbers, edge, words in rows[:arrival_at] if edge]
        first = next((i for i, (_, words, _) in enumerate(pins) if words[0] == start or words[0].startswith(start + "/")),
                     None)
        if first is None:
            fail(f"{path}: no pin of the startpoint {start} in its path")
        # delays as differences of the printed times, which add up exactly where rounded delays do not
        stages = []
        previous = launch = None
        for numbers, words, _ in pins[first:]:
            if len(numbers) not in (3, 5):
                fail(f"{path}: unexpected row at {words[0]} in the path from {start}")
            if len(numbers) == 5:
                if not stages:
                    launch = previous = previous if previous is not None else numbers[4] - numbers[3]
                stages.append([words[0], words[1].strip("()") if len(words) > 1 else "", numbers[1], numbers[4] - previous, 0.0])
            elif stages:
                stages[-1][4] += numbers[2] - previous
            previous = numbers[-1]
        if not stages:
            fail(f"{path}: the path from {start} drives no net")
        numbers, words, _ = pins[-1]
        arrival = rows[arrival_at][0][-1]
        if abs(numbers[-1] - arrival) > 0.00005:
            fail(f"{path}: the path to {words[0]} ends at {numbers[-1]} ns, not at its arrival {arrival} ns")
        required = rows[labels.index("data required time")][0][-1]
        found[words[0]] = {"start": start, "launch": launch, "stages": stages, "arrival": arrival,
                           "required": required, "slack": required - arrival,
                           "pins": [(words[0], edge) for _, words, edge in pins[first:]]}
    return found


def routed_nets(path):
    """{net: {layer: routed length in um}} and {instance/pin: net} of a DEF's NETS section."""
    lengths, pin_nets = {}, {}
    scale = None
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            head, _, routing = text.partition(" + ")
            name = head.split()[1]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                pin_nets[pin if instance == "PIN" else f"{instance}/{pin}"] = name
            lengths[name] = layers = {}
            routing = routing.partition("ROUTED ")[2].rstrip(" ;\n")
            for segment in routing.split(" NEW ") if routing else []:
                tokens = segment.split()
                layer, previous, index = tokens[0], None, 1
                while index < len(tokens):
                    if tokens[index] == "RECT":
                        index += 7
                        continue
                    if tokens[index] == "VIRTUAL":
                        previous = None
                        index += 1
                        continue
                    if tokens[index] != "(":
                        index += 1
                        continue
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1:index + 3]
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if previous is not None:
                        layers[layer] = layers.get(layer, 0.0) + (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                    previous = point
                    index = close + 1
    if scale is None or not lengths:
        fail(f"{path} holds no units or no net")
    return lengths, pin_nets


margin_paths = {version: path_stages(margin_dir / version / "paths_setup.rpt") for version in VERSIONS} if listed else {}

# Each worst path with fill is timed again without fill, through the same pins and edges, so that
# every stage compares with itself. The session adds these reports to the correlation script's own.
through_report = margin_dir / "through" / "paths_setup.rpt"
if not args.report and listed:
    edges = {"^": "rise", "v": "fall"}
    lines = ["source flow/correlation_signoff.tcl", f"file delete {{{through_report}}}"]
    for end in listed:
        (start, start_edge), *middle, (last, last_edge) = margin_paths["filled"][end]["pins"]
        options = [f"-{edges[start_edge]}_from [endpoint_objects {{{{{start}}}}}]"]
        options += [f"-{edges[edge]}_through [get_pins {{{pin}}}]" for pin, edge in middle]
        options.append(f"-{edges[last_edge]}_to [endpoint_objects {{{{{last}}}}}]")
        lines.append(f"report_checks -path_delay max {' '.join(options)} -format full_clock_expanded "
                     f"-fields {{slew cap fanout input_pin}} -digits 4 -no_line_splits >> {{{through_report}}}")
    lines.append(f'puts "fill timing: {len(listed)} paths timed through the pins of the filled ones"')
    script = margin_dir / "through.tcl"
    script.write_text("\n".join(lines) + "\n")
    run("margin paths unfilled through the filled pins",
        ["openroad", "-threads", "4", "-no_splash", "-no_init", "-exit", script], margin_dir / "through.log",
        {"SIGNOFF_TIMING": str(signoff / "timing" / "func" / SLOW), "CORR_DIR": str(margin_dir / "through"),
         "CORR_SPEF": str(spef_path("unfilled", SLOW))}, f"fill timing: {len(listed)} paths timed")
through_paths = path_stages(through_report) if listed else {}
lengths, pin_nets = routed_nets(routed_def)
nominal = {version: {net.replace("\\", ""): value for net, value in caps[version].items()} for version in VERSIONS}
if set(lengths) != set(nominal["unfilled"]):
    fail(f"{routed_def} and the extraction name different nets")

# loss of each listed endpoint, split into the launch clock, each stage's cell and wire, and the
# capture side (capture clock, pessimism removal and the library's setup time)
diagnosis = {}
for end in listed:
    paths = {}
    for version in VERSIONS:
        if end not in margin_paths[version]:
            fail(f"no {version} path to {end} in {margin_dir / version / 'paths_setup.rpt'}")
        paths[version] = margin_paths[version][end]
        if abs(paths[version]["slack"] - margin_slacks[version][end]) > 0.0005:
            fail(f"the {version} path to {end} gives {paths[version]['slack']:+.4f} ns, its session "
                 f"{margin_slacks[version][end]:+.4f} ns")
    for pin in [stage[0] for version in VERSIONS for stage in paths[version]["stages"]]:
        if pin not in pin_nets:
            fail(f"{pin} drives no net of {routed_def}")
    same = through_paths.get(end)
    if same is None or same["pins"] != paths["filled"]["pins"]:
        fail(f"{through_report} holds no path to {end} through the pins of the filled one")
    if same["slack"] < paths["unfilled"]["slack"] - 0.0005:
        fail(f"the filled path to {end} reads {same['slack']:+.4f} ns without fill, under the worst path's "
             f"{paths['unfilled']['slack']:+.4f} ns")
    stages = [{"net": pin_nets[pin], "pin": pin, "cell": cell, "load": load, "load_before": old[2],
               "cell_loss": delay - old[3], "wire_loss": wire - old[4]}
              for (pin, cell, load, delay, wire), old in zip(paths["filled"]["stages"], same["stages"])]
    diagnosis[end] = {
        "loss": margin_slacks["unfilled"][end] - margin_slacks["filled"][end],
        "launch": paths["filled"]["launch"] - same["launch"],
        "data": (paths["filled"]["arrival"] - paths["filled"]["launch"]) - (same["arrival"] - same["launch"]),
        "capture": same["required"] - paths["filled"]["required"],
        "switch": same["slack"] - paths["unfilled"]["slack"],
        "same": paths["unfilled"]["pins"] == paths["filled"]["pins"],
        "stages": stages, "unfilled_nets": {pin_nets[stage[0]] for stage in paths["unfilled"]["stages"]},
    }
    parts = diagnosis[end]
    if abs(parts["launch"] + parts["data"] + parts["capture"] - parts["switch"] - parts["loss"]) > 0.001:
        fail(f"the parts of the loss at {end} do not add up to its {parts['loss'] * 1e3:.1f} ps")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(len(ordered) * share))] if ordered else 0.0


def gain_of(net):
    return (nominal["filled"][net] / nominal["unfilled"][net] - 1) * 100 if nominal["unfilled"][net] else 0.0


output.append(f"func slow setup under the margin: {sum(1 for end in listed if margin_slacks['filled'][end] < MARGIN)} "
              f"endpoints under {MARGIN:+.2f} ns with fill and {sum(1 for slack in margin_slacks['unfilled'].values() if slack < MARGIN)} "
              f"without; {len(listed)} under {NEAR:+.2f} ns with fill and "
              f"{sum(1 for slack in margin_slacks['unfilled'].values() if slack < NEAR)} without")
net_table = {}
for limit in (MARGIN, NEAR):
    group = [end for end in listed if margin_slacks["filled"][end] < limit]
    if not group:
        output.append(f"  under {limit:+.2f} ns: no endpoint")
        continue
    weights, reached, drivers = {}, {}, {}
    for end in group:
        for stage in diagnosis[end]["stages"]:
            weights[stage["net"]] = weights.get(stage["net"], 0.0) + stage["cell_loss"] + stage["wire_loss"]
            reached.setdefault(stage["net"], set()).add(end)
            drivers[stage["net"]] = stage
    stages = [stage for end in group for stage in diagnosis[end]["stages"]]
    data = sum(diagnosis[end]["data"] for end in group)
    ranked = sorted(weights, key=weights.get, reverse=True)
    shares = [sum(weights[net] for net in ranked[:count]) / data for count in range(1, len(ranked) + 1)]
    unfilled_nets = set().union(*(diagnosis[end]["unfilled_nets"] for end in group))
    net_lengths = [sum(lengths[net].values()) for net in weights]
    gains = [gain_of(net) for net in weights]
    output.append(f"  under {limit:+.2f} ns: {len(group)} endpoints, {sum(diagnosis[end]['same'] for end in group)} with the same "
                  f"worst path without fill")
    output.append(f"    loss {sum(diagnosis[end]['loss'] for end in group) * 1e3:.1f} ps in all: launch clock "
                  f"{sum(diagnosis[end]['launch'] for end in group) * 1e3:+.1f}, data path {data * 1e3:+.1f} (cells "
                  f"{sum(stage['cell_loss'] for stage in stages) * 1e3:+.1f}, wires {sum(stage['wire_loss'] for stage in stages) * 1e3:+.1f}), "
                  f"capture side {sum(diagnosis[end]['capture'] for end in group) * 1e3:+.1f}, less "
                  f"{sum(diagnosis[end]['switch'] for end in group) * 1e3:.1f} by which these paths led the worst ones without fill")
    output.append(f"    {len(weights)} distinct nets with fill, {len(unfilled_nets)} without; routed length median "
                  f"{percentile(net_lengths, 0.5):.0f} um, 90th percentile {percentile(net_lengths, 0.9):.0f} um, longest "
                  f"{max(net_lengths):.0f} um; capacitance gain median {percentile(gains, 0.5):.1f}%, 90th percentile "
                  f"{percentile(gains, 0.9):.1f}%")
    output.append(f"    nets that carry half of the data path loss: {next(count for count, share in enumerate(shares, 1) if share >= 0.5)}, "
                  f"80% of it: {next((count for count, share in enumerate(shares, 1) if share >= 0.8), len(ranked))}")
    output.append("    nets of largest loss: loss ps, endpoints, driver, routed um, load at slow fF, nominal gain")
    for net in ranked[:5]:
        stage = drivers[net]
        output.append(f"      {weights[net] * 1e3:7.1f} {len(reached[net]):3d}  {net} ({stage['cell']}), {sum(lengths[net].values()):.0f} um, "
                      f"{stage['load_before']:.1f} -> {stage['load']:.1f} fF, {gain_of(net):+.1f}%")
    if limit == NEAR:
        # an upper bound: another path to the same endpoint may take over
        output.append("    worst slack with fill if the nets of largest loss lost nothing, over the endpoints under "
                      f"{NEAR:+.2f} ns:")
        for count in range(1, 6):
            spared = set(ranked[:count])
            relieved = min(margin_slacks["filled"][end] + sum(stage["cell_loss"] + stage["wire_loss"]
                                                              for stage in diagnosis[end]["stages"] if stage["net"] in spared)
                           for end in group)
            output.append(f"      {count} nets: {min(relieved, NEAR):+.3f} ns")
    for end in group:
        if margin_slacks["filled"][end] >= MARGIN:
            continue
        short = MARGIN - margin_slacks["filled"][end]
        losses = sorted((stage["cell_loss"] + stage["wire_loss"] for stage in diagnosis[end]["stages"]), reverse=True)
        needed = next((count for count in range(1, len(losses) + 1) if sum(losses[:count]) >= short), None)
        output.append(f"    {end}: {margin_slacks['unfilled'][end]:+.3f} -> {margin_slacks['filled'][end]:+.3f} ns over "
                      f"{len(losses)} stages, {short * 1e3:.1f} ps short of the margin; stages of largest loss that cover it: "
                      f"{needed or 'none'}")
    for net in ranked:
        net_table.setdefault(net, {})[limit] = (len(reached[net]), weights[net])

# every net of those paths, worst first
if net_table:
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    with open(margin_dir / "nets.tsv", "w") as table:
        table.write("\t".join(["net", "ends_under_margin", "loss_ps", "ends_near", "loss_near_ps", "length_um"] + layers +
                              ["cap_unfilled_fF", "cap_filled_fF", "gain_pct"]) + "\n")
        for net in sorted(net_table, key=lambda name: net_table[name][NEAR][1], reverse=True):
            counts = [net_table[net].get(limit, (0, 0.0)) for limit in (MARGIN, NEAR)]
            table.write("\t".join([net] + [field for count, loss in counts for field in (str(count), f"{loss * 1e3:.2f}")] +
                                  [f"{sum(lengths[net].values()):.1f}"] + [f"{lengths[net].get(layer, 0.0):.1f}" for layer in layers] +
                                  [f"{nominal['unfilled'][net]:.2f}", f"{nominal['filled'][net]:.2f}", f"{gain_of(net):.1f}"]) + "\n")
    output.append(f"  nets of those paths: {margin_dir / 'nets.tsv'}")

# where the added capacitance lies, by routed length of the net
bins = [0, 20, 50, 100, 200, 500, 1000, float("inf")]
output.append("  added capacitance by routed length (nominal): nets, their added fF and share, median gain")
added = sum(growth.values())
for low, high in zip(bins, bins[1:]):
    nets = [net for net in growth if low <= sum(lengths[net.replace("\\", "")].values()) < high]
    gains = [gain_of(net.replace("\\", "")) for net in nets if caps["unfilled"][net] > 1.0]
    share = sum(growth[net] for net in nets)
    output.append(f"    {low:4.0f} to {high:<5.0f} um: {len(nets):6d} nets, {share:8.1f} fF ({share / added * 100:4.1f}%), "
                  f"median {percentile(gains, 0.5):.1f}%")
output.append("")

# clock tree groups on the router's database with each SPEF
if not args.report:
    jobs = []
    for version in VERSIONS:
        for corner in (SLOW, FAST):
            jobs.append((run, f"clock groups {version} {CORNER_NAMES[corner]}", pnr_command(2) + ["flow/clock_groups.tcl"],
                         build / "clocks" / version / f"{CORNER_NAMES[corner]}.log",
                         {"DATABASE": str(routed_db), "STAGE_DIR": str(build / "clocks" / version), "THREADS": "2",
                          "CORNER": CORNER_NAMES[corner], "PARASITICS": str(spef_path(version, corner))},
                         "memory lead over the register mean"))
    in_pairs(jobs)

clock_figures = {}
for version in VERSIONS:
    for corner in (SLOW, FAST):
        path = build / "clocks" / version / f"clock_groups_{CORNER_NAMES[corner]}.rpt"
        text = need(path).read_text()
        found = {}
        for group in ("registers", "ports", "memories"):
            line = re.search(rf"^{group}\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
            if not line:
                fail(f"{path}: no {group} line")
            found[group] = [float(value) for value in line.groups()[1:5]]
        lead = re.search(r"^memory lead over the register mean (\S+) ns", text, re.M)
        ports = re.search(r"^port registers from their mean (\S+) to (\S+) ns", text, re.M)
        if not lead or not ports:
            fail(f"{path}: no memory lead or port register line")
        clock_figures[version, corner] = {"spread": found["registers"][3], "lead": float(lead.group(1)),
                                          "ports": float(ports.group(2)) - float(ports.group(1)),
                                          "mean": found["registers"][1]}
output.append("clock arrival (ns): register spread, memory lead, port register spread, register mean")
for corner in (SLOW, FAST):
    for version in VERSIONS:
        figures = clock_figures[version, corner]
        output.append(f"  {CORNER_NAMES[corner]} {version:8}: {figures['spread']:.3f} {figures['lead']:.3f} "
                      f"{figures['ports']:.3f} {figures['mean']:.3f}")
output.append("")

# load and slew against their limits at slow, on the netlist that sign-off timed
if not args.report:
    jobs = []
    for version in VERSIONS:
        for mode in MODES:
            folder = build / "limits" / version
            # a pin over the check's bar is a finding here, not a failed session
            jobs.append((run, f"limit ratio {version} {mode}", ["sta", "-no_splash", "-exit", "tests/limit_ratio.tcl"],
                         folder / f"{mode}.log",
                         {"NETLIST": str(netlist), "SPEF": str(spef_path(version, SLOW)),
                          "SDC": f"constraints/{args.top}_{mode}.sdc", "REPORT": str(folder / f"{mode}.rpt")},
                         "limit ratio: pass", "limit ratio: FAIL"))
    in_pairs(jobs)

limit_figures = {}
for version in VERSIONS:
    for mode in MODES:
        path = build / "limits" / version / f"{mode}.rpt"
        text = need(path).read_text()
        for kind in ("capacitance", "slew"):
            line = re.search(rf"^{kind}\s+(\d+) pins checked, (\d+) over \S+, worst (\S+)%", text, re.M)
            if not line:
                fail(f"{path}: no {kind} summary")
            limit_figures[version, mode, kind] = (float(line.group(3)), int(line.group(2)))
        first = re.search(r"^net\s+driver.*\n(\S+)\s+(\S+)\s", text, re.M)
        limit_figures[version, mode, "net"] = first.group(1) if first else "?"
output.append("limits at slow (worst ratio, pins over 90%)")
for mode in MODES:
    for version in VERSIONS:
        capacitance, slew = limit_figures[version, mode, "capacitance"], limit_figures[version, mode, "slew"]
        output.append(f"  {mode} {version:8}: capacitance {capacitance[0]:.1f}% ({capacitance[1]} over, worst net "
                      f"{limit_figures[version, mode, 'net']}), slew {slew[0]:.1f}% ({slew[1]} over)")
output.append("")

# summary
rows = [("mode", "corner", "check", "unfilled ns", "filled ns", "largest loss ps", f"over {LOSS_LIMIT * 1e3:.0f} ps", "endpoints")]
rows += [(mode, corner, side, f"{before:+.3f}", f"{after:+.3f}", f"{loss * 1e3:.1f}", str(over), str(count))
         for mode, corner, side, before, after, loss, over, count in summary]
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
output.append("slack with and without fill")
output += ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
output.append(f"run time {time.time() - started:.0f} s")

text = "\n".join(output)
(build / "fill_timing.txt").write_text(text + "\n")
print(text)
