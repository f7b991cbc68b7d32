#!/usr/bin/env python3
"""Bad copies of the hand-off views for the integration top."""

import argparse
import pathlib
import re
import sys

TAP_NET = "VDD_TRK"
TAP_SHIFT_UM = -40.0
# the pin that loses its setup arc in each mode's view
ARC_PINS = {"func": "ev0_data[5]", "shift": "scan_en"}
ARC_TYPE = "setup_rising"


def fail(message):
    print(f"make_bad: {message}", file=sys.stderr)
    sys.exit(1)


def move_tap(text):
    start = text.find(f"  PIN {TAP_NET}\n")
    end = text.find(f"  END {TAP_NET}\n", start)
    if start < 0 or end < 0:
        fail(f"no pin {TAP_NET} in the LEF")
    rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
    match = rect.search(text, start, end)
    if not match:
        fail(f"pin {TAP_NET} has no rectangle")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = f"RECT  {x0 + TAP_SHIFT_UM:g} {y0:g} {x1 + TAP_SHIFT_UM:g} {y1:g} ;"
    print(f"make_bad: {TAP_NET} tap at x {x0:g} to {x1:g} um moved to {x0 + TAP_SHIFT_UM:g} to {x1 + TAP_SHIFT_UM:g} um")
    return text[:match.start()] + moved + text[match.end():]


def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in the Liberty")


def remove_arc(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"no pin {pin} in the Liberty")
    pin_end = closing_brace(text, text.index("{", start))
    position = start
    while True:
        group = text.find("timing()", position, pin_end)
        if group < 0:
            fail(f"pin {pin} has no {ARC_TYPE} arc")
        group_end = closing_brace(text, text.index("{", group))
        if f"timing_type : {ARC_TYPE};" in text[group:group_end]:
            line_start = text.rfind("\n", 0, group) + 1
            line_end = text.find("\n", group_end) + 1
            print(f"make_bad: {ARC_TYPE} arc of {pin} removed")
            return text[:line_start] + text[line_end:]
        position = group_end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="adana_mtk")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    lef = args.views / f"{args.top}.lef"
    (args.out / lef.name).write_text(move_tap(lef.read_text()))
    for mode, pin in ARC_PINS.items():
        liberty = args.views / f"{args.top}_{mode}_{args.corner}.lib"
        (args.out / liberty.name).write_text(remove_arc(liberty.read_text(), pin))


if __name__ == "__main__":
    main()
