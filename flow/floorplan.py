#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

import netlist
import settings


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def arrange(kinds, width, config):
    """x offsets of the macros in a row, edges and corridors shared out"""
    total = sum(kinds)
    gaps = len(kinds) - 1
    room = width - total
    corridor = min(config["corridor"], (room - 2 * config["edge_min"]) / gaps)
    if corridor < config["corridor_min"]:
        return None
    edge = (room - gaps * corridor) / 2
    offsets = []
    x = edge
    for size in kinds:
        offsets.append(x)
        x += size + corridor
    return offsets, corridor, edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default=settings.here / "settings.tcl")
    args = parser.parse_args()
    config = settings.read(args.settings)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # cell and macro area after the scan swap
    top = config["top"]
    leaves = netlist.leaf_instances(args.netlist, top)
    areas = netlist.cell_areas(netlist.liberty(config["slow_corner"]))
    pairs = config.words("scan_pairs")
    scan_twin = dict(zip(pairs[0::2], pairs[1::2]))
    interval_master = config["interval_bank_master"]
    vote_master = config["vote_bank_master"]
    sizes = {m: netlist.macro_size(m) for m in (interval_master, vote_master)}
    cell_area = 0.0
    flops = 0
    banks = {interval_master: [], vote_master: []}
    unknown = set()
    for master, name in leaves:
        if master in banks:
            banks[master].append(name)
        elif master in areas:
            if master in scan_twin:
                flops += 1
            cell_area += areas[scan_twin.get(master, master)]
        else:
            unknown.add(master)
    if unknown:
        sys.exit(f"floorplan: masters without Liberty area: {' '.join(sorted(unknown))}")
    if len(banks[interval_master]) != 8 or len(banks[vote_master]) != 8:
        sys.exit(f"floorplan: expected 8 + 8 banks, found {len(banks[interval_master])} + {len(banks[vote_master])}")
    macro_area = sum(sizes[m][0] * sizes[m][1] * len(names) for m, names in banks.items())

    # outline
    margin_x = config.number("core_margin_x")
    margin_y = config.number("core_margin_y")
    site = config.number("site_width")
    row = config.number("row_height")
    die = [0.0, 0.0, config.number("die_width"), config.number("die_height")]
    core = [margin_x, margin_y, round(die[2] - margin_x, 4), round(die[3] - margin_y, 4)]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    sites = core_width / site
    rows = core_height / row
    if abs(sites - round(sites)) > 1e-6 or abs(rows - round(rows)) > 1e-6:
        sys.exit(f"floorplan: core of {core_width:.2f} x {core_height:.2f} um is not {site} um sites by {row} um rows")
    die_area = die[2] * die[3]
    utilization = (cell_area + macro_area) / (core_width * core_height)
    ceiling = config.number("placed_utilization_max")
    if utilization > ceiling:
        sys.exit(f"floorplan: cells and macros take {utilization * 100:.2f}% of the core, over the placed ceiling of {ceiling * 100:.0f}%")

    # switched region: north edge, always-on columns west and east, band south, one empty row
    # between the band and PD_TRK
    south_rows = int(config["ao_south_rows"]) + 1
    switched = [
        snap(core[0] + config.number("ao_west_width"), site),
        round(core[1] + south_rows * row, 4),
        snap(core[2] - config.number("ao_east_width"), site),
        core[3],
    ]

    # macro rows
    halo = config.number("macro_halo")
    rules = {
        "corridor": config.number("macro_corridor"),
        "corridor_min": config.number("macro_corridor_min"),
        "edge_min": config.number("macro_edge_min"),
    }
    interval_width, height = sizes[interval_master]
    vote_width = sizes[vote_master][0]
    region_width = switched[2] - switched[0]
    intervals = sorted(banks[interval_master], key=natural)
    votes = sorted(banks[vote_master], key=natural)
    wide = arrange([interval_width] * 2 + [vote_width] * 2, region_width, rules)
    if wide:
        arrangement = "four a row"
        rows = [intervals[2 * r : 2 * r + 2] + votes[2 * r : 2 * r + 2] for r in range(4)]
        extra = []
    else:
        arrangement = "three a row and a vote row"
        rows = [intervals[2 * r : 2 * r + 2] + votes[r : r + 1] for r in range(4)]
        extra = votes[4:]
    master_of = {name: m for m, names in banks.items() for name in names}
    width_of = {interval_master: interval_width, vote_master: vote_width}

    channel = config.number("macro_channel")
    channel_min = config.number("macro_channel_min")
    region_height = switched[3] - switched[1]
    fixed = 4 * height + 2 * halo + (height + 2 * halo if extra else 0)
    central_min = 2 * channel_min
    channel = min(channel, (region_height - fixed - central_min) / 2)
    if channel < channel_min:
        sys.exit("floorplan: the macro rows do not fit the outline's height")
    row_y = [
        switched[3] - height,
        switched[3] - 2 * height - channel,
        switched[1] + halo + height + channel,
        switched[1] + halo,
    ]
    # The inner rows face the central band, where the classifiers and slots are, so
    # only the outer rows' bank units sit in the channels and cross an inner row.
    row_orient = ["R0", "R0", "MX", "MX"]
    macros = []
    corridors = []
    for r, names in enumerate(rows):
        kinds = [width_of[master_of[n]] for n in names]
        placed = arrange(kinds, region_width, rules)
        if not placed:
            sys.exit(f"floorplan: macro row {r + 1} does not fit the switched region's width")
        offsets, corridor, edge = placed
        corridors.append(corridor)
        for name, x in zip(names, offsets):
            macros.append((name, switched[0] + x, row_y[r], row_orient[r]))
    central = [row_y[2] + height, row_y[1]]
    if extra:
        kinds = [width_of[master_of[n]] for n in extra]
        placed = arrange(kinds, region_width, rules)
        if not placed:
            sys.exit("floorplan: the vote row does not fit the switched region's width")
        y = row_y[1] - 2 * halo - height
        for name, x in zip(extra, placed[0]):
            macros.append((name, switched[0] + x, y, "R0"))
        corridors.append(placed[1])
        central = [row_y[2] + height, y]

    placed_macros = []
    for name, x, y, orient in macros:
        master = master_of[name]
        placed_macros.append(
            {
                "name": name,
                "master": master,
                "x": snap(x, site),
                "y": round(y, 3),
                "width": width_of[master],
                "height": height,
                "orient": orient,
            }
        )

    core_area = core_width * core_height
    plan = {
        "top": top,
        "die": die,
        "core": core,
        "switched": switched,
        "central_band": [round(v, 3) for v in central],
        "channel": round(channel, 3),
        "corridors": [round(c, 3) for c in corridors],
        "arrangement": arrangement,
        "cells": len(leaves) - 16,
        "flops": flops,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "core_area": round(core_area, 1),
        "utilization": round((cell_area + macro_area) / core_area, 4),
        "macros": placed_macros,
    }
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")

    lines = [
        f"set die_box {{{' '.join(map(str, die))}}}",
        f"set core_box {{{' '.join(map(str, core))}}}",
        f"set switched_box {{{' '.join(map(str, switched))}}}",
        "set macro_places {",
    ]
    for m in placed_macros:
        lines.append(f"  {{{{{m['name']}}} {m['master']} {m['x']} {m['y']} {m['orient']}}}")
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")

    print(
        f"die {die[2]:.2f} x {die[3]:.2f} um ({die_area / 1e6:.3f} mm2), "
        f"cells {cell_area / 1e6:.3f} mm2 after the scan swap ({flops} flops), "
        f"macros {macro_area / 1e6:.3f} mm2, utilization {plan['utilization'] * 100:.2f}%, {arrangement}"
    )


if __name__ == "__main__":
    main()
