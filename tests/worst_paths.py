"""The worst paths of each mode, corner and side of sign-off's timing, with what each path spends its time on."""
import argparse
import re
import sys
from pathlib import Path

from path_report import path_blocks

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="the whole sign-off run")
parser.add_argument("--paths", required=True, help="folder of the sign-off sessions' path reports, MODE_CORNER/paths_SIDE.rpt")
parser.add_argument("--count", type=int, default=10)
args = parser.parse_args()
signoff = Path(args.signoff)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def places():
    """{instance: (x, y) in um} from the layout's DEF."""
    found = {}
    inside = False
    try:
        with open(signoff / "layout" / "final.def") as layout:
            for line in layout:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    match = re.search(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                    if match:
                        found[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    except OSError as error:
        fail(f"cannot read the layout: {error}")
    return found


def worst(mode, corner, side):
    rows = []
    path = signoff / "timing" / mode / corner / "sta.tsv"
    try:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == {"setup": "max", "hold": "min"}[side]:
                rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no {side} slack")
    return sorted(rows)[:args.count]


def paths(path):
    """{endpoint: [(numbers, edge, pin, cell)] of the data path, with the clock times}."""
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for start, blocks in path_blocks(text):
        rows = [(numbers, edge, words[0] if words else "", " ".join(words[1:])) for numbers, edge, words in blocks]
        arrival_end = next(i for i, row in enumerate(rows) if row[2] == "data" and row[3] == "arrival time")
        pins = [row for row in rows[:arrival_end] if row[1]]
        launch = next((i for i, row in enumerate(pins) if row[2].startswith(start + "/")), None)
        if launch is None:
            launch = next(i for i, row in enumerate(pins) if row[2] == start)
        required = [row for row in rows[arrival_end + 1:] if row[1]]
        found[pins[-1][2]] = {"start": start, "launch": pins[launch][0][-1], "data": pins[launch:],
                              "capture": required[-1][0][-1] - rows[arrival_end + 1][0][-1] if required else 0.0,
                              "extra": {row[2] + " " + row[3]: row[0][-2] for row in rows[arrival_end + 1:]
                                        if not row[1] and len(row[0]) >= 2}}
    return found


def describe(path, where):
    data = path["data"]
    cells = [(row[0][3], row[2], row[3].strip("()")) for row in data if len(row[0]) == 5]
    wires = [(row[0][-2], previous[2], row[2], previous[0][1]) for previous, row in zip(data, data[1:])
             if len(row[0]) != 5]
    text = [f"{len(cells)} cells {sum(c[0] for c in cells):.2f} ns, wires {sum(w[0] for w in wires):.2f} ns"]
    memories = [c for c in cells if c[2].startswith("RM_IHPSG13")]
    if memories:
        text.append(f"SRAM {memories[0][1]} {memories[0][0]:.2f} ns")
    slowest = max(cells, key=lambda c: c[0]) if cells else None
    if slowest and not memories:
        text.append(f"slowest cell {slowest[2]} {slowest[0]:.2f} ns")
    if wires:
        delay, driver, load, cap = max(wires, key=lambda w: w[0])
        ends = [where.get(name.rsplit("/", 1)[0]) for name in (driver, load)]
        span = abs(ends[0][0] - ends[1][0]) + abs(ends[0][1] - ends[1][1]) if all(ends) else None
        text.append(f"longest wire {delay:.3f} ns at {cap:.0f} fF" + (f" over {span:.0f} um" if span else ""))
    holds = sum(1 for c in cells if re.match(r"hold\d+$", c[1].rsplit("/", 1)[0].split("/")[-1]))
    if holds:
        text.append(f"{holds} hold buffers")
    clamps = [c for c in cells if "u_iso" in c[1]]
    if clamps:
        text.append("through a clamp")
    first = where.get(data[0][2].rsplit("/", 1)[0])
    last = where.get(data[-1][2].rsplit("/", 1)[0])
    if first and last:
        text.append(f"from ({first[0]:.0f}, {first[1]:.0f}) to ({last[0]:.0f}, {last[1]:.0f})")
    crpr = path["extra"].get("clock reconvergence pessimism", 0.0)
    text.append(f"launch {path['launch']:.2f} ns, capture {path['capture']:.2f} ns, crpr {crpr:+.3f} ns")
    return "; ".join(text)


where = places()
for mode in ("func", "shift"):
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        for side in ("setup", "hold"):
            reported = paths(Path(args.paths) / f"{mode}_{corner}" / f"paths_{side}.rpt")
            print(f"{mode} {corner} {side}")
            for slack, role, end, start in worst(mode, corner, side):
                if end not in reported:
                    fail(f"{mode} {corner} {side}: no path to {end} in the reports")
                print(f"  {slack:.3f} {role} {start} -> {end}: {describe(reported[end], where)}")
            print()
