# adana_mtk power intent for integration, from upf/adana_mtk.upf, written by make views (flow/views.py)
upf_version 2.1

# supply ports and nets
create_supply_port VDD_AO -direction in
create_supply_port VDD_TRK -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AO
create_supply_net VDD_TRK
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_TRK -ports VDD_TRK
connect_supply_net VSS -ports VSS

create_supply_set SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set SS_TRK -function {power VDD_TRK} -function {ground VSS}

# power domains
create_power_domain PD_AO -elements {.}
create_power_domain PD_TRK -elements {u_trk}

associate_supply_set SS_AO -handle PD_AO.primary
associate_supply_set SS_TRK -handle PD_TRK.primary
associate_supply_set SS_AO -handle PD_TRK.default_isolation

# supply states
# VDD_TRK is switched outside the block, so it is a supply port with an off state and no switch is described here
add_port_state VDD_AO -state {ON 1.20}
add_port_state VDD_TRK -state {ON 1.20} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst adana_mtk_pst -supplies {VDD_AO VDD_TRK VSS}
add_pst_state tracking -pst adana_mtk_pst -state {ON ON GND}
add_pst_state trk_off -pst adana_mtk_pst -state {ON OFF GND}

# clamps on every PD_TRK output
# the clamps are instantiated in the RTL (iso_clamp, one sg13g2_and2_1 a bit, in PD_AO rows), so no interface cell
# is named and no tool is to insert one. They run on PD_TRK's default isolation supply, VDD_AO, and clamp while the
# sequencer's iso_n is low.
set_isolation iso_trk_out -domain PD_TRK -applies_to outputs -clamp_value 0 \
    -isolation_signal u_pwr_seq/iso_n -isolation_sense low -location parent

# both rails are at 1.2 V
set_level_shifter no_shift_trk -domain PD_TRK -applies_to both -no_shift

# ports
# Every port connects to PD_AO cells alone, and PD_TRK reaches the outputs through the clamps.
set_port_attributes -elements {.} -applies_to inputs -receiver_supply SS_AO
set_port_attributes -elements {.} -applies_to outputs -driver_supply SS_AO

# clamps as instantiated
# 166 cells of sg13g2_and2_1, u_iso/g_bit[0].u_and to u_iso/g_bit[165].u_and in the final netlist
