"""Slack of the ECO stage's router session against sign-off on one layout, and what makes the gap."""
import argparse
import concurrent.futures
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

from path_report import path_blocks, session_ends, signoff_ends

ROOT = Path(__file__).resolve().parent.parent
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
TYPICAL = "typ_1p20V_25C"
COUNT = 100

parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="the ECO stage's folder, with the routed database")
parser.add_argument("--signoff", required=True, help="the whole sign-off run of that layout")
parser.add_argument("--build", required=True, help="folder for the sessions and their reports")
parser.add_argument("--report", action="store_true", help="read the sessions of an earlier run")
args = parser.parse_args()
build = Path(args.build)
signoff = Path(args.signoff)
spef = signoff / "parasitics"

# router sessions: parasitics, standard-cell views and the two SPEF files when read
VARIANTS = {
    "eco": ("own", "kit", None, None),
    "lef_vias": ("lef_vias", "kit", None, None),
    "nominal": ("signoff", "kit", spef / f"{TYPICAL}.spef", spef / f"{TYPICAL}.spef"),
    "spread": ("signoff", "kit", spef / f"{SLOW}.spef", spef / f"{FAST}.spef"),
    "platform": ("signoff", "platform", spef / f"{SLOW}.spef", spef / f"{FAST}.spef"),
    "aligned": ("lef_vias", "platform", None, None),
    "aligned_spread": ("lef_vias_spread", "platform", None, None),
}
STEPS = [
    ("vias", "eco", "lef_vias", "cut resistance of the technology LEF"),
    ("extractor", "lef_vias", "nominal", "sign-off's extraction at nominal capacitance"),
    ("spread", "nominal", "spread", "capacitance 1.12 at slow, 0.88 at fast"),
    ("cells", "spread", "platform", "platform standard-cell Liberty"),
    ("timer", "platform", "signoff", "sign-off's own timer"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def router_command():
    # the router's command line stands in the tools' make include, with at most 4 threads here
    rule = "router-command:\n\t@echo $(PNR_RUN)\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "THREADS=4",
                             "router-command"], input=rule, text=True, capture_output=True, cwd=ROOT)
    if result.returncode or not result.stdout.strip():
        fail(f"no router command from tools/tools.mk: {result.stderr.strip()}")
    return result.stdout.split()


def run_router(name, ends=None):
    parasitics, views, slow_spef, fast_spef = VARIANTS[name]
    folder = build / "router" / name
    environment = dict(os.environ, ECO_DIR=args.eco, CORR_DIR=str(folder), CORR_PARASITICS=parasitics,
                       CORR_CELL_VIEWS=views)
    if slow_spef:
        environment.update(CORR_SPEF_SLOW=str(slow_spef), CORR_SPEF_FAST=str(fast_spef))
    if ends:
        environment["CORR_ENDS"] = str(ends)
    log = build / "router" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(router_command() + ["flow/correlation.tcl"], cwd=ROOT, env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode or "correlation:" not in log.read_text():
        fail(f"router session {name} failed, see {log}")


def run_signoff(mode, corner, ends):
    folder = build / "signoff" / f"{mode}_{corner}"
    environment = dict(os.environ, SIGNOFF_TIMING=str(signoff / "timing" / mode / corner), CORR_DIR=str(folder),
                       CORR_ENDS=str(ends))
    log = build / "signoff" / f"{mode}_{corner}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-threads", "2", "-no_splash", "-no_init", "-exit",
                                 "flow/correlation_signoff.tcl"], cwd=ROOT, env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode or "correlation:" not in log.read_text():
        fail(f"sign-off session {mode} {corner} failed, see {log}")


def read_ends(path):
    return session_ends(path, fail)


def read_reported(mode, corner):
    return signoff_ends(signoff / "timing" / mode / corner, fail)


def worst(ends, count):
    return [end for end, _ in sorted(ends.items(), key=lambda item: item[1][0])[:count]]


def write_ends(path, sides):
    with open(path, "w") as output:
        for side, ends in sides.items():
            for end in ends:
                output.write(f"{side} {{{end}}}\n")


def read_paths(path):
    """{endpoint pin: path} from a full_clock_expanded report with slew, cap, fanout and input pins."""
    paths = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for start, blocks in path_blocks(text):
        rows = [(numbers, edge, " ".join(words)) for numbers, edge, words in blocks]
        paths.update(parse_path(start, rows))
    return paths


def parse_path(start, rows):
    arrival_end = next(i for i, row in enumerate(rows) if row[2] == "data arrival time")
    required_end = next(i for i, row in enumerate(rows) if row[2] == "data required time")
    arrival, required = rows[:arrival_end], rows[arrival_end + 1:required_end]
    pins = [(i, row) for i, row in enumerate(arrival) if row[1]]
    # launch: the startpoint's clock pin, or the input port before its driving cell
    launch_index = next((i for i, row in pins if row[2].startswith(start + "/")), None)
    if launch_index is None:
        launch_index = next(i for i, row in pins if row[2].startswith(start + " "))
        launch = arrival[launch_index][0][-1] - arrival[launch_index][0][-2]
        data_rows = arrival[launch_index:]
    else:
        launch = arrival[launch_index][0][-1]
        data_rows = arrival[launch_index + 1:]
    cell = wire = 0.0
    slews = []
    for numbers, edge, text in data_rows:
        if not edge:
            continue
        if len(numbers) == 5:
            cell += numbers[3]
        else:
            wire += numbers[-2]
        slews.append(numbers[-3])
    edge_time = required[0][0][-1]
    clock_pins = [row for row in required if row[1]]
    capture = clock_pins[-1][0][-1] - edge_time if clock_pins else 0.0
    # signed as printed: required = edge + capture + uncertainty + crpr + library, and the
    # uncertainty is the same in every session
    extra = {row[2]: row[0][-2] for row in required if not row[1] and len(row[0]) >= 2}
    data = {
        "launch": launch, "capture": capture, "cell": cell, "wire": wire,
        "crpr": extra.get("clock reconvergence pessimism", 0.0),
        "library": sum(value for key, value in extra.items() if key.startswith(("library", "output external"))),
        "slew": slews[-1] if slews else 0.0, "rows": data_rows,
    }
    return {arrival[-1][2].split()[0]: data}


def read_spef(path, drivers):
    """{driver pin: (total capacitance in fF, {load pin: resistance in ohm})} for the nets of those drivers."""
    names, found = {}, {}
    scale = 1.0
    with open(path) as spef_file:
        for line in spef_file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                break
        for line in spef_file:
            if line.startswith("*D_NET") or line.startswith("*PORTS"):
                break
            if line.startswith("*"):
                index, name = line.split(maxsplit=1)
                names[index] = name.strip().replace("\\", "")

        def pin(token):
            if ":" not in token:
                return names.get(token, token)
            head, tail = token.rsplit(":", 1)
            return f"{names.get(head, head)}/{tail}"
        block = None
        for line in spef_file:
            if line.startswith("*D_NET"):
                block = {"total": float(line.split()[2]) * scale, "conn": [], "res": []}
                section = None
            elif block is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                driver = driver_token(block)
                driver = pin(driver) if driver else None
                if driver in drivers:
                    found[driver] = (block["total"], resistances(block, pin))
                block = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                fields = line.split()
                block["conn"].append((fields[0], fields[1], fields[2]))
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    block["res"].append((fields[1], fields[2], float(fields[3])))
    return found


def driver_token(block):
    """An instance output drives the net, or else an input port."""
    for kind, token, way in block["conn"]:
        if (kind, way) in (("*I", "O"), ("*P", "I")):
            return token
    return None


def resistances(block, pin):
    """Resistance from the driver to each load along the net's resistor tree."""
    graph = {}
    for a, b, ohms in block["res"]:
        graph.setdefault(a, []).append((b, ohms))
        graph.setdefault(b, []).append((a, ohms))
    driver = driver_token(block)
    reach = {driver: 0.0}
    waiting = [driver]
    while waiting:
        node = waiting.pop()
        for other, ohms in graph.get(node, []):
            if other not in reach:
                reach[other] = reach[node] + ohms
                waiting.append(other)
    return {pin(token): reach.get(token, 0.0) for kind, token, way in block["conn"] if token != driver}


def stats(values):
    if not values:
        return "n/a"
    return f"{statistics.mean(values) * 1e3:+.1f} ({min(values) * 1e3:+.1f} to {max(values) * 1e3:+.1f})"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


# sessions
ends_file = build / "ends.txt"
reported = {(mode, corner): read_reported(mode, corner) for mode in ("func", "shift") for corner in (SLOW, FAST)}
if not args.report:
    build.mkdir(parents=True, exist_ok=True)
    run_router("eco")
    first = {"setup": read_ends(build / "router" / "eco" / "ends_setup.tsv"),
             "hold": read_ends(build / "router" / "eco" / "ends_hold.tsv")}
    listed = {
        "setup": list(dict.fromkeys(worst(reported["func", SLOW]["setup"], COUNT) + worst(first["setup"], COUNT))),
        "hold": list(dict.fromkeys(worst(reported["func", FAST]["hold"], COUNT) + worst(first["hold"], COUNT))),
    }
    write_ends(ends_file, listed)
    for name in VARIANTS:
        run_router(name, ends_file)
    jobs = []
    for mode in ("func", "shift"):
        for corner in (SLOW, FAST):
            sides = {side: worst(reported[mode, corner][side], 10) for side in ("setup", "hold")}
            if mode == "func":
                sides[{SLOW: "setup", FAST: "hold"}[corner]] = list(dict.fromkeys(
                    listed[{SLOW: "setup", FAST: "hold"}[corner]] + sides[{SLOW: "setup", FAST: "hold"}[corner]]))
            path = build / f"ends_{mode}_{corner}.txt"
            write_ends(path, sides)
            jobs.append((mode, corner, path))
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for future in [pool.submit(run_signoff, *job) for job in jobs]:
            future.result()

# the sign-off sessions must give sign-off's own slack on every endpoint
for mode in ("func", "shift"):
    for corner in (SLOW, FAST):
        for side in ("setup", "hold"):
            own = read_ends(build / "signoff" / f"{mode}_{corner}" / f"ends_{side}.tsv")
            theirs = reported[mode, corner][side]
            if set(own) != set(theirs):
                fail(f"{mode} {corner} {side}: {len(set(own) ^ set(theirs))} endpoints differ from sign-off's")
            gap = max(abs(own[end][0] - theirs[end][0]) for end in own)
            if gap > 0.0005:
                fail(f"{mode} {corner} {side}: slack differs from sign-off's by up to {gap * 1e3:.1f} ps")
            print(f"correlation: {mode} {corner} {side} matches sign-off on {len(own)} endpoints "
                  f"(largest difference {gap * 1e3:.2f} ps)")

listed = {"setup": [], "hold": []}
for line in open(ends_file):
    side, end = line.split(" ", 1)
    listed[side].append(end.strip()[1:-1])
corner_of = {"setup": SLOW, "hold": FAST}
slacks, paths = {}, {}
for side in ("setup", "hold"):
    slacks[side] = {name: read_ends(build / "router" / name / f"ends_{side}.tsv") for name in VARIANTS}
    slacks[side]["signoff"] = reported["func", corner_of[side]][side]
    paths[side] = {name: read_paths(build / "router" / name / f"paths_{side}.rpt") for name in VARIANTS}
    paths[side]["signoff"] = read_paths(build / "signoff" / f"func_{corner_of[side]}" / f"paths_{side}.rpt")
PARTS = ("launch", "capture", "crpr", "cell", "wire", "library")
output = []


def slack_of(side, name, end):
    return slacks[side][name][end][0]


# slack by endpoint, and the step that each difference of inputs makes
for side in ("setup", "hold"):
    ranked = worst(slacks[side]["signoff"], COUNT)
    for count in (10, COUNT):
        ends = ranked[:count]
        gaps = [slack_of(side, "signoff", end) - slack_of(side, "eco", end) for end in ends]
        output.append(f"{side}, sign-off's worst {count}: sign-off minus router {stats(gaps)} ps")
        for step, before, after, text in STEPS:
            values = [slack_of(side, after, end) - slack_of(side, before, end) for end in ends]
            output.append(f"  {step:10} {stats(values)} ps  ({text})")
        for name in ("aligned", "aligned_spread"):
            values = [slack_of(side, "signoff", end) - slack_of(side, name, end) for end in ends]
            output.append(f"  {name} session, sign-off minus router {stats(values)} ps")
    for name in ("eco", "aligned", "aligned_spread", "signoff"):
        end, (value, role, start) = min(slacks[side][name].items(), key=lambda item: item[1][0])
        output.append(f"  worst {side} slack, {name}: {value:.3f} ns at {end}")
    output.append("")

# where on the path each step acts, on sign-off's worst paths
for side in ("setup", "hold"):
    ends = [end for end in worst(slacks[side]["signoff"], COUNT)
            if all(end in paths[side][name] for name in paths[side])]
    sign = 1 if side == "setup" else -1
    output.append(f"{side}: path parts on {len(ends)} of sign-off's worst {COUNT}, mean (range) in ps, "
                  f"slack = {'+' if sign > 0 else '-'}(capture + crpr + library - launch - cell - wire) as printed")
    rows = []
    for step, before, after, text in STEPS + [("total", "eco", "signoff", "")]:
        row = [step]
        for part in PARTS:
            values = [paths[side][after][end][part] - paths[side][before][end][part] for end in ends]
            row.append(f"{statistics.mean(values) * 1e3:+.0f} ({min(values) * 1e3:+.0f}, {max(values) * 1e3:+.0f})")
        values = [slack_of(side, after, end) - slack_of(side, before, end) for end in ends]
        row.append(f"{statistics.mean(values) * 1e3:+.0f}")
        rows.append(row)
    output.append(table(["step", *PARTS, "slack"], rows))
    # the ECO session against sign-off: slews and the share of the data path that the spread takes
    slews = [paths[side]["signoff"][end]["slew"] - paths[side]["eco"][end]["slew"] for end in ends]
    output.append(f"  endpoint slew, sign-off minus router {stats(slews)} ps")
    data = [paths[side]["signoff"][end]["cell"] + paths[side]["signoff"][end]["wire"] for end in ends]
    wires = [paths[side]["signoff"][end]["wire"] for end in ends]
    output.append(f"  sign-off data path {statistics.mean(data):.3f} ns ({min(data):.3f} to {max(data):.3f}), "
                  f"of it wire {statistics.mean(wires):.3f} ns")
    spread = [slack_of(side, "nominal", end) - slack_of(side, "spread", end) for end in ends]
    shares = [value / delay * 100 for value, delay in zip(spread, data)]
    output.append(f"  spread over the data path: {statistics.mean(shares):.2f}% "
                  f"({min(shares):.2f}% to {max(shares):.2f}%)")
    output.append("")

# every listed endpoint
for side in ("setup", "hold"):
    rows = []
    for end in listed[side]:
        router, final = slack_of(side, "eco", end), slack_of(side, "signoff", end)
        rows.append([end, f"{router:.3f}", f"{final:.3f}", f"{(final - router) * 1e3:+.0f}"] +
                    [f"{(slack_of(side, after, end) - slack_of(side, before, end)) * 1e3:+.0f}"
                     for _, before, after, _ in STEPS])
    rows.sort(key=lambda row: float(row[2]))
    output.append(f"{side}: {len(rows)} endpoints, slack in ns, differences in ps")
    output.append(table(["endpoint", "router", "sign-off", "gap"] + [step for step, *_ in STEPS], rows))

# wire parasitics of the nets on sign-off's worst setup paths
order = [end for end in worst(slacks["setup"]["signoff"], COUNT) if end in paths["setup"]["signoff"]]
drivers, hops = set(), []
for end in order:
    rows = [row for row in paths["setup"]["signoff"][end]["rows"] if row[1]]
    for (numbers, _, text), (after, _, following) in zip(rows, rows[1:]):
        if len(numbers) == 5 and len(after) != 5:
            drivers.add(text.split()[0])
            hops.append((end, text.split()[0], following.split()[0]))
nets = {name: read_spef(path, drivers) for name, path in (
    ("router", build / "router" / "eco" / "adana_mtk.spef"),
    ("lef_vias", build / "router" / "lef_vias" / "adana_mtk.spef"),
    ("nominal", spef / f"{TYPICAL}.spef"),
    ("slow", spef / f"{SLOW}.spef"))}
used = [(end, driver, load) for end, driver, load in hops
        if all(driver in found and load in found[driver][1] for found in nets.values())]
if not used:
    fail("no net of the worst paths is in every SPEF")
rows = []
for name, found in nets.items():
    capacitance = [found[driver][0] for _, driver, _ in used]
    ratio = [found[driver][0] / max(nets["router"][driver][0], 1e-9) for _, driver, _ in used]
    ohms = [found[driver][1][load] for _, driver, load in used]
    rows.append([name, f"{statistics.mean(capacitance):.2f}", f"{sum(capacitance) / 1e3:.2f}",
                 f"{statistics.median(ratio):.3f}", f"{sum(capacitance) / sum(nets['router'][d][0] for _, d, _ in used):.3f}",
                 f"{statistics.mean(ohms):.0f}", f"{statistics.median(ohms):.0f}"])
output.append(f"nets on sign-off's worst {len(order)} setup paths: {len(used)} driver-to-load hops")
output.append(table(["parasitics", "mean fF", "sum pF", "median ratio", "sum ratio", "mean ohm", "median ohm"], rows))

text = "\n".join(output)
(build / "correlation.txt").write_text(text + "\n")
print(text)
