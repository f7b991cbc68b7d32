#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "flow"))
import spare_table  # noqa: E402

physical_only = re.compile(r"sg13g2_(fill|decap|antenna|tap|filler)\w*|\w*(filler|welltap|tapcell|endcap)\w*")
scan_flop = re.compile(r"sg13g2_sdf\w*")
plain_flop = re.compile(r"sg13g2_df\w*")
buffer = re.compile(r"sg13g2_(buf|dlygate)\w*")
inverter = re.compile(r"sg13g2_inv_\w*")
clamp = re.compile(r"sg13g2_and2_\w*")
output_pins = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "L_HI", "L_LO"}
switched_prefix = "u_trk/"
chain_domains = ["PD_AO"] * 2 + ["PD_TRK"] * 8

token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_statements(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = []
    current = []
    for item in token.findall(text):
        current.append(item)
        if item == ";" or item == "endmodule":
            statements.append(current)
            current = []
    if current:
        statements.append(current)
    if sum(1 for items in statements if items[0] == "module") != 1:
        raise SystemExit(f"netlist: {path} is not one flat module")
    return statements


def connections(items):
    """[pin, [nets]] of an instance statement, nets most significant first"""
    result = []
    index = items.index("(")
    while index < len(items):
        if items[index] != ".":
            index += 1
            continue
        pin = items[index + 1]
        index += 3
        nets = []
        depth = 1
        while depth:
            item = items[index]
            if item == "(":
                depth += 1
            elif item == ")":
                depth -= 1
            elif item not in "{},":
                nets.append(item)
            index += 1
        result.append([pin, nets])
    return result


def pin_index(items, pin):
    """position of a pin's name in an instance statement"""
    return next(index + 1 for index in range(len(items) - 1) if items[index] == "." and items[index + 1] == pin)


def is_instance(items):
    return items[0] not in ("module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "domain": fields[2], "length": int(fields[3]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(fields[0])
        else:
            raise SystemExit(f"chains: {path} lists a flop before its first chain")
    return chains


def write_chains(chains, path):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} {chain['domain']} {len(chain['flops'])}\n")
            handle.writelines(f"  {flop}\n" for flop in chain["flops"])


def drop_pin(items, pin):
    """remove a pin's connection, with its comma, from an instance statement"""
    start = pin_index(items, pin) - 1
    end = start + 2
    depth = 0
    while True:
        depth += {"(": 1, ")": -1}.get(items[end], 0)
        if depth == 0:
            break
        end += 1
    if items[end + 1] == ",":
        end += 1
    elif items[start - 1] == ",":
        start -= 1
    del items[start:end + 1]


def write_statements(statements, path):
    # written aside and renamed, since two checks may prepare the same copy at once
    partial = Path(f"{path}.{os.getpid()}")
    with open(partial, "w") as handle:
        for items in statements:
            handle.write(" ".join(items) + "\n")
    os.replace(partial, path)


def prepare(arguments):
    statements = read_statements(arguments.netlist)
    kept = []
    dropped = 0
    instances = {}
    for items in statements:
        if is_instance(items):
            if physical_only.fullmatch(items[0]):
                dropped += 1
                continue
            instances[plain(items[1])] = items
        kept.append(items)
    extra = []

    def instance(name):
        if name not in instances:
            raise SystemExit(f"netlist: no cell {name} in {arguments.netlist}")
        return instances[name]

    def bypass(chain_index, position):
        chain = chains[chain_index]["flops"]
        skipped, successor = chain[position], chain[position + 1]
        source = dict(connections(instance(skipped)))["SCD"][0]
        items = instance(successor)
        items[pin_index(items, "SCD") + 2] = source
        print(f"netlist: chain {chain_index} bypasses {skipped}, {successor} now shifts from {plain(source)}")
        return skipped

    def place(fault):
        if not arguments.chains or not arguments.chains_out:
            raise SystemExit("netlist: --plain and --spare need --chains and --chains-out")
        return (int(field) for field in fault.split(":"))

    chains = read_chains(arguments.chains) if arguments.chains else []

    # scan fault: the next flop shifts from the one before, so one flop leaves the chain
    if arguments.bypass:
        bypass(*(int(field) for field in arguments.bypass.split(":")))

    # a functional flop left plain, taken out of its chain and of the chain file
    if arguments.plain:
        chain_index, position = place(arguments.plain)
        skipped = bypass(chain_index, position)
        items = instance(skipped)
        items[0] = items[0].replace("sg13g2_sdf", "sg13g2_df")
        drop_pin(items, "SCD")
        drop_pin(items, "SCE")
        chains[chain_index]["flops"].remove(skipped)
        write_chains(chains, arguments.chains_out)
        print(f"netlist: {skipped} is now a plain {items[0]}")

    if (arguments.spare or arguments.add_spares) and not arguments.spares_out:
        raise SystemExit("netlist: --spare and --add-spares need --spares-out")
    table = Path(arguments.spares).read_text() if arguments.spares else ",".join(spare_table.columns) + "\n"

    def escaped(name):
        return f"\\{name}" if "/" in name else name

    # a spare on a chain: a chained flop renamed as a spare of its chain's domain and listed as one
    if arguments.spare:
        chain_index, position = place(arguments.spare)
        flops = chains[chain_index]["flops"]
        prefix = spare_table.switched_prefix if chains[chain_index]["domain"] == "PD_TRK" else ""
        name = f"{prefix}spare_g999_dff_0"
        items = instance(flops[position])
        items[1] = escaped(name)
        print(f"netlist: {flops[position]} renamed {name}")
        flops[position] = name
        write_chains(chains, arguments.chains_out)
        table += f"{name},{items[0]},{spare_table.domain_of(name)},0.000,0.000,N\n"

    # a plain spare flop in each domain, tied low by a tie cell of its own and left open
    added = []
    if arguments.add_spares:
        for prefix in ("", spare_table.switched_prefix):
            tie, flop, net = (f"{prefix}spare_g998_{suffix}" for suffix in ("tielo_0", "dff_0", "tie_0"))
            added += [["wire", escaped(net), ";"],
                      ["sg13g2_tielo", escaped(tie), "(", ".", "L_LO", "(", escaped(net), ")", ")", ";"],
                      ["sg13g2_dfrbp_1", escaped(flop), "("]
                      + [item for pin in ("D", "CLK", "RESET_B") for item in (".", pin, "(", escaped(net), ")", ",")]
                      + [".", "Q", "(", ")", ",", ".", "Q_N", "(", ")", ")", ";"]]
            table += f"{flop},sg13g2_dfrbp_1,{spare_table.domain_of(flop)},0.000,0.000,N\n"
            print(f"netlist: spare flop {flop} added")

    if arguments.spares_out:
        Path(arguments.spares_out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.spares_out).write_text(table)

    # stuck bit
    # A tied output is left open and its net is driven by the constant instead.
    if arguments.tie:
        name, pin_name, bit, value = arguments.tie.split(":")
        items = instance(name)
        nets = dict(connections(items)).get(pin_name)
        if not nets or int(bit) >= len(nets):
            raise SystemExit(f"netlist: {name} has no pin {pin_name}[{bit}]")
        original = nets[len(nets) - 1 - int(bit)]
        position = items.index(original, pin_index(items, pin_name))
        if pin_name in output_pins:
            items[position] = "fault_open"
            extra.append(["wire", "fault_open", ";"])
            extra.append(["assign", original, "=", f"1'b{value}", ";"])
        else:
            items[position] = f"1'b{value}"
        print(f"netlist: {name} {pin_name}[{bit}] ({plain(original)}) tied to {value}")

    if extra:
        kept = kept[:-1] + extra + kept[-1:]
    if added:
        first_wire = next(index for index, items in enumerate(kept) if items[0] == "wire")
        kept[first_wire:first_wire] = added
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    write_statements(kept, arguments.out)
    print(f"netlist: {len(instances)} cells kept, {dropped} physical-only cells dropped")
    return 0


def trace(arguments):
    try:
        spares = spare_table.read_table(arguments.spares)
    except spare_table.TableError as error:
        print(f"FAIL {error}")
        return 1
    statements = read_statements(arguments.netlist)
    chains = read_chains(arguments.chains)

    # net aliases from assignments
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for items in statements:
        if items[0] == "assign" and len(items) == 5 and "'" not in items[3]:
            parent[root(items[1])] = root(items[3])

    # loads and outputs of the cells a chain may pass
    loads = {}
    outputs = {}
    scan_flops = set()
    plain_flops = set()
    for items in statements:
        if not is_instance(items):
            continue
        master, name = items[0], plain(items[1])
        if plain_flop.fullmatch(master):
            plain_flops.add(name)
            continue
        if scan_flop.fullmatch(master):
            kind = "flop"
            scan_flops.add(name)
        elif buffer.fullmatch(master):
            kind = "buffer"
        elif inverter.fullmatch(master):
            kind = "inverter"
        elif clamp.fullmatch(master):
            kind = "clamp"
        else:
            continue
        for pin, nets in connections(items):
            if not nets or "'" in nets[0]:
                continue
            net = root(nets[0])
            if pin in ("Q", "X", "Y"):
                outputs[name] = net
            elif (kind == "flop" and pin == "SCD") or (kind != "flop" and pin in ("A", "B")):
                loads.setdefault(net, []).append((kind, name, pin))

    ports = {root(f"scan_out[{index}]"): index for index in range(len(chain_domains))}

    def ends(net):
        """scan inputs and scan outputs that a net reaches through buffers, inverters and clamps"""
        found = []
        frontier = [(net, 0, False)]
        seen = set()
        while frontier:
            net, inversions, clamped = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.append(("port", ports[net], inversions))
            for kind, name, pin in loads.get(net, []):
                if kind == "flop":
                    if not clamped:
                        found.append(("flop", name, inversions))
                elif name in outputs:
                    if kind == "clamp" and clamped:
                        continue
                    frontier.append((outputs[name], inversions + (kind == "inverter"), clamped or kind == "clamp"))
        return found

    failures = 0
    chained = set()
    if len(chains) != len(chain_domains):
        print(f"FAIL the chain file lists {len(chains)} chains, expected {len(chain_domains)}")
        failures += 1
    for chain in chains:
        index = chain["index"]
        expected = chain["flops"]
        problems = []
        if len(expected) != chain["length"]:
            problems.append(f"the file heads it with {chain['length']} flops but lists {len(expected)}")
        if index < len(chain_domains) and chain["domain"] != chain_domains[index]:
            problems.append(f"the file places it in {chain['domain']}, expected {chain_domains[index]}")

        # follow the chain from its scan input
        traced = []
        inversions = 0
        net = root(f"scan_in[{index}]")
        while True:
            found = ends(net)
            if len(found) != 1:
                where = traced[-1] if traced else f"scan_in[{index}]"
                problems.append(f"after {where} it reaches {len(found)} scan inputs or outputs, expected 1")
                break
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != index:
                    problems.append(f"it ends at scan_out[{name}]")
                break
            if name in chained or len(traced) > len(scan_flops):
                problems.append(f"it passes {name} a second time")
                break
            traced.append(name)
            chained.add(name)
            net = outputs.get(name)
            if net is None:
                problems.append(f"{name} drives nothing")
                break
        if inversions % 2:
            problems.append("it inverts the data")
        domains = {"PD_TRK" if name.startswith(switched_prefix) else "PD_AO" for name in traced}
        if len(domains) > 1 or (domains and domains != {chain["domain"]}):
            problems.append(f"its flops lie in {', '.join(sorted(domains))}")
        if traced != expected:
            first = next((position for position, pair in enumerate(zip(traced, expected)) if pair[0] != pair[1]),
                         min(len(traced), len(expected)))
            problems.append(f"the netlist gives {len(traced)} flops against {len(expected)} in the file, "
                            f"first differing at position {first}")
        status = "FAIL" if problems else "ok"
        print(f"{status:4} chain {index} {chain['domain']:6} {len(traced):5} flops in the netlist, "
              f"{len(expected):5} in the file" + "".join(f"\n       {problem}" for problem in problems))
        failures += bool(problems)

    unchained = scan_flops - chained - set(spares)
    if unchained:
        print(f"FAIL {len(unchained)} scan flops on no chain, for example {sorted(unchained)[0]}")
        failures += 1

    # spare flops stay out of the chains and are counted apart
    listed = {flop for chain in chains for flop in chain["flops"]}
    spare_flops = {name for name, row in spares.items() if row["kind"] == "dff"}
    faults = {
        "functional flops are plain": sorted(plain_flops - set(spares)),
        "spare flops are scan flops": sorted(spare_flops & scan_flops),
        "spares are on a chain": sorted(set(spares) & (chained | listed)),
        "spare flops of the table are no flops of the netlist": sorted(spare_flops - plain_flops - scan_flops),
    }
    for text, names in faults.items():
        if names:
            print(f"FAIL {len(names)} {text}, for example {names[0]}")
            failures += 1
    print(f"spares: {len(spare_flops & plain_flops)} spare flops, plain and on no chain, left out of the chains "
          f"({len(spares)} spares in the table)")
    print(f"scan trace: {len(chained)} of {len(scan_flops)} scan flops on {len(chains)} chains, "
          f"{failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="scan chains and simulation copies of a flat netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="simulation copy without physical-only cells")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--chains", help="chain file, for the chain faults")
    command.add_argument("--bypass", metavar="CHAIN:POSITION", help="take the flop at POSITION out of CHAIN")
    command.add_argument("--plain", metavar="CHAIN:POSITION", help="the flop at POSITION taken out of CHAIN and made plain")
    command.add_argument("--spare", metavar="CHAIN:POSITION", help="the flop at POSITION of CHAIN renamed as a spare")
    command.add_argument("--chains-out", help="chain file of the changed netlist")
    command.add_argument("--add-spares", action="store_true", help="add a plain spare flop in each domain")
    command.add_argument("--spares", help="spare table to extend with --spare and --add-spares")
    command.add_argument("--spares-out", help="spare table of the changed netlist")
    command.add_argument("--tie", metavar="INSTANCE:PIN:BIT:VALUE", help="hold one output bit of a cell")
    command.set_defaults(run=prepare)

    command = commands.add_parser("trace", help="follow every chain and compare it with the chain file")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--spares", required=True, help="spare table; a header alone when the layout has none")
    command.set_defaults(run=trace)

    arguments = parser.parse_args()
    for path in (arguments.netlist, getattr(arguments, "chains", None), getattr(arguments, "spares", None)):
        if path and not Path(path).is_file():
            print(f"FAIL no file {path}")
            return 1
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
