"""Timing of the routed block with its metal fill extracted as grounded metal, against the same extraction without it."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from path_report import session_ends, signoff_ends

ROOT = Path(__file__).resolve().parent.parent
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
TYPICAL = "typ_1p20V_25C"
SCALES = {SLOW: "1.12", FAST: "0.88"}
CORNER_NAMES = {SLOW: "slow", FAST: "fast"}
MODES = ("func", "shift")
VERSIONS = ("unfilled", "filled")
LOSS_LIMIT = 0.010

parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="the ECO stage's folder: adana_mtk.def and the router's adana_mtk.odb")
parser.add_argument("--signoff", required=True, help="sign-off's run of that layout, with timing/ and parasitics/")
parser.add_argument("--gds", required=True, help="the filled GDS of that layout")
parser.add_argument("--build", required=True, help="folder for the DEF, SPEF files, sessions and reports")
parser.add_argument("--report", action="store_true", help="read the sessions of an earlier run")
parser.add_argument("--top", default="adana_mtk")
args = parser.parse_args()
eco = Path(args.eco)
signoff = Path(args.signoff)
build = Path(args.build)
started = time.time()


def fail(message):
    print(f"fill timing: FAIL {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path)


def run(name, command, log, environment=None, marker=None, finding=None):
    """Run one session; a non-zero exit passes only where its log holds the finding that explains it."""
    log.parent.mkdir(parents=True, exist_ok=True)
    began = time.time()
    settings = " ".join(f"{key}={value}" for key, value in (environment or {}).items())
    with open(log, "w") as output:
        output.write(f"{settings} {' '.join(str(part) for part in command)}".strip() + "\n")
        output.flush()
        result = subprocess.run([str(part) for part in command], cwd=ROOT, env=dict(os.environ, **(environment or {})),
                                stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    if result.returncode and finding and finding in text:
        print(f"fill timing: {name} done in {time.time() - began:.0f} s, with its finding '{finding}'")
        return
    if result.returncode or (marker and marker not in text):
        fail(f"{name} failed (exit {result.returncode}), see {log}")
    print(f"fill timing: {name} done in {time.time() - began:.0f} s")


def in_pairs(jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for future in [pool.submit(*job) for job in jobs]:
            future.result()


def pnr_command(threads):
    # the router's command line stands in the tools' make include
    rule = "pnr-command:\n\t@echo $(PNR_RUN)\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", f"THREADS={threads}",
                             "pnr-command"], input=rule, text=True, capture_output=True, cwd=ROOT)
    if result.returncode or not result.stdout.strip():
        fail(f"no router command from tools/tools.mk: {result.stderr.strip()}")
    return result.stdout.split()


def spef_path(version, corner):
    return build / "spef" / f"{version}_{corner}.spef"


# inputs
routed_def = need(eco / f"{args.top}.def")
routed_db = need(eco / f"{args.top}.odb")
need(args.gds)
signoff_spef = {corner: need(signoff / "parasitics" / f"{corner}.spef") for corner in (TYPICAL, SLOW, FAST)}
netlist = need(signoff / "layout" / "final.v")
for mode in MODES:
    for corner in (SLOW, FAST):
        need(signoff / "timing" / mode / corner / "sta.tcl")
        need(signoff / "timing" / mode / corner / "sta.tsv")
    need(ROOT / "constraints" / f"{args.top}_{mode}.sdc")
print(f"fill timing: layout {routed_def}, router database {routed_db}, fill {args.gds}, sign-off {signoff}")

# fill as a grounded special net, then both DEFs extracted as sign-off does
filled_def = build / "filled.def"
if not args.report:
    build.mkdir(parents=True, exist_ok=True)
    run("fill DEF", [sys.executable, "flow/fill_def.py", "--gds", args.gds, "--def", routed_def, "--out", filled_def,
                     "--top", args.top], build / "fill_def.log", marker="fill def:")
    in_pairs([(run, f"extraction {version}", ["openroad", "-threads", "2", "-no_splash", "-exit", "flow/views_extract.tcl"],
               build / "extract" / f"{version}.log",
               {"DEF": str(source), "SPEF": str(build / "extract" / f"{version}.spef")}, "RCX-0443")
              for version, source in (("unfilled", routed_def), ("filled", filled_def))])

    # Sign-off scales the nominal extraction per corner in *C_UNIT alone and writes "|" as the
    # divider, so that the flat names' slashes stay part of the names.
    for version in VERSIONS:
        nominal = build / "extract" / f"{version}.spef"
        for corner, scale in SCALES.items():
            target = spef_path(version, corner)
            target.parent.mkdir(parents=True, exist_ok=True)
            with open(nominal) as source, open(target, "w") as output:
                changed = set()
                for line in source:
                    if line.startswith("*C_UNIT"):
                        if line.split()[1:3] != ["1", "PF"]:
                            fail(f"{nominal}: unexpected {line.strip()}")
                        line = f"*C_UNIT {scale} PF\n"
                        changed.add("unit")
                    elif line.startswith("*DIVIDER"):
                        line = "*DIVIDER |\n"
                        changed.add("divider")
                    output.write(line)
                    if line.startswith("*NAME_MAP"):
                        output.writelines(source)
                        break
            if changed != {"unit", "divider"}:
                fail(f"{nominal} has no *C_UNIT or *DIVIDER line")
print(f"fill timing: filled DEF {filled_def}")
print(f"fill timing: {[line for line in open(build / 'fill_def.log') if line.startswith('fill def:')][-1].strip()}")


def net_totals(path):
    """{net name: total capacitance in fF} from a SPEF's *D_NET lines."""
    names, totals = {}, {}
    scale = None
    section = "head"
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith(("*PORTS", "*D_NET")) and section == "names":
                section = "nets"
            if section == "names" and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            elif section == "nets" and line.startswith("*D_NET"):
                _, index, total = line.split()
                totals[names.get(index, index)] = float(total) * scale
    if scale is None or not totals:
        fail(f"{path} holds no *C_UNIT or no net")
    return totals


# capacitance: the same extraction reproduces sign-off's, and the fill adds to it
caps = {"sign-off typical": net_totals(signoff_spef[TYPICAL]),
        "unfilled": net_totals(build / "extract" / "unfilled.spef"),
        "filled": net_totals(build / "extract" / "filled.spef")}
output = []
if set(caps["unfilled"]) != set(caps["sign-off typical"]):
    fail("the unfilled extraction and sign-off's name different nets")
if set(caps["filled"]) != set(caps["unfilled"]):
    extra = sorted(set(caps["filled"]) ^ set(caps["unfilled"]))
    fail(f"the filled extraction names other nets than the unfilled one: {extra[:5]}")
match = max(abs(caps["unfilled"][net] - caps["sign-off typical"][net]) for net in caps["unfilled"])
totals = {name: sum(found.values()) for name, found in caps.items()}
output.append(f"net capacitance at nominal, {len(caps['unfilled'])} nets: sign-off {totals['sign-off typical'] / 1e3:.2f} pF, "
              f"unfilled {totals['unfilled'] / 1e3:.2f} pF (largest net difference {match:.4f} fF), "
              f"filled {totals['filled'] / 1e3:.2f} pF ({(totals['filled'] / totals['unfilled'] - 1) * 100:+.2f}%)")
if match > 0.001:
    fail(f"the unfilled extraction differs from sign-off's by up to {match:.4f} fF on a net")
growth = {net: caps["filled"][net] - caps["unfilled"][net] for net in caps["unfilled"]}
if max(growth.values()) <= 0:
    fail("the fill adds no capacitance to any net, so the extractor did not see it")

# Grounded metal can only add to a net's capacitance. A net that loses more than the extractor's own
# scatter (0.04 fF on a matching layout) has fill across its wires, as when the GDS is of another layout.
shrunk = sorted((net for net in growth if -growth[net] > max(0.2, 0.02 * caps["unfilled"][net])), key=growth.get)
if shrunk:
    fail(f"{len(shrunk)} nets lose capacitance with the fill, up to {-growth[shrunk[0]]:.2f} fF on {shrunk[0]}: "
         f"the fill does not belong to this layout's wires")
ratios = sorted((caps["filled"][net] / caps["unfilled"][net] for net in caps["unfilled"] if caps["unfilled"][net] > 1.0))
grown = sum(1 for value in growth.values() if value > 0.0005)
output.append(f"  nets that gain capacitance: {grown}; filled over unfilled, nets above 1 fF: median "
              f"{ratios[len(ratios) // 2]:.3f}, 90th percentile {ratios[int(len(ratios) * 0.9)]:.3f}, largest {ratios[-1]:.3f}")
output.append("  nets with the largest gain (fF, nominal):")
for net in sorted(growth, key=growth.get, reverse=True)[:5]:
    output.append(f"    {net}: {caps['unfilled'][net]:.2f} -> {caps['filled'][net]:.2f} ({growth[net]:+.2f})")
output.append("  the clock and a few named nets (fF, nominal): sign-off, unfilled, filled")
for net in ["clk"] + sorted(caps["unfilled"], key=caps["unfilled"].get, reverse=True)[:3]:
    output.append(f"    {net}: {caps['sign-off typical'][net]:.2f}, {caps['unfilled'][net]:.2f}, {caps['filled'][net]:.2f}")
output.append("")

# sign-off's timing, one session for each mode, corner and version
if not args.report:
    jobs = []
    for version in VERSIONS:
        for mode in MODES:
            for corner in (SLOW, FAST):
                folder = build / "timing" / version / f"{mode}_{corner}"
                jobs.append((run, f"timing {version} {mode} {CORNER_NAMES[corner]}",
                             ["openroad", "-threads", "2", "-no_splash", "-no_init", "-exit", "flow/correlation_signoff.tcl"],
                             build / "timing" / version / f"{mode}_{corner}.log",
                             {"SIGNOFF_TIMING": str(signoff / "timing" / mode / corner), "CORR_DIR": str(folder),
                              "CORR_SPEF": str(spef_path(version, corner))}, "correlation: sign-off timing"))
    in_pairs(jobs)


def read_ends(path):
    return {end: values[0] for end, values in session_ends(path, fail).items()}


def read_reported(mode, corner):
    found = signoff_ends(signoff / "timing" / mode / corner, fail)
    return {side: {end: values[0] for end, values in ends.items()} for side, ends in found.items()}


# every endpoint, with and without fill
summary = []
for mode in MODES:
    for corner in (SLOW, FAST):
        reported = read_reported(mode, corner)
        for side in ("setup", "hold"):
            slacks = {version: read_ends(build / "timing" / version / f"{mode}_{corner}" / f"ends_{side}.tsv")
                      for version in VERSIONS}
            if set(slacks["unfilled"]) != set(reported[side]) or set(slacks["filled"]) != set(reported[side]):
                fail(f"{mode} {corner} {side}: the sessions' endpoints differ from sign-off's")
            gap = max(abs(slacks["unfilled"][end] - reported[side][end]) for end in reported[side])
            if gap > 0.0005:
                fail(f"{mode} {corner} {side}: the unfilled session differs from sign-off's slack by up to {gap * 1e3:.1f} ps")
            losses = {end: slacks["unfilled"][end] - slacks["filled"][end] for end in reported[side]}
            ranked = sorted(losses, key=losses.get, reverse=True)
            worst = {version: min(slacks[version].values()) for version in VERSIONS}
            worst_end = {version: min(slacks[version], key=slacks[version].get) for version in VERSIONS}
            over = sum(1 for value in losses.values() if value > LOSS_LIMIT)
            summary.append((mode, CORNER_NAMES[corner], side, worst["unfilled"], worst["filled"], losses[ranked[0]], over,
                            len(losses)))
            output.append(f"{mode} {CORNER_NAMES[corner]} {side}: {len(losses)} endpoints, unfilled equals sign-off within "
                          f"{gap * 1e3:.2f} ps")
            for version in VERSIONS:
                output.append(f"  worst {version} {worst[version]:+.3f} ns at {worst_end[version]}")
            output.append(f"  {over} endpoints lose more than {LOSS_LIMIT * 1e3:.0f} ps, mean loss "
                          f"{sum(losses.values()) / len(losses) * 1e3:+.2f} ps; the worst ten (ps, slack unfilled -> filled ns):")
            for end in ranked[:10]:
                output.append(f"    {losses[end] * 1e3:7.1f}  {slacks['unfilled'][end]:+.3f} -> {slacks['filled'][end]:+.3f}  {end}")
output.append("")

# clock tree groups on the router's database with each SPEF
if not args.report:
    jobs = []
    for version in VERSIONS:
        for corner in (SLOW, FAST):
            jobs.append((run, f"clock groups {version} {CORNER_NAMES[corner]}", pnr_command(2) + ["flow/clock_groups.tcl"],
                         build / "clocks" / version / f"{CORNER_NAMES[corner]}.log",
                         {"DATABASE": str(routed_db), "STAGE_DIR": str(build / "clocks" / version), "THREADS": "2",
                          "CORNER": CORNER_NAMES[corner], "PARASITICS": str(spef_path(version, corner))},
                         "memory lead over the register mean"))
    in_pairs(jobs)

clock_figures = {}
for version in VERSIONS:
    for corner in (SLOW, FAST):
        path = build / "clocks" / version / f"clock_groups_{CORNER_NAMES[corner]}.rpt"
        text = need(path).read_text()
        found = {}
        for group in ("registers", "ports", "memories"):
            line = re.search(rf"^{group}\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
            if not line:
                fail(f"{path}: no {group} line")
            found[group] = [float(value) for value in line.groups()[1:5]]
        lead = re.search(r"^memory lead over the register mean (\S+) ns", text, re.M)
        ports = re.search(r"^port registers from their mean (\S+) to (\S+) ns", text, re.M)
        if not lead or not ports:
            fail(f"{path}: no memory lead or port register line")
        clock_figures[version, corner] = {"spread": found["registers"][3], "lead": float(lead.group(1)),
                                          "ports": float(ports.group(2)) - float(ports.group(1)),
                                          "mean": found["registers"][1]}
output.append("clock arrival (ns): register spread, memory lead, port register spread, register mean")
for corner in (SLOW, FAST):
    for version in VERSIONS:
        figures = clock_figures[version, corner]
        output.append(f"  {CORNER_NAMES[corner]} {version:8}: {figures['spread']:.3f} {figures['lead']:.3f} "
                      f"{figures['ports']:.3f} {figures['mean']:.3f}")
output.append("")

# load and slew against their limits at slow, on the netlist that sign-off timed
if not args.report:
    jobs = []
    for version in VERSIONS:
        for mode in MODES:
            folder = build / "limits" / version
            # a pin over the check's bar is a finding here, not a failed session
            jobs.append((run, f"limit ratio {version} {mode}", ["sta", "-no_splash", "-exit", "tests/limit_ratio.tcl"],
                         folder / f"{mode}.log",
                         {"NETLIST": str(netlist), "SPEF": str(spef_path(version, SLOW)),
                          "SDC": f"constraints/{args.top}_{mode}.sdc", "REPORT": str(folder / f"{mode}.rpt")},
                         "limit ratio: pass", "limit ratio: FAIL"))
    in_pairs(jobs)

limit_figures = {}
for version in VERSIONS:
    for mode in MODES:
        path = build / "limits" / version / f"{mode}.rpt"
        text = need(path).read_text()
        for kind in ("capacitance", "slew"):
            line = re.search(rf"^{kind}\s+(\d+) pins checked, (\d+) over \S+, worst (\S+)%", text, re.M)
            if not line:
                fail(f"{path}: no {kind} summary")
            limit_figures[version, mode, kind] = (float(line.group(3)), int(line.group(2)))
        first = re.search(r"^net\s+driver.*\n(\S+)\s+(\S+)\s", text, re.M)
        limit_figures[version, mode, "net"] = first.group(1) if first else "?"
output.append("limits at slow (worst ratio, pins over 90%)")
for mode in MODES:
    for version in VERSIONS:
        capacitance, slew = limit_figures[version, mode, "capacitance"], limit_figures[version, mode, "slew"]
        output.append(f"  {mode} {version:8}: capacitance {capacitance[0]:.1f}% ({capacitance[1]} over, worst net "
                      f"{limit_figures[version, mode, 'net']}), slew {slew[0]:.1f}% ({slew[1]} over)")
output.append("")

# summary
rows = [("mode", "corner", "check", "unfilled ns", "filled ns", "largest loss ps", f"over {LOSS_LIMIT * 1e3:.0f} ps", "endpoints")]
rows += [(mode, corner, side, f"{before:+.3f}", f"{after:+.3f}", f"{loss * 1e3:.1f}", str(over), str(count))
         for mode, corner, side, before, after, loss, over, count in summary]
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
output.append("slack with and without fill")
output += ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
output.append(f"run time {time.time() - started:.0f} s")

text = "\n".join(output)
(build / "fill_timing.txt").write_text(text + "\n")
print(text)
