#!/usr/bin/env python3
import pathlib
import sys

# A small placed design that breaks the floorplan and scan targets: a memory turned R90, a
# switched flop outside PD_TRK and an always-on one inside it, a cell in a macro's halo, a
# switched flop on VDD_AO, a plain flop, clk on the east edge, a scan pin on TopMetal1, one
# supply tap, a signal wire on TopMetal2, and a chain that ends on a synchronizer's first stage.
# Of the spares, a switched one is a scan flop stitched into the chain, and an always-on one has its
# reset tied from PD_TRK and its output loaded.
components = [
    ("u_trk/u_vbank/u_sram/u_mem", "RM_IHPSG13_1P_512x32_c2_bm_bist", "FIXED", 600000, 400000, "W"),
    ("u_trk/u_count_q", "sg13g2_sdfrbpq_1", "PLACED", 40320, 400680, "N"),
    ("u_trk/u_sync/u_stage1", "sg13g2_sdfrbpq_1", "PLACED", 500160, 400680, "N"),
    ("u_trk/u_near", "sg13g2_inv_1", "PLACED", 795840, 404460, "FS"),
    ("u_cfg/u_mode_q", "sg13g2_sdfrbpq_1", "PLACED", 300000, 600060, "N"),
    ("u_cfg/u_old_q", "sg13g2_dfrbpq_1", "PLACED", 20160, 700380, "N"),
    ("u_trk/spare_g001_dff_0", "sg13g2_sdfrbpq_1", "PLACED", 700320, 400680, "N"),
    ("u_trk/spare_g001_tielo_0", "sg13g2_tielo", "PLACED", 730080, 400680, "N"),
    ("spare_g002_dff_0", "sg13g2_dfrbp_1", "PLACED", 20160, 800100, "N"),
    ("spare_g002_tielo_0", "sg13g2_tielo", "PLACED", 60000, 800100, "N"),
]
pins = [
    ("clk", "INPUT", "Metal3", 1500000, 500220, False),
    ("scan_in[0]", "INPUT", "TopMetal1", 400320, 0, False),
    ("scan_out[0]", "OUTPUT", "Metal2", 410400, 0, False),
    ("VDD_TRK", "INOUT", "TopMetal1", 750000, 995000, True),
]
supplies = {
    "VDD_AO": [("u_trk/u_count_q", "VDD"), ("u_cfg/u_old_q", "VDD"), ("spare_g002_dff_0", "VDD"), ("spare_g002_tielo_0", "VDD")],
    "VDD_TRK": [("u_trk/u_sync/u_stage1", "VDD"), ("u_trk/u_near", "VDD"), ("u_cfg/u_mode_q", "VDD"),
                ("u_trk/spare_g001_dff_0", "VDD"), ("u_trk/spare_g001_tielo_0", "VDD"),
                ("u_trk/u_vbank/u_sram/u_mem", "VDD!"), ("u_trk/u_vbank/u_sram/u_mem", "VDDARRAY!")],
}
nets = [
    ("scan_in[0]", [("PIN", "scan_in[0]"), ("u_trk/u_count_q", "SCD")], ""),
    ("chain_1", [("u_trk/u_count_q", "Q"), ("u_trk/spare_g001_dff_0", "SCD")], ""),
    ("chain_2", [("u_trk/spare_g001_dff_0", "Q"), ("u_trk/u_sync/u_stage1", "SCD")], ""),
    ("u_trk/spare_g001_tie_0", [("u_trk/spare_g001_tielo_0", "L_LO"), ("u_trk/spare_g001_dff_0", "D"),
                                ("u_trk/spare_g001_dff_0", "CLK"), ("u_trk/spare_g001_dff_0", "RESET_B"),
                                ("spare_g002_dff_0", "RESET_B")], ""),
    ("spare_g002_tie_0", [("spare_g002_tielo_0", "L_LO"), ("spare_g002_dff_0", "D"), ("spare_g002_dff_0", "CLK")], ""),
    ("spare_g002_q", [("spare_g002_dff_0", "Q"), ("u_cfg/u_old_q", "D")], ""),
    ("chain_end", [("u_trk/u_sync/u_stage1", "Q"), ("u_trk/u_near", "A")], ""),
    ("scan_out[0]", [("PIN", "scan_out[0]"), ("u_cfg/u_mode_q", "Q")], " + ROUTED TopMetal2 ( 410400 0 ) ( 410400 20000 )"),
]
group = ["u_trk/u_count_q", "u_trk/u_sync/u_stage1", "u_trk/u_near", "u_cfg/u_mode_q", "u_trk/spare_g001_dff_0",
         "u_trk/spare_g001_tielo_0"]

lines = [
    "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN adana_mtk ;",
    "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;",
]
for index, y in ((0, 11340), (1, 15120), (250, 956340)):
    lines.append(f"ROW row_{index} CoreSite 10080 {y} {'FS' if index % 2 else 'N'} DO 3083 BY 1 STEP 480 0 ;")
# a PD_TRK row far from the one PD_TRK spare group
lines.append("ROW row_trk CoreSite 120000 900000 N DO 2500 BY 1 STEP 480 0 ;")
lines += ["REGIONS 1 ;", "    - PD_TRK ( 110400 52920 ) ( 1420320 988660 ) + TYPE FENCE ;", "END REGIONS"]
lines.append(f"COMPONENTS {len(components)} ;")
for name, master, status, x, y, orient in components:
    # a spare's name is flat, so its divider is escaped
    name = name.replace("/spare_", "\\/spare_")
    lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
for name, direction, layer, x, y, special in pins:
    use = ("+ SPECIAL ", "POWER") if special else ("", "SIGNAL")
    size = (10000, 5000) if special else (100, 100)
    lines.append(f"    - {name} + NET {name} {use[0]}+ DIRECTION {direction} + USE {use[1]} + PORT + LAYER {layer} "
                 f"( -{size[0]} -{size[1]} ) ( {size[0]} {size[1]} ) + PLACED ( {x} {y} ) N ;")
lines += ["END PINS", f"SPECIALNETS {len(supplies) + 1} ;"]
for net, pairs in supplies.items():
    lines.append(f"    - {net} ( PIN {net} ) " + " ".join(f"( {i} {p} )" for i, p in pairs) + " + USE POWER ;")
lines += ["    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND ;", "END SPECIALNETS", f"NETS {len(nets)} ;"]
for net, pairs, wire in nets:
    lines.append(f"    - {net} " + " ".join(f"( {i} {p} )" for i, p in pairs) + wire + " ;")
lines += ["END NETS", "GROUPS 1 ;", "    - PD_TRK " + " ".join(group) + " + REGION PD_TRK ;", "END GROUPS", "END DESIGN"]

out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
(out / "design.def").write_text("\n".join(lines) + "\n")
