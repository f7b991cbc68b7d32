"""Tables of the power figures, and their agreement with sign-off's power at the typical corner."""
import argparse
import csv
import json
import sys
from collections import defaultdict
from pathlib import Path

VOLTS = {"typ": 1.20, "slow": 1.08, "fast": 1.32}

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="the power figures' build folder")
parser.add_argument("--report", required=True, help="sign-off's report.json of the same layout")
parser.add_argument("--tolerance", type=float, default=0.01)
args = parser.parse_args()
folder = Path(args.folder)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sums(path):
    """{(rail, group): [instances, internal, switching, leakage]} in W"""
    table = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    try:
        with open(path) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                entry = table[(row["rail"], row["group"])]
                entry[0] += int(row["instances"])
                for index, key in enumerate(("internal_w", "switching_w", "leakage_w"), 1):
                    entry[index] += float(row[key])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not table:
        fail(f"{path} is empty")
    return table


def rail_total(table, rail, parts=(1, 2, 3)):
    return sum(entry[index] for (name, _), entry in table.items() if name == rail for index in parts)


on = {corner: sums(folder / f"on_{corner}.tsv") for corner in VOLTS}
off = {corner: sums(folder / f"off_{corner}.tsv") for corner in VOLTS}

# the typical corner with sign-off's activity must give sign-off's power
try:
    signed = json.loads(Path(args.report).read_text())["figures"]["power_mw"]
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read sign-off's power from {args.report}: {error}")
own = (rail_total(on["typ"], "VDD_AO") + rail_total(on["typ"], "VDD_TRK")) * 1e3
if abs(own - signed) > args.tolerance * signed:
    fail(f"the typical corner gives {own:.2f} mW, sign-off {signed:.2f} mW")
print(f"typical corner, workload: {own:.2f} mW against sign-off's {signed:.2f} mW")

print("\nleakage with PD_TRK on, workload state (uW, and uA at the corner's supply)")
print(f"{'corner':6} {'VDD_AO':>16} {'VDD_TRK cells':>16} {'VDD_TRK memories':>18} {'VDD_TRK':>16}")
for corner, volts in VOLTS.items():
    table = on[corner]
    ao = table[("VDD_AO", "cell")][3]
    cells = table[("VDD_TRK", "cell")][3]
    memories = table[("VDD_TRK", "memory")][3]
    print(f"{corner:6} {ao * 1e6:7.2f} ({ao / volts * 1e6:6.2f}) {cells * 1e6:7.2f} ({cells / volts * 1e6:6.2f}) "
          f"{memories * 1e6:9.2f} ({memories / volts * 1e6:6.2f}) {(cells + memories) * 1e6:7.2f} "
          f"({(cells + memories) / volts * 1e6:6.2f})")

print("\nrail power with PD_TRK on, workload (mW, and mA at the corner's supply)")
for corner, volts in VOLTS.items():
    ao, trk = rail_total(on[corner], "VDD_AO"), rail_total(on[corner], "VDD_TRK")
    print(f"{corner:6} VDD_AO {ao * 1e3:7.2f} ({ao / volts * 1e3:6.2f})  VDD_TRK {trk * 1e3:7.2f} ({trk / volts * 1e3:6.2f})")

print("\nVDD_AO with VDD_TRK off, both lanes full (mW, and mA at the corner's supply)")
print(f"{'corner':6} {'leakage':>16} {'internal':>9} {'switching':>10} {'total':>16}")
for corner, volts in VOLTS.items():
    entry = off[corner][("VDD_AO", "cell")]
    total = entry[1] + entry[2] + entry[3]
    print(f"{corner:6} {entry[3] * 1e3:7.4f} ({entry[3] / volts * 1e3:6.4f}) {entry[1] * 1e3:9.3f} "
          f"{entry[2] * 1e3:10.3f} {total * 1e3:7.3f} ({total / volts * 1e3:6.3f})")
