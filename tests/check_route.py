"""Hold the routed design's router violations and slack to the sign-off pending list, and its
decap to the specification's area in each domain."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the routing stage's log")
parser.add_argument("--pending", required=True, help="the sign-off pending list")
parser.add_argument("--def", dest="design", required=True, help="the ECO stage's DEF")
parser.add_argument("--lef", required=True, help="the standard cells' LEF")
parser.add_argument("--settings", default=None, help="flow settings (default flow/settings.tcl)")
parser.add_argument("--top", default="adana_mtk")
args = parser.parse_args()
flow = settings.read(args.settings) if args.settings else settings.read()

try:
    text = open(args.log).read()
except OSError as error:
    sys.exit(f"FAIL route log unreadable: {error}")

violations = re.findall(r"Number of violations = (\d+)", text)
setup = re.findall(r"^worst slack max (\S+)", text, re.M)
hold = re.findall(r"^worst slack min (\S+)", text, re.M)
if not violations or not setup or not hold or "wrote" not in text.split("Number of violations")[-1]:
    sys.exit("FAIL the route log has no final violation count, slack or written database")

pending = set()
try:
    for line in open(args.pending):
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])
except OSError:
    pass


def listed(check):
    return any(key == f"{args.top}:{check}" or key.startswith(f"{args.top}:{check}:") or key == f"{args.top}:*"
               for key in pending)


failures = []
count = int(violations[-1])
wns = float(setup[-1])
whs = float(hold[-1])
print(f"route: {count} router violations, worst setup slack {wns:.3f} ns, worst hold slack {whs:.3f} ns")
if count > 0 and not listed("routing"):
    failures.append(f"{count} router violations, and no routing row is pending")
if wns < 0 and not listed("slack"):
    failures.append(f"setup slack {wns:.3f} ns, and no slack row is pending")
if whs < 0 and not listed("slack"):
    failures.append(f"hold slack {whs:.3f} ns, and no slack row is pending")

# decap by domain, from the DEF's components and the cells' LEF sizes
sizes = {}
try:
    macro = None
    for line in open(args.lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = float(words[1]) * float(words[3])
            macro = None
except OSError as error:
    sys.exit(f"FAIL cell LEF unreadable: {error}")
decap_cells = flow.words("decap_cells")
minimum = dict(zip(flow.words("decap_min_area")[0::2], map(float, flow.words("decap_min_area")[1::2])))
switched_prefix = flow["switched_prefix"]
missing = [cell for cell in decap_cells if cell not in sizes]
if missing:
    sys.exit(f"FAIL the LEF has no size for {' '.join(missing)}")
area = {domain: 0.0 for domain in minimum}
count = {domain: 0 for domain in minimum}
components = None
try:
    for line in open(args.design):
        if line.startswith("COMPONENTS"):
            components = 0
        elif line.startswith("END COMPONENTS"):
            break
        elif components is not None:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components += 1
                name, cell = match.groups()
                if cell in decap_cells:
                    domain = "PD_TRK" if name.replace("\\", "").startswith(switched_prefix) else "PD_AO"
                    area[domain] += sizes[cell] / 1e6
                    count[domain] += 1
except OSError as error:
    sys.exit(f"FAIL DEF unreadable: {error}")
if not components:
    sys.exit("FAIL the DEF has no components")
for domain in minimum:
    print(f"route: {domain} decap {count[domain]} cells, {area[domain]:.3f} mm2 (at least {minimum[domain]:.3f})")
    if area[domain] < minimum[domain]:
        failures.append(f"{domain} has {area[domain]:.3f} mm2 of decap, under {minimum[domain]:.3f} mm2")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("route: every miss is pending" if count or wns < 0 or whs < 0 else "route: clean")
