"""Hold the routed design's router violations and slack to the sign-off pending list."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the routing stage's log")
parser.add_argument("--pending", required=True, help="the sign-off pending list")
parser.add_argument("--top", default="adana_mtk")
args = parser.parse_args()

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
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("route: every miss is pending" if count or wns < 0 or whs < 0 else "route: clean")
