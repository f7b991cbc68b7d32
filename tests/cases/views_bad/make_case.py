#!/usr/bin/env python3
"""Copy the built views with one fault for each check of tests/check_views.py.

pins      the LEF loses ev1_data[7]
taps      the LEF's first VDD_TRK tap moves 100 um east
abstract  the LEF obstructs TopMetal2
liberty   tag0_valid loses its supply relation at slow
arcs      tag1_data[5] is 0.3 ns late in its slow clock-to-output
supplies  one PD_TRK cell of the netlist is on VDD_AO
"""
import argparse
import pathlib
import re
import shutil
import sys

TOP = "adana_mtk"
SLOW = f"{TOP}_slow_1p08V_125C.lib"

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
views = pathlib.Path(args.views)
out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)


def edit(name, change, count=1):
    text = (views / name).read_text()
    changed, made = change(text)
    if made != count:
        sys.exit(f"make_case: {name}: {made} edits, {count} expected")
    (out / name).write_text(changed)


# LEF: a pin dropped, a tap moved, TopMetal2 obstructed
def lef_faults(text):
    made = 0
    text, found = re.subn(r"  PIN ev1_data\[7\]\n.*?  END ev1_data\[7\]\n", "", text, count=1, flags=re.S)
    made += found
    vdd_trk = text.index("  PIN VDD_TRK")
    match = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, vdd_trk)
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    text = text[:match.start()] + f"RECT  {x0 + 100:g} {y0:g} {x1 + 100:g} {y1:g} ;" + text[match.end():]
    made += 1
    text, found = re.subn(r"\n  END\nEND adana_mtk", "\n    LAYER TopMetal2 ;\n      RECT 0 0 2991.36 1995.84 ;\n  END\nEND adana_mtk",
                          text, count=1)
    return text, made + found


edit(f"{TOP}.lef", lef_faults, count=3)


# Liberty at slow: a relation dropped, an arc made late
def liberty_faults(text):
    made = 0
    text, found = re.subn(r'(pin\("tag0_valid"\) \{\n)\s*related_power_pin : "VDD_AO";\n', r"\1", text, count=1)
    made += found
    start = text.index('pin("tag1_data[5]") {')
    end = text.index("\n    pin(", start + 1)
    block = text[start:end]
    groups = block.split("timing() {")
    for index, group in enumerate(groups[1:], start=1):
        if "sdf_cond" in group:
            continue
        def later(match):
            return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.3:.5f}", match.group(0))
        groups[index] = re.sub(r"cell_(?:rise|fall)\(\w+\) \{\n\s*values\(.*?\);", later, group, flags=re.S)
        made += 1
        break
    text = text[:start] + "timing() {".join(groups) + text[end:]
    return text, made


edit(SLOW, liberty_faults, count=2)


# netlist with supply pins: a switched cell on the always-on rail
def supply_fault(text):
    match = re.search(r"\\u_trk/\S+\s+\([^;]*?\.VDD\(VDD_TRK\)", text)
    if not match:
        return text, 0
    at = match.end() - len("VDD_TRK)")
    return text[:at] + "VDD_AO)" + text[match.end():], 1


edit(f"{TOP}_pg.v", supply_fault)

for path in views.iterdir():
    if path.is_file() and not (out / path.name).exists():
        (out / path.name).symlink_to(path.resolve())
(out / "expected.txt").write_text("\n".join(["pins", "taps", "abstract", "liberty", "arcs", "supplies"]) + "\n")
print(f"make_case: {out} holds the views with one fault for each check")
