# design
set top adana_mtk
set switched_prefix u_trk/
set interval_bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set vote_bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set threads 8

# corners
set slow_corner slow_1p08V_125C
set typical_corner typ_1p20V_25C

# floorplan
# outline frozen with the RTL: 3:2, 63% starting utilization at that netlist
set die_width 2991.36
set die_height 1995.84
set aspect_ratio 1.5
set utilization 0.63
set core_margin_x 10.08
set core_margin_y 11.34
set site_width 0.48
set row_height 3.78
set ao_west_width 160.0
set ao_east_width 80.0
set ao_south_rows 10
set macro_corridor 120.0
set macro_corridor_min 60.0
set macro_channel 200.0
set macro_channel_min 120.0
set macro_edge_min 30.0
set macro_halo 12.0
set macro_orientations {R0 MX}
set west_prefixes {u_cfg/ u_port_in/ u_pwr_seq/ u_rst_sync/ u_pg_sync/}
# clamps of the status words that the configuration reads back
set west_clamps {8 90}
set west_height 1000.0
# the always-on rows stop this far from the PD_TRK rows: the kit's rule NW.b1 asks for 1.8 um of
# p-well between n-wells of different nets, and a cell's n-well reaches up to 0.3 um past its sides
set row_gap 2.88
set placed_utilization_max 0.72

# pins
set west_pins {pwr_good pwr_off_req rst_n clk ev0_valid ev0_data ev1_valid ev1_data}
set east_pins {tag0_valid tag0_data tag0_code tag1_valid tag1_data tag1_code rpt_valid rpt_data rpt_ready pwr_rail_on pwr_trk_ready}
set south_pins {test_mode scan_en scan_in scan_out}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 4.2

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5

# power grid
# the always-on grid's boxes and the south band's rows end this far from PD_TRK, so above the band
# the columns' rails reach past their rows' ends
set domain_gap 1.92
set domain_rail_margin 0.7
set rail_width 0.44
set switched_tm1_width 20.0
set switched_tm1_pitch 150.0
set switched_tm1_spacing 10.0
set switched_m5_width 5.0
set switched_m5_pitch 30.0
set ao_tm1_width 16.0
set ao_tm1_pitch 52.0
set ao_tm1_spacing 10.0
set ao_m5_width 8.0
set south_m5_width 11.0
set m5_phase 11.0
set south_m4_pitch 75.0
set band_tm1_clearance 5.0
set band_via_length 20.0
set m4_width 2.0
set tap_depth 10.0
set trk_tap_count 3
set ir_activity 0.2
set supply_volts 1.2

# scan
set scan_pairs {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_chains_ao 2
set scan_chains_switched 8
set scan_enable_ao scan_en
set scan_enable_switched trk_scan_en
set scan_enable_split u_scan_en_split
set scan_switched_clamps {u_iso/g_bit[0].u_and u_iso/g_bit[1].u_and u_iso/g_bit[2].u_and u_iso/g_bit[3].u_and u_iso/g_bit[4].u_and u_iso/g_bit[5].u_and u_iso/g_bit[6].u_and u_iso/g_bit[7].u_and}
set scan_clamp_pin A
set scan_stripe_bin 40.0
set sync_first_stage u_stage1

# placement
set place_density 0.72
set place_max_displacement 200
set case_ports {scan_en test_mode}
set port_buffer_master sg13g2_buf_4
set place_setup_margin 0.0
# spare groups after the stitch: kind, cell and count a group, the PD_TRK grid (columns rows)
# and the groups along the always-on west and east columns and the south band
set spare_mix {inv sg13g2_inv_1 2 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 a21o sg13g2_a21o_1 1 mux2 sg13g2_mux2_1 1 dff sg13g2_dfrbp_1 2}
set spare_tie_master sg13g2_tielo
set spare_trk_grid {12 9}
set spare_ao_west 4
set spare_ao_east 4
set spare_ao_south 5
# each group goes to the nearest bin of this size with this many times its area free
set spare_bin 40.0
set spare_room 2.0
# always-on nets over this many loads get a buffer spine along the always-on rows (flow/load_tree.tcl)
set tree_min_loads 500
set tree_leaf_loads 8
# the cells' Liberty fanout limit, which sign-off holds to
set tree_max_fanout 8
set tree_leaf_span 150.0
set tree_spine_pitch 400.0
set tree_leaf_master sg13g2_buf_4
set tree_spine_master sg13g2_buf_8
set tree_root_master sg13g2_buf_16
set tree_edge_clearance 8.0
# repair: percent of area that one percent of the period is worth, and whether repair goes on
# to close the ends within reach where the worst cannot meet
set repair_area_per_period 20
set repair_close_reachable 1

# clock tree
set fast_corner fast_1p32V_m40C
set fast_sram_corner fast_1p32V_m55C
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}
set memory_clock_lead 0.7
set memory_clock_tolerance 0.2
set cts_max_skew 0.15
set cts_cluster_size 8
set cts_max_displacement 300
set cts_setup_margin 0.05
set cts_hold_margin 0.1
# always-on trunk (flow/clock_trunk.tcl)
set clock_gate_instance u_clock_gate/u_icg
set trunk_root_master sg13g2_buf_16
set trunk_tap_master sg13g2_buf_8
set trunk_pad_master sg13g2_buf_2
set trunk_pad_rounds 30
set trunk_ndr clock_trunk
# clock arrival at the port registers (flow/port_clocks.tcl); sign-off's limit is 0.5 ns
set port_skew_aim 0.2
set port_skew_rounds 4
set port_clock_buffer sg13g2_buf_2
set port_register_clock_pin CLK
set port_skew_skipped_ports {clk scan_* test_mode rst_n pwr_good}

# routing
set route_signal_layers Metal2-Metal5
set route_adjustments {Metal2 0.25 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set route_congestion_iterations 100
set route_setup_margin 0.05
set route_hold_margin 0.05
set antenna_ratio_margin 20
set route_max_displacement 300
# Repair on the extracted routed wires, aimed at the margin targets of the specification's
# clocking section plus what the router still reads above sign-off there: setup at slow on the
# scaled capacitance +0.10 + 0.009 ns, hold at fast on the nominal +0.05 + 0.049 ns.
set eco_setup_margin 0.11
set eco_hold_margin 0.10
# The hold round repairs the data inputs as if their earliest arrival came this much before the
# specification's 0.1 ns after the mean register arrival (see flow/eco.tcl).
set eco_port_hold_inputs {ev0_valid ev1_valid ev0_data[*] ev1_data[*] pwr_off_req rpt_ready scan_in[*]}
set eco_port_min_delay 0.1
set eco_port_hold_extra 0.15
set eco_slow_cap_scale 1.12
# Percent of the capacitance and slew limits kept in hand on the slow capacitance: the 90%
# target over the 5% that fill adds, 1 - 0.90 / 1.05 (23.5% on the nominal capacitance).
set eco_cap_margin 14.3
set eco_slew_margin 14.3
set eco_tap_rounds 3
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# decap fills every free span but its last decap_reserve_sites, which the ECO repair uses; the
# routed check holds each domain to the specification's decap area in mm2
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_reserve_sites 8
set decap_min_area {PD_TRK 0.75 PD_AO 0.33}

# domain crossings
set split_buffer_master sg13g2_buf_2
set clamp_pattern u_iso/*
set split_patterns {u_scan_en_split u_test_mode_split u_port_out/u_pop_split}
