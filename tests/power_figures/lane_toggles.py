"""Chance that each event bit of a lane toggles in a cycle, from sign-off's workload activity."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--activity", required=True, help="sign-off's activity table of the workload run")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

pattern = re.compile(r'^set "::so::activity\(ev([01])_data\\\[(\d+)\\\]\)" \{(\S+) (\S+)\}$')
chances = {}
with open(args.activity) as table:
    for line in table:
        found = pattern.match(line)
        if found:
            lane, index, density = int(found.group(1)), int(found.group(2)), float(found.group(3))
            chances[(lane, index)] = density * args.period_ns * 1e-9

# bits 31..30 hold the word type, which the bench keeps at event
wanted = [(lane, index) for lane in (0, 1) for index in range(30)]
missing = [key for key in wanted if key not in chances]
if missing:
    print(f"FAIL the activity names no ev{missing[0][0]}_data[{missing[0][1]}]")
    sys.exit(1)
with open(args.out, "w") as out:
    for lane, index in wanted:
        out.write(f"{lane} {index} {min(chances[(lane, index)], 1.0):.6f}\n")
print(f"lane toggles: mean {sum(chances[key] for key in wanted) / len(wanted):.3f} a bit and cycle")
