#!/usr/bin/env python3
import copy
import pathlib
import sys

# A small layout with spare groups in both domains, written as DEF and netlist, and a copy with one
# fault for each reason of the spare check: a spare moved, one gone, one of another cell, a loaded
# output, an input tied from the other domain, a spare on the wrong rail, one missing from the
# table and one that breaks the naming.
components = {
    "u_cfg/u_mode_q": ("sg13g2_sdfrbpq_1", 30240, 400680, "N"),
    "u_trk/u_count_q": ("sg13g2_sdfrbpq_1", 600000, 801360, "N"),
    "u_trk/u_inv": ("sg13g2_inv_1", 604800, 801360, "N"),
    "spare_g001_tielo_0": ("sg13g2_tielo", 20160, 600060, "N"),
    "spare_g001_inv_0": ("sg13g2_inv_1", 22080, 600060, "N"),
    "spare_g001_nand2_0": ("sg13g2_nand2_1", 23520, 600060, "N"),
    "spare_g001_dff_0": ("sg13g2_dfrbp_1", 20160, 603840, "FS"),
    "u_trk/spare_g002_tielo_0": ("sg13g2_tielo", 700320, 900900, "N"),
    "u_trk/spare_g002_tielo_1": ("sg13g2_tielo", 700320, 904680, "FS"),
    "u_trk/spare_g002_nor2_0": ("sg13g2_nor2_1", 702240, 900900, "N"),
    "u_trk/spare_g002_a21o_0": ("sg13g2_a21o_1", 704160, 900900, "N"),
    "u_trk/spare_g002_mux2_0": ("sg13g2_mux2_1", 707520, 900900, "N"),
    "u_trk/spare_g002_inv_0": ("sg13g2_inv_1", 712800, 900900, "N"),
    "u_trk/spare_g002_dff_0": ("sg13g2_dfrbp_1", 702240, 904680, "FS"),
}
nets = {
    "clk": [("PIN", "clk"), ("u_cfg/u_mode_q", "CLK"), ("u_trk/u_count_q", "CLK")],
    "din": [("PIN", "din"), ("u_cfg/u_mode_q", "D")],
    "dout": [("PIN", "dout"), ("u_cfg/u_mode_q", "Q")],
    "u_trk/count_q": [("u_trk/u_count_q", "Q"), ("u_trk/u_inv", "A")],
    "u_trk/count_d": [("u_trk/u_inv", "Y"), ("u_trk/u_count_q", "D")],
    "spare_g001_tie_0": [("spare_g001_tielo_0", "L_LO"), ("spare_g001_inv_0", "A"), ("spare_g001_nand2_0", "A"),
                         ("spare_g001_nand2_0", "B"), ("spare_g001_dff_0", "D"), ("spare_g001_dff_0", "CLK"),
                         ("spare_g001_dff_0", "RESET_B")],
    "spare_g001_inv_0_y": [("spare_g001_inv_0", "Y")],
    "u_trk/spare_g002_tie_0": [("u_trk/spare_g002_tielo_0", "L_LO"), ("u_trk/spare_g002_nor2_0", "A"),
                               ("u_trk/spare_g002_nor2_0", "B"), ("u_trk/spare_g002_a21o_0", "A1"),
                               ("u_trk/spare_g002_a21o_0", "A2"), ("u_trk/spare_g002_a21o_0", "B1"),
                               ("u_trk/spare_g002_mux2_0", "A0"), ("u_trk/spare_g002_mux2_0", "A1"),
                               ("u_trk/spare_g002_mux2_0", "S")],
    "u_trk/spare_g002_tie_1": [("u_trk/spare_g002_tielo_1", "L_LO"), ("u_trk/spare_g002_inv_0", "A"),
                               ("u_trk/spare_g002_dff_0", "D"), ("u_trk/spare_g002_dff_0", "CLK"),
                               ("u_trk/spare_g002_dff_0", "RESET_B")],
    "u_trk/spare_g002_nor2_0_y": [("u_trk/spare_g002_nor2_0", "Y")],
}
ports = {"clk": "input", "din": "input", "dout": "output"}


def rails(components):
    supplies = {"VDD_AO": [], "VDD_TRK": []}
    for name in components:
        supplies["VDD_TRK" if name.startswith("u_trk/") else "VDD_AO"].append(name)
    return supplies


def def_name(name):
    # spares are flat names, so the divider in a switched one is escaped
    if "/spare_" in name:
        return name.replace("/", "\\/")
    return name


def verilog_name(name):
    return f"\\{name} " if "/" in name else name


def write_def(path, components, nets, supplies):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN adana_mtk ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, (master, x, y, orient) in components.items():
        lines.append(f"    - {def_name(name)} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for port, direction in ports.items():
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction.upper()} + USE SIGNAL ;")
    lines += ["END PINS", f"SPECIALNETS {len(supplies) + 1} ;"]
    for net, names in supplies.items():
        lines.append(f"    - {net} ( PIN {net} ) " + " ".join(f"( {def_name(name)} VDD )" for name in names) + " + USE POWER ;")
    lines += ["    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;", "END SPECIALNETS", f"NETS {len(nets)} ;"]
    for net, pairs in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {def_name(inst)} {pin} )" for inst, pin in pairs) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_netlist(path, components, nets):
    pins = {name: [] for name in components}
    for net, pairs in nets.items():
        for inst, pin in pairs:
            if inst != "PIN":
                pins[inst].append((pin, net))
    lines = [f"module adana_mtk ({', '.join(ports)});"]
    lines += [f" {direction} {port};" for port, direction in ports.items()]
    lines += [f" wire {verilog_name(net)};" for net in nets if net not in ports]
    for name, (master, *_) in components.items():
        connections = [f".{pin}({verilog_name(net)})" for pin, net in pins[name]]
        # a spare flop's outputs written as open connections
        if master == "sg13g2_dfrbp_1":
            connections += [".Q()", ".Q_N()"]
        lines.append(f" {master} {verilog_name(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def move_pin(nets, inst, pin, to):
    for pairs in nets.values():
        if (inst, pin) in pairs:
            pairs.remove((inst, pin))
    nets[to].append((inst, pin))


def faulty():
    bad_components = copy.deepcopy(components)
    bad_nets = copy.deepcopy(nets)

    master, x, y, orient = bad_components["spare_g001_inv_0"]
    bad_components["spare_g001_inv_0"] = (master, x + 4800, y, orient)
    del bad_components["u_trk/spare_g002_a21o_0"]
    for net, pairs in bad_nets.items():
        bad_nets[net] = [pair for pair in pairs if pair[0] != "u_trk/spare_g002_a21o_0"]
    bad_components["spare_g001_nand2_0"] = ("sg13g2_nand2_2",) + bad_components["spare_g001_nand2_0"][1:]
    move_pin(bad_nets, "u_trk/u_inv", "A", "u_trk/spare_g002_nor2_0_y")
    move_pin(bad_nets, "u_trk/spare_g002_mux2_0", "S", "spare_g001_tie_0")
    bad_components["u_trk/spare_g002_inv_1"] = ("sg13g2_inv_1", 714240, 900900, "N")
    bad_nets["u_trk/spare_g002_tie_1"].append(("u_trk/spare_g002_inv_1", "A"))
    bad_components["u_trk/spare_g02_buf_0"] = ("sg13g2_buf_1", 715680, 900900, "N")

    supplies = rails(bad_components)
    supplies["VDD_AO"].remove("spare_g001_dff_0")
    supplies["VDD_TRK"].append("spare_g001_dff_0")
    return bad_components, bad_nets, supplies


out = pathlib.Path(sys.argv[1])
for case, (case_components, case_nets, supplies) in {
    "good": (components, nets, rails(components)),
    "bad": faulty(),
}.items():
    folder = out / case
    folder.mkdir(parents=True, exist_ok=True)
    write_def(folder / "design.def", case_components, case_nets, supplies)
    write_netlist(folder / "design.v", case_components, case_nets)

# reasons and fault counts, DEF and netlist each counting where both hold the fault
expected = {"naming": 2, "listed": 2, "presence": 2, "cell": 2, "placement": 1, "load": 2, "tie": 2, "rail": 1}
(out / "bad" / "expected.txt").write_text("".join(f"{reason} {count}\n" for reason, count in expected.items()))
