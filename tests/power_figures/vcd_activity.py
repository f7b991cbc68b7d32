"""Toggle density and duty of every signal of a VCD dump, from its first to its last time."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--vcd", required=True)
parser.add_argument("--scope", required=True, help="dotted path of the design in the dump")
parser.add_argument("--out", required=True, help="table of name, toggles per ns and duty")
args = parser.parse_args()

units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
names = defaultdict(list)
scope = []
timescale = None
wanted = args.scope.split(".")

try:
    dump = open(args.vcd)
except OSError as error:
    print(f"FAIL cannot read {args.vcd}: {error}")
    sys.exit(1)

# header: the signals directly in the design's scope, bit by bit
lines = []
for line in dump:
    lines.append(line)
    if "$enddefinitions" in line:
        break
header = "".join(lines)
for token in re.finditer(r"\$(\w+)(.*?)\$end", header, re.S):
    kind, body = token.group(1), token.group(2).split()
    if kind == "timescale":
        found = re.match(r"(\d+)\s*(\w+)", " ".join(body))
        timescale = int(found.group(1)) * units[found.group(2)]
    elif kind == "scope":
        scope.append(body[1])
    elif kind == "upscope":
        scope.pop()
    elif kind == "var" and scope == wanted:
        width, code, name = int(body[1]), body[2], body[3]
        name = name[1:] if name.startswith("\\") else name
        if width == 1:
            names[code].append((name, 0))
        else:
            found = re.match(r"\[(\d+):(\d+)\]", body[4]) if len(body) > 4 else None
            if not found:
                print(f"FAIL no range for the vector {name}")
                sys.exit(1)
            high, low = int(found.group(1)), int(found.group(2))
            step = -1 if high >= low else 1
            for offset, index in enumerate(range(high, low + step, step)):
                names[code].append((f"{name}[{index}]", offset))
if timescale is None or not names:
    print(f"FAIL {args.vcd} has no timescale or no signal in {args.scope}")
    sys.exit(1)

# a bit toggles on each change between 0 and 1; x and z count as neither
value = {}
high_since = {}
toggles = defaultdict(int)
high_time = defaultdict(float)
start = None
time = 0
for line in dump:
    line = line.strip()
    if not line or line.startswith("$"):
        continue
    if line[0] == "#":
        time = int(line[1:])
        if start is None:
            start = time
        continue
    if line[0] in "bB":
        bits, code = line[1:].split()
    else:
        bits, code = line[0], line[1:]
    if code not in names:
        continue
    width = len(names[code]) if len(names[code]) > 1 else 1
    bits = bits.rjust(width, "0" if bits[0] == "1" else bits[0])
    for name, position in names[code]:
        new = bits[position] if width > 1 else bits[0]
        old = value.get(name)
        if old == new:
            continue
        if old in ("0", "1") and new in ("0", "1"):
            toggles[name] += 1
        if old == "1":
            high_time[name] += time - high_since[name]
        if new == "1":
            high_since[name] = time
        value[name] = new
end = time
for name, bit in value.items():
    if bit == "1":
        high_time[name] += end - high_since[name]
if start is None or end <= start:
    print(f"FAIL {args.vcd} spans no time")
    sys.exit(1)

duration = (end - start) * timescale
with open(args.out, "w") as out:
    for code_names in names.values():
        for name, _ in code_names:
            out.write(f"{name}\t{toggles[name] / duration:.6g}\t{high_time[name] * timescale / duration:.6g}\n")
print(f"vcd activity: {sum(len(entry) for entry in names.values())} signals over {duration:.3f} ns, "
      f"{sum(toggles.values())} toggles")
