#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one clamp AND gate replaced by a buffer")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="clamp instance, as in u_iso/g_bit[2].u_and")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    source = Path(arguments.netlist)
    if not source.is_file():
        print(f"break_clamp: no netlist at {source}")
        return 1
    text = source.read_text()

    name = re.escape(arguments.instance)
    pattern = re.compile(rf"^(\s*)sg13g2_and2_\d+(\s+\\{name}\s+)\((.*?)\);", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"break_clamp: {len(found)} AND gates named {arguments.instance}, expected one")
        return 1

    def to_buffer(match):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S))
        # the enable pin goes, so the PD_TRK bit passes unclamped
        return f"{match.group(1)}sg13g2_buf_1{match.group(2)}(.A({pins['A']} ), .X({pins['X']} ));"

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(pattern.sub(to_buffer, text))
    print(f"break_clamp: {arguments.instance} is a buffer in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
