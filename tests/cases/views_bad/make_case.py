#!/usr/bin/env python3
"""Copy the built views with one fault or more for each check of tests/check_views.py.

pins          the LEF loses ev1_data[7]
taps          the LEF's first VDD_TRK tap moves 100 um east
abstract      the LEF obstructs TopMetal2
liberty       tag0_valid loses its supply relation in func at slow
arcs          tag1_data[5] is 0.3 ns late in its clock-to-output in func at slow
asynchronous  rst_n gets a setup arc in func at fast, pwr_good a hold arc in shift at slow
constants     scan_en gets a setup arc in func at fast, test_mode one in shift at fast
scan          scan_en loses its setup arc and scan_out[4] its early clock-to-output in shift at slow
supplies      one PD_TRK cell of the netlist is on VDD_AO
"""
import argparse
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "integration"))
from make_bad import closing_brace  # noqa: E402

TOP = "adana_mtk"
FUNC_SLOW = f"{TOP}_func_slow_1p08V_125C.lib"
FUNC_FAST = f"{TOP}_func_fast_1p32V_m40C.lib"
SHIFT_SLOW = f"{TOP}_shift_slow_1p08V_125C.lib"
SHIFT_FAST = f"{TOP}_shift_fast_1p32V_m40C.lib"
CHECKS = ["pins", "taps", "abstract", "liberty", "arcs", "asynchronous", "constants", "scan", "supplies"]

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


def pin_span(text, pin):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"make_case: no pin {pin} in the Liberty")
    return start, closing_brace(text, text.index("{", start))


def timing_group(text, pin, kind, early=None):
    """Start and end, whole lines, of the pin's timing group of the given type; with early given,
    the group with an sdf_cond (early) or the one without."""
    start, end = pin_span(text, pin)
    position = start
    while True:
        group = text.find("timing() {", position, end)
        if group < 0:
            return None
        group_end = closing_brace(text, text.index("{", group))
        body = text[group:group_end]
        if f"timing_type : {kind};" in body and (early is None or ("sdf_cond" in body) == early):
            return text.rfind("\n", 0, group) + 1, text.index("\n", group_end) + 1
        position = group_end


def copy_arc(text, source, target, kind):
    span = timing_group(text, source, kind)
    if span is None:
        return text, 0
    group = text[span[0]:span[1]]
    start, _ = pin_span(text, target)
    at = text.index("\n", start) + 1
    return text[:at] + group + text[at:], 1


def remove_arc(text, pin, kind, early=None):
    span = timing_group(text, pin, kind, early)
    if span is None:
        return text, 0
    return text[:span[0]] + text[span[1]:], 1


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


# func at slow: a relation dropped, an arc made late
def func_slow_faults(text):
    made = 0
    text, found = re.subn(r'(pin\("tag0_valid"\) \{\n)\s*related_power_pin : "VDD_AO";\n', r"\1", text, count=1)
    made += found
    start, end = timing_group(text, "tag1_data[5]", "rising_edge", early=False)

    def later(match):
        return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.3:.5f}", match.group(0))
    group, found = re.subn(r"cell_(?:rise|fall)\(\w+\) \{\n\s*values\(.*?\);", later, text[start:end], flags=re.S)
    text = text[:start] + group + text[end:]
    return text, made + (found > 0)


edit(FUNC_SLOW, func_slow_faults, count=2)


# func at fast: a setup arc on rst_n and on scan_en
def func_fast_faults(text):
    text, first = copy_arc(text, "ev0_valid", "rst_n", "setup_rising")
    text, second = copy_arc(text, "ev0_valid", "scan_en", "setup_rising")
    return text, first + second


edit(FUNC_FAST, func_fast_faults, count=2)


# shift at slow: a hold arc on pwr_good, scan arcs missing
def shift_slow_faults(text):
    text, first = copy_arc(text, "ev0_valid", "pwr_good", "hold_rising")
    text, second = remove_arc(text, "scan_en", "setup_rising")
    text, third = remove_arc(text, "scan_out[4]", "rising_edge", early=True)
    return text, first + second + third


edit(SHIFT_SLOW, shift_slow_faults, count=3)


# shift at fast: an arc on the static test_mode
edit(SHIFT_FAST, lambda text: copy_arc(text, "scan_en", "test_mode", "setup_rising"))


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
(out / "expected.txt").write_text("\n".join(CHECKS) + "\n")
print(f"make_case: {out} holds the views with the faults of {len(CHECKS)} checks")
