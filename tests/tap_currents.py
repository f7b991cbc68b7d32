"""Static drop, power and the current into each tap of every rail, from sign-off's ir folder."""
import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="sign-off's ir folder")
parser.add_argument("--rails", nargs="+", default=["VDD_AO", "VDD_TRK", "VSS"])
parser.add_argument("--scale", type=float, default=1.25, help="power factor of the requirement")
parser.add_argument("--tolerance", type=float, default=0.02, help="share by which the taps may miss the rail current")
args = parser.parse_args()
folder = Path(args.ir)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def figure(log, label):
    found = re.search(rf"^{label}\s*:\s*(\S+)", log, re.M)
    if not found:
        fail(f"the ir log has no '{label}'")
    return float(found.group(1))


rows = []
for rail in args.rails:
    script = read(folder / f"{rail}.tcl")
    log = read(folder / f"{rail}.log")
    volts = float(re.search(r'^set ::so::volts "(\S+)"', script, re.M).group(1))
    taps = [(layer, [int(value) / 1000.0 for value in box.split('" "')])
            for layer, box in re.findall(r'\[list "(\w+)" \[list "([\d" ]+)"\]\]', script)]
    if not taps:
        fail(f"{rail}: the ir script names no source")
    # the instance powers that the ir script sets, which the log rounds to three digits
    listed = re.search(r'^set ::so::watts \[list (.*)\]$', script, re.M)
    if not listed:
        fail(f"{rail}: the ir script sets no instance power")
    power = sum(float(value) for value in re.findall(r'"[^"]*" "([^"]*)"', listed.group(1)))
    if abs(power - figure(log, "Total power")) > 0.01 * power:
        fail(f"{rail}: the instance powers add up to {power * 1e3:.2f} mW, not the log's")
    supply = figure(log, "Supply voltage")

    # worst pin from the voltage table, which has more digits than the log
    worst = None
    with open(folder / f"{rail}.voltage.csv") as table:
        for row in csv.DictReader(table):
            if row["Instance"].startswith("FILLER_"):
                continue
            drop = abs(float(row["Voltage"]) - supply)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        fail(f"{rail}: the voltage table is empty")
    drop = worst[0]
    if abs(drop - figure(log, "Worstcase IR drop")) > 0.01 * drop + 1e-5:
        fail(f"{rail}: the voltage table's worst drop {drop * 1e3:.2f} mV is not the log's")

    # a tap's current crosses the edge of its box, on any layer
    currents = [0.0] * len(taps)
    with open(folder / f"{rail}.current.csv") as table:
        for row in csv.DictReader(table):
            ends = [(float(row["Node0 X location"]), float(row["Node0 Y location"])),
                    (float(row["Node1 X location"]), float(row["Node1 Y location"]))]
            for index, (layer, (x0, y0, x1, y1)) in enumerate(taps):
                inside = [x0 <= x <= x1 and y0 <= y <= y1 for x, y in ends]
                if inside[0] != inside[1]:
                    currents[index] += float(row["Current"])
    expected = power / volts
    total = sum(currents)
    if abs(total - expected) > args.tolerance * expected:
        fail(f"{rail}: the taps carry {total * 1e3:.2f} mA, and {power * 1e3:.1f} mW at {volts} V needs {expected * 1e3:.2f} mA")
    rows.append((rail, volts, supply, power, worst, currents, taps))

for rail, volts, supply, power, (drop, instance, x, y), currents, taps in rows:
    print(f"{rail}: net at {supply} V, percent of {volts} V, {power * 1e3:.2f} mW, worst drop {drop * 1e3:.3f} mV "
          f"({drop / volts * 100:.3f}%), at {args.scale} times the power {drop * args.scale * 1e3:.3f} mV "
          f"({drop * args.scale / volts * 100:.3f}%), worst at {instance} ({x:.2f}, {y:.2f})")
    for current, (layer, (x0, y0, x1, y1)) in zip(currents, taps):
        side = "south" if y0 < 1 else "north"
        print(f"  tap {side} x {x0:.2f} to {x1:.2f} on {layer}: {current * 1e3:.2f} mA, "
              f"{current * args.scale * 1e3:.2f} mA at {args.scale} times")
    print(f"  taps together {sum(currents) * 1e3:.2f} mA, power over supply {power / volts * 1e3:.2f} mA")
