#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
cell_models = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
macro_models = kit / "sg13g2_sram" / "verilog"

physical_only = re.compile(r"sg13g2_(fill|decap|antenna|tap|filler)\w*|\w*(filler|welltap|tapcell)\w*")
sequential = re.compile(r"sg13g2_(s?df[rb]|dl[hl])\w*")
macro_depth = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 512, "RM_IHPSG13_1P_512x32_c2_bm_bist": 512}
switched_prefix = "u_trk/"

token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|[(){},;.=]")


def output_pins(files):
    """{master: set of output pins} from the kit's models"""
    outputs = {}
    for path in files:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body.group(2)):
                pins.update(name.strip() for name in declaration.group(1).split(","))
            outputs[body.group(1)] = pins
    return outputs


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """the name as a hierarchical reference below the testbench's dut"""
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def statements(text):
    """statements of the one module in a flat netlist, as token lists"""
    current = []
    for item in token.findall(text):
        current.append(item)
        if item == ";":
            yield current
            current = []
    if current:
        yield current


def connections(tokens):
    """(pin, [nets]) of a named port list starting at its opening parenthesis"""
    index = 1
    while index < len(tokens) - 1:
        if tokens[index] != ".":
            index += 1
            continue
        pin = tokens[index + 1]
        depth = 0
        nets = []
        index += 2
        while True:
            item = tokens[index]
            if item == "(":
                depth += 1
            elif item == ")":
                depth -= 1
                if depth == 0:
                    break
            elif item not in "{},":
                nets.append(item)
            index += 1
        yield pin, nets
        index += 1


def main():
    parser = argparse.ArgumentParser(description="simulation copy of a netlist and the hooks of its switched domain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for netlist.v and switched_domain.svh")
    arguments = parser.parse_args()

    source = Path(arguments.netlist)
    if not source.is_file():
        print(f"prepare_netlist: no netlist at {source}")
        return 1
    outputs = output_pins([cell_models, *sorted(macro_models.glob("RM_IHPSG13_1P_*.v"))])

    text = re.sub(r"/\*.*?\*/", " ", source.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        print("prepare_netlist: expected one flat module")
        return 1

    # instances, drivers and loads
    kept = []
    cells = 0
    dropped = 0
    drivers = {}
    loads = {}
    port_outputs = set()
    unknown = set()
    switched_state = []
    macros = []
    for items in statements(text):
        head = items[0]
        if head in ("module", "input", "output", "wire", "assign", "endmodule", "inout", "supply0", "supply1"):
            kept.append(items)
            if head == "output":
                names = [item for item in items[1:] if item not in ",;" and not item.startswith("[")]
                width = next((item for item in items[1:] if item.startswith("[")), None)
                for name in names:
                    if width:
                        high, low = sorted(int(bound) for bound in width[1:-1].split(":"))[::-1]
                        port_outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        port_outputs.add(name)
            if head == "assign":
                loads.setdefault(items[3], []).append((f"port {items[1]}", False))
            continue
        master, name = head, plain(items[1])
        if physical_only.fullmatch(master):
            dropped += 1
            continue
        if master not in outputs:
            unknown.add(master)
            continue
        kept.append(items)
        cells += 1
        switched = name.startswith(switched_prefix)
        for pin, nets in connections(items[2:]):
            for net in nets:
                if "'" in net:
                    continue
                if pin in outputs[master]:
                    drivers[net] = (name, switched)
                else:
                    loads.setdefault(net, []).append((name, switched))
        if switched and sequential.fullmatch(master):
            reset = dict(connections(items[2:])).get("RESET_B", [None])[0]
            switched_state.append((items[1], reset))
        if switched and master in macro_depth:
            macros.append((items[1], macro_depth[master]))

    if unknown:
        print(f"prepare_netlist: no model for {', '.join(sorted(unknown))}")
        return 1

    # nets that leave the switched domain
    crossing = []
    for net, (driver, switched) in sorted(drivers.items()):
        if not switched:
            continue
        always_on = [load for load, load_switched in loads.get(net, []) if not load_switched]
        if always_on or net in port_outputs:
            crossing.append((net, driver, always_on))
    if not crossing:
        print("prepare_netlist: no net leaves the switched domain, which cannot be right")
        return 1
    unclamped = [net for net, _, always_on in crossing
                 if net in port_outputs or any(not plain(load).startswith("u_iso/") for load in always_on)]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "netlist.v", "w") as handle:
        for items in kept:
            handle.write(" ".join(items) + "\n")

    # While the rail is off, every net that leaves the domain is forced
    # unknown and the memories lose their contents. Registers with an
    # asynchronous reset keep their simulated value, because the reset must
    # hold them when the rail returns, and switched_resets_released() checks
    # that it does. Any other register or latch is sent to X through its
    # timing-check notifier, which costs simulation speed. Clock gates are
    # left alone, since their latches are open while the stopped clock is low.
    forced = [net for net, _, _ in crossing]
    unreset = [instance for instance, reset in switched_state if reset is None]
    resets = sorted({reset for _, reset in switched_state if reset is not None and "'" not in reset})

    hooks = ["logic switched_phase = 1'b0;", ""] if unreset else []
    hooks += ["task automatic switched_memories_unknown();"]
    for instance, depth in macros:
        memory = f"{reference(instance)}.i_SRAM_1P_behavioral_bm_bist"
        hooks += [f"  for (int word = 0; word < {depth}; word++) {memory}.memory[word] = 'x;",
                  f"  {memory}.dr_r = 'x;"]
    hooks += ["endtask", "", "task automatic switched_rail_off();"]
    hooks += [f"  force {reference(net)}= 1'bx;" for net in forced]
    hooks += ["  switched_memories_unknown();"]
    if unreset:
        hooks += ["  switched_phase = ~switched_phase;"]
        hooks += [f"  {reference(instance)}.notifier = switched_phase;" for instance in unreset]
    hooks += ["endtask", "", "task automatic switched_rail_on();", "  switched_memories_unknown();"]
    hooks += [f"  release {reference(net)};" for net in forced]
    hooks += ["endtask", "", "function automatic int switched_resets_released();", "  int count = 0;"]
    hooks += [f"  count += {reference(net)}!== 1'b0;" for net in resets]
    hooks += ["  return count;", "endfunction", ""]
    hooks += [f"localparam int SWITCHED_CROSSINGS = {len(crossing)};",
              f"localparam int SWITCHED_UNCLAMPED = {len(unclamped)};",
              f"localparam int SWITCHED_REGISTERS = {len(switched_state)};",
              f"localparam int SWITCHED_UNRESET = {len(unreset)};",
              f"localparam int SWITCHED_RESET_NETS = {len(resets)};", ""]
    (out / "switched_domain.svh").write_text("\n".join(hooks))

    with open(out / "crossings.txt", "w") as handle:
        for net, driver, always_on in crossing:
            handle.write(f"{plain(net)} {driver} -> {' '.join(plain(load) for load in always_on) or 'port'}\n")

    print(f"prepare_netlist: {cells} cells kept, {dropped} physical-only cells dropped")
    print(f"prepare_netlist: {len(crossing)} nets leave the switched domain, {len(unclamped)} of them "
          f"reach a cell other than a clamp")
    print(f"prepare_netlist: {len(switched_state)} switched registers and latches, {len(unreset)} of them "
          f"without a reset, {len(resets)} reset nets, {len(macros)} memories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
