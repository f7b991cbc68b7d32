Worst paths of release 1.1
==========================

The ten worst endpoints of each mode, corner and check of sign-off's timing
of the 1.1 layout (run e1, the DEF that every later flow of 1.1 writes), as
``tests/worst_paths.py`` prints them from sign-off's slack tables and the
path reports of the sign-off sessions of ``tests/correlation.py``
(runs/correlation.rst)::

    python3 tests/correlation.py --eco ECO_DIR --signoff SIGNOFF_DIR --build BUILD_DIR
    python3 tests/worst_paths.py --signoff SIGNOFF_DIR --paths BUILD_DIR/signoff

SIGNOFF_DIR was ``signoff run --only slack,electrical,clocks`` on that DEF,
whose slack equals the record run's on every endpoint, since the layout and
the extraction are the same. Units are ns, and the terms are those of the
1.0 listing (runs/worst_paths.rst). Against 1.0, the setup paths at slow
launch 0.2 to 0.35 ns after they capture instead of up to 0.9 ns, so the
worst setup slack rose from +0.032 to +0.182 ns, and the worst hold at fast
is the memory test's address and data into the banks, two of them with hold
buffers, at +0.079 ns.

.. code-block:: text

   func slow_1p08V_125C setup
     0.182 setup u_trk/g_ibank[7].u_ibank/res_valid[0]$_DFF_PN0_/Q -> u_trk/classify_code[0]$_DFF_PN0_/D: 29 cells 6.71 ns, wires 0.17 ns; slowest cell sg13g2_a22oi_1 1.09 ns; longest wire 0.072 ns at 171 fF over 563 um; from (1098, 340) to (1436, 1134); launch 2.58 ns, capture 2.30 ns, crpr +0.111 ns
     0.185 setup u_trk/g_ibank[7].u_ibank/res_interval[25]$_DFF_PN0_/Q -> u_trk/classify_code[5]$_DFF_PN0_/D: 22 cells 6.76 ns, wires 0.13 ns; slowest cell sg13g2_a22oi_1 1.28 ns; longest wire 0.048 ns at 147 fF over 452 um; from (1060, 408) to (1414, 1089); launch 2.59 ns, capture 2.30 ns, crpr +0.111 ns
     0.188 setup u_trk/g_ibank[7].u_ibank/s3_entry[4]$_DFF_PN0_/Q -> u_trk/g_ibank[7].u_ibank/entry_data[236]$_DFFE_PN0P_/D: 30 cells 6.69 ns, wires 0.06 ns; slowest cell sg13g2_nand3_1 0.74 ns; longest wire 0.014 ns at 77 fF over 174 um; from (1367, 276) to (1603, 314); launch 2.61 ns, capture 2.28 ns, crpr +0.067 ns
     0.201 setup u_trk/g_ibank[0].u_ibank/read_data[40]$_DFF_PN0_/Q -> u_trk/g_ibank[0].u_ibank/entry_data[168]$_DFFE_PN0P_/D: 28 cells 6.95 ns, wires 0.08 ns; slowest cell sg13g2_nor2b_1 0.68 ns; longest wire 0.024 ns at 90 fF over 180 um; from (723, 1777) to (711, 1678); launch 2.55 ns, capture 2.32 ns, crpr +0.210 ns
     0.204 setup u_cfg/replay_index_q[0]$_DFFE_PN0P_/Q -> u_cfg/port_data_q[13]$_DFF_PN0_/D: 14 cells 6.93 ns, wires 0.07 ns; slowest cell sg13g2_nand4_1 0.88 ns; longest wire 0.014 ns at 72 fF over 225 um; from (118, 1319) to (124, 1002); launch 2.51 ns, capture 2.28 ns, crpr +0.182 ns
     0.206 setup u_trk/g_ibank[1].u_ibank/entry_data[129]$_DFFE_PN0P_/Q -> u_trk/g_ibank[1].u_ibank/entry_data[33]$_DFFE_PN0P_/D: 36 cells 6.76 ns, wires 0.08 ns; slowest cell sg13g2_sdfrbpq_1 0.83 ns; longest wire 0.030 ns at 114 fF over 201 um; from (1405, 1750) to (1494, 1678); launch 2.57 ns, capture 2.31 ns, crpr +0.067 ns
     0.208 setup u_trk/g_ibank[2].u_ibank/read_data[17]$_DFF_PN0_/Q -> u_trk/g_ibank[2].u_ibank/entry_data[163]$_DFFE_PN0P_/D: 28 cells 6.75 ns, wires 0.06 ns; slowest cell sg13g2_sdfrbpq_1 0.67 ns; longest wire 0.013 ns at 87 fF over 158 um; from (397, 1380) to (443, 1164); launch 2.59 ns, capture 2.35 ns, crpr +0.196 ns
     0.209 setup u_trk/u_track/sum_pos[16]$_DFF_PN0_/Q -> u_trk/u_track/g_slot[0].u_slot.sum_pos[27]$_DFF_PN0_/D: 30 cells 6.85 ns, wires 0.04 ns; slowest cell sg13g2_xor2_1 0.69 ns; longest wire 0.015 ns at 83 fF over 314 um; from (2388, 771) to (2855, 423); launch 2.59 ns, capture 2.33 ns, crpr +0.121 ns
     0.209 setup u_trk/g_ibank[6].u_ibank/read_data[17]$_DFF_PN0_/Q -> u_trk/g_ibank[6].u_ibank/entry_data[188]$_DFFE_PN0P_/D: 30 cells 6.94 ns, wires 0.05 ns; slowest cell sg13g2_buf_1 0.53 ns; longest wire 0.012 ns at 112 fF over 184 um; from (403, 268) to (791, 295); launch 2.60 ns, capture 2.35 ns, crpr +0.188 ns
     0.210 setup u_trk/g_ibank[7].u_ibank/s3_entry[4]$_DFF_PN0_/Q -> u_trk/g_ibank[7].u_ibank/entry_data[123]$_DFFE_PN0P_/D: 30 cells 6.70 ns, wires 0.06 ns; slowest cell sg13g2_nand3_1 0.74 ns; longest wire 0.016 ns at 99 fF over 257 um; from (1367, 276) to (1639, 367); launch 2.61 ns, capture 2.27 ns, crpr +0.067 ns
   
   func slow_1p08V_125C hold
     0.199 hold scan_in[4] -> u_trk/g_ibank[6].u_ibank/read_data[59]$_DFF_PN0_/SCD: 2 cells 0.17 ns, wires 0.00 ns; slowest cell sg13g2_buf_2 0.16 ns; longest wire 0.004 ns at 32 fF over 286 um; launch 2.44 ns, capture 2.59 ns, crpr +0.000 ns
     0.242 hold scan_in[2] -> u_trk/g_ibank[6].u_ibank/read_data[0]$_DFF_PN0_/SCD: 2 cells 0.20 ns, wires 0.01 ns; slowest cell sg13g2_buf_2 0.18 ns; longest wire 0.007 ns at 43 fF over 263 um; launch 2.44 ns, capture 2.59 ns, crpr +0.000 ns
     0.271 hold u_trk/g_ibank[7].u_ibank/entry_data[46]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[46]: 3 cells 0.82 ns, wires 0.00 ns; slowest cell sg13g2_sdfrbpq_1 0.51 ns; longest wire 0.003 ns at 52 fF over 25 um; from (1610, 291) to (1074, 65); launch 2.26 ns, capture 1.83 ns, crpr -0.067 ns
     0.281 hold u_trk/g_ibank[7].u_ibank/entry_data[221]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[29]: 3 cells 0.74 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.45 ns; longest wire 0.004 ns at 38 fF over 51 um; from (1494, 397) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.313 hold u_trk/g_ibank[7].u_ibank/entry_data[236]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[44]: 3 cells 0.82 ns, wires 0.00 ns; slowest cell sg13g2_sdfrbpq_1 0.54 ns; longest wire 0.003 ns at 59 fF over 29 um; from (1603, 314) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.319 hold u_trk/g_ibank[7].u_ibank/entry_data[33]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[33]: 4 cells 0.85 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.31 ns; longest wire 0.009 ns at 81 fF over 58 um; from (1555, 272) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.324 hold u_trk/g_ibank[7].u_ibank/entry_data[171]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[43]: 3 cells 0.85 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.53 ns; longest wire 0.004 ns at 58 fF over 15 um; from (1602, 325) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.327 hold u_trk/g_vbank[3].u_vbank/job_decay$_DFFE_PN0P_/Q -> u_trk/g_vbank[3].u_vbank/u_sram/u_mem/A_DIN[14]: 2 cells 0.51 ns, wires 0.00 ns; slowest cell sg13g2_sdfrbpq_1 0.37 ns; longest wire 0.001 ns at 20 fF over 39 um; from (2581, 1376) to (2455, 1402); launch 2.34 ns, capture 1.83 ns, crpr -0.154 ns
     0.339 hold u_trk/g_ibank[7].u_ibank/entry_data[160]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[32]: 3 cells 0.86 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.58 ns; longest wire 0.006 ns at 70 fF over 45 um; from (1519, 310) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.341 hold u_trk/g_ibank[7].u_ibank/entry_data[231]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[39]: 3 cells 0.83 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.53 ns; longest wire 0.006 ns at 58 fF over 29 um; from (1561, 359) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
   
   func fast_1p32V_m40C setup
     2.570 setup rpt_ready -> u_port_out/head_data[13]$_DFFE_PN0P_/D: 13 cells 0.83 ns, wires 0.03 ns; slowest cell sg13g2_and3_2 0.14 ns; longest wire 0.009 ns at 51 fF over 139 um; launch 5.07 ns, capture 1.04 ns, crpr +0.000 ns
     2.604 setup rpt_ready -> u_port_out/head_data[9]$_DFFE_PN0P_/D: 12 cells 0.81 ns, wires 0.03 ns; slowest cell sg13g2_and3_2 0.14 ns; longest wire 0.009 ns at 51 fF over 136 um; launch 5.07 ns, capture 1.05 ns, crpr +0.000 ns
     2.610 setup rpt_ready -> u_port_out/head_data[7]$_DFFE_PN0P_/D: 12 cells 0.80 ns, wires 0.03 ns; slowest cell sg13g2_and3_2 0.14 ns; longest wire 0.009 ns at 51 fF over 122 um; launch 5.07 ns, capture 1.04 ns, crpr +0.000 ns
     2.614 output setup u_pwr_seq/iso_en$_DFF_PN1_/Q -> scan_out[9]: 20 cells 1.02 ns, wires 0.16 ns; slowest cell sg13g2_sdfrbpq_1 0.14 ns; longest wire 0.023 ns at 104 fF over 403 um; through a clamp; launch 1.06 ns, capture 1.17 ns, crpr +0.000 ns
     2.622 setup rpt_ready -> u_port_out/head_data[58]$_DFFE_PN0P_/D: 12 cells 0.80 ns, wires 0.03 ns; slowest cell sg13g2_and3_2 0.14 ns; longest wire 0.008 ns at 51 fF over 73 um; launch 5.07 ns, capture 1.05 ns, crpr +0.000 ns
     2.624 setup rpt_ready -> u_port_out/head_data[61]$_DFFE_PN0P_/D: 13 cells 0.79 ns, wires 0.03 ns; slowest cell sg13g2_and3_2 0.14 ns; longest wire 0.006 ns at 40 fF over 157 um; launch 5.07 ns, capture 1.06 ns, crpr +0.000 ns
     2.633 output setup u_pwr_seq/iso_en$_DFF_PN1_/Q -> scan_out[2]: 19 cells 0.96 ns, wires 0.21 ns; slowest cell sg13g2_sdfrbpq_1 0.14 ns; longest wire 0.047 ns at 143 fF; through a clamp; launch 1.06 ns, capture 1.17 ns, crpr +0.000 ns
     2.638 output setup u_trk/g_ibank[1].u_ibank/entry_data[135]$_DFFE_PN0P_/Q -> scan_out[4]: 5 cells 0.79 ns, wires 0.29 ns; slowest cell sg13g2_sdfrbpq_1 0.22 ns; longest wire 0.182 ns at 267 fF over 1460 um; through a clamp; launch 1.14 ns, capture 1.17 ns, crpr +0.000 ns
     2.639 setup rpt_ready -> u_port_out/head_data[62]$_DFFE_PN0P_/D: 10 cells 0.78 ns, wires 0.02 ns; slowest cell sg13g2_and3_2 0.14 ns; longest wire 0.006 ns at 40 fF over 157 um; launch 5.07 ns, capture 1.05 ns, crpr +0.000 ns
     2.645 setup rpt_ready -> u_port_out/head_data[63]$_DFFE_PN0P_/D: 13 cells 0.76 ns, wires 0.03 ns; slowest cell sg13g2_and3_2 0.14 ns; longest wire 0.006 ns at 40 fF over 157 um; launch 5.07 ns, capture 1.05 ns, crpr +0.000 ns
   
   func fast_1p32V_m40C hold
     0.079 hold u_trk/u_mbist/bist_addr[5]$_DFFE_PN0P_/Q -> u_trk/g_ibank[5].u_ibank/u_sram/u_mem/A_BIST_ADDR[5]: 6 cells 0.48 ns, wires 0.02 ns; slowest cell sg13g2_sdfrbpq_1 0.15 ns; longest wire 0.018 ns at 83 fF over 549 um; 2 hold buffers; from (1476, 1281) to (1074, 456); launch 1.07 ns, capture 1.15 ns, crpr -0.028 ns
     0.081 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[33]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_addr[8]$_DFFE_PN0P_/Q -> u_trk/g_vbank[2].u_vbank/u_sram/u_mem/A_BIST_ADDR[8]: 3 cells 0.43 ns, wires 0.04 ns; slowest cell sg13g2_sdfrbpq_1 0.16 ns; longest wire 0.039 ns at 144 fF over 630 um; from (1483, 1274) to (1948, 1402); launch 1.07 ns, capture 1.18 ns, crpr -0.072 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[32]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[34]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[35]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[36]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[37]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[38]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[39]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
   
   shift slow_1p08V_125C setup
     12.618 recovery rst_n -> u_trk/g_ibank[5].u_ibank/read_data[56]$_DFF_PN0_/RESET_B: 37 cells 6.86 ns, wires 0.20 ns; slowest cell sg13g2_buf_1 0.44 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
     12.618 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_add[2]$_DFFE_PN0P_/RESET_B: 37 cells 6.86 ns, wires 0.20 ns; slowest cell sg13g2_buf_1 0.44 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
     12.618 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_acc[1]$_DFFE_PN0P_/RESET_B: 37 cells 6.86 ns, wires 0.20 ns; slowest cell sg13g2_buf_1 0.44 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
     12.618 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_add[5]$_DFFE_PN0P_/RESET_B: 37 cells 6.86 ns, wires 0.20 ns; slowest cell sg13g2_buf_1 0.44 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
     12.619 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_acc[5]$_DFFE_PN0P_/RESET_B: 37 cells 6.86 ns, wires 0.20 ns; slowest cell sg13g2_buf_1 0.44 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
     12.619 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_acc[6]$_DFFE_PN0P_/RESET_B: 37 cells 6.86 ns, wires 0.20 ns; slowest cell sg13g2_buf_1 0.44 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
     12.619 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_add[1]$_DFFE_PN0P_/RESET_B: 37 cells 6.86 ns, wires 0.20 ns; slowest cell sg13g2_buf_1 0.44 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
     12.619 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_acc[7]$_DFFE_PN0P_/RESET_B: 37 cells 6.86 ns, wires 0.20 ns; slowest cell sg13g2_buf_1 0.44 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
     12.644 recovery rst_n -> u_trk/u_track/g_slot[3].u_slot.centre_acc[27]$_DFFE_PN0P_/RESET_B: 37 cells 6.88 ns, wires 0.19 ns; slowest cell sg13g2_buf_1 0.41 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
     12.644 recovery rst_n -> u_trk/u_track/g_slot[3].u_slot.centre_acc[28]$_DFFE_PN0P_/RESET_B: 37 cells 6.88 ns, wires 0.19 ns; slowest cell sg13g2_buf_1 0.41 ns; longest wire 0.025 ns at 97 fF over 338 um; launch 0.06 ns, capture 0.00 ns, crpr +0.000 ns
   
   shift slow_1p08V_125C hold
     0.199 hold scan_in[4] -> u_trk/g_ibank[6].u_ibank/read_data[59]$_DFF_PN0_/SCD: 2 cells 0.17 ns, wires 0.00 ns; slowest cell sg13g2_buf_2 0.16 ns; longest wire 0.004 ns at 32 fF over 286 um; launch 2.44 ns, capture 2.59 ns, crpr +0.000 ns
     0.242 hold scan_in[2] -> u_trk/g_ibank[6].u_ibank/read_data[0]$_DFF_PN0_/SCD: 2 cells 0.20 ns, wires 0.01 ns; slowest cell sg13g2_buf_2 0.18 ns; longest wire 0.007 ns at 43 fF over 263 um; launch 2.44 ns, capture 2.59 ns, crpr +0.000 ns
     0.271 hold u_trk/g_ibank[7].u_ibank/entry_data[46]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[46]: 3 cells 0.82 ns, wires 0.00 ns; slowest cell sg13g2_sdfrbpq_1 0.51 ns; longest wire 0.003 ns at 52 fF over 25 um; from (1610, 291) to (1074, 65); launch 2.26 ns, capture 1.83 ns, crpr -0.067 ns
     0.281 hold u_trk/g_ibank[7].u_ibank/entry_data[221]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[29]: 3 cells 0.74 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.45 ns; longest wire 0.004 ns at 38 fF over 51 um; from (1494, 397) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.314 hold u_trk/g_ibank[7].u_ibank/entry_data[236]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[44]: 3 cells 0.82 ns, wires 0.00 ns; slowest cell sg13g2_sdfrbpq_1 0.54 ns; longest wire 0.003 ns at 59 fF over 29 um; from (1603, 314) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.319 hold u_trk/g_ibank[7].u_ibank/entry_data[33]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[33]: 4 cells 0.85 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.31 ns; longest wire 0.009 ns at 81 fF over 58 um; from (1555, 272) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.324 hold u_trk/g_ibank[7].u_ibank/entry_data[171]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[43]: 3 cells 0.85 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.53 ns; longest wire 0.004 ns at 58 fF over 15 um; from (1602, 325) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.327 hold u_trk/g_vbank[3].u_vbank/job_decay$_DFFE_PN0P_/Q -> u_trk/g_vbank[3].u_vbank/u_sram/u_mem/A_DIN[14]: 2 cells 0.51 ns, wires 0.00 ns; slowest cell sg13g2_sdfrbpq_1 0.37 ns; longest wire 0.001 ns at 20 fF over 39 um; from (2581, 1376) to (2455, 1402); launch 2.34 ns, capture 1.83 ns, crpr -0.154 ns
     0.339 hold u_trk/g_ibank[7].u_ibank/entry_data[160]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[32]: 3 cells 0.86 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.58 ns; longest wire 0.006 ns at 70 fF over 45 um; from (1519, 310) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
     0.341 hold u_trk/g_ibank[7].u_ibank/entry_data[231]$_DFFE_PN0P_/Q -> u_trk/g_ibank[7].u_ibank/u_sram/u_mem/A_DIN[39]: 3 cells 0.83 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_1 0.53 ns; longest wire 0.006 ns at 58 fF over 29 um; from (1561, 359) to (1074, 65); launch 2.28 ns, capture 1.83 ns, crpr -0.067 ns
   
   shift fast_1p32V_m40C setup
     17.063 recovery rst_n -> u_trk/g_ibank[5].u_ibank/read_data[56]$_DFF_PN0_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.17 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
     17.063 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_add[2]$_DFFE_PN0P_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.17 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
     17.063 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_acc[1]$_DFFE_PN0P_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.17 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
     17.063 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_add[5]$_DFFE_PN0P_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.17 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
     17.064 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_acc[5]$_DFFE_PN0P_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.17 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
     17.064 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_add[1]$_DFFE_PN0P_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.17 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
     17.064 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_acc[6]$_DFFE_PN0P_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.17 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
     17.064 recovery rst_n -> u_trk/u_track/g_slot[4].u_slot.centre_acc[7]$_DFFE_PN0P_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.17 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
     17.075 recovery rst_n -> u_trk/u_track/g_slot[3].u_slot.centre_acc[27]$_DFFE_PN0P_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.16 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
     17.075 recovery rst_n -> u_trk/u_track/g_slot[3].u_slot.centre_acc[28]$_DFFE_PN0P_/RESET_B: 37 cells 2.65 ns, wires 0.17 ns; slowest cell sg13g2_buf_1 0.16 ns; longest wire 0.020 ns at 86 fF over 338 um; launch 0.02 ns, capture 0.00 ns, crpr +0.000 ns
   
   shift fast_1p32V_m40C hold
     0.079 hold u_trk/u_mbist/bist_addr[5]$_DFFE_PN0P_/Q -> u_trk/g_ibank[5].u_ibank/u_sram/u_mem/A_BIST_ADDR[5]: 6 cells 0.48 ns, wires 0.02 ns; slowest cell sg13g2_sdfrbpq_1 0.15 ns; longest wire 0.018 ns at 83 fF over 549 um; 2 hold buffers; from (1476, 1281) to (1074, 456); launch 1.07 ns, capture 1.15 ns, crpr -0.028 ns
     0.081 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[33]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_addr[8]$_DFFE_PN0P_/Q -> u_trk/g_vbank[2].u_vbank/u_sram/u_mem/A_BIST_ADDR[8]: 3 cells 0.43 ns, wires 0.04 ns; slowest cell sg13g2_sdfrbpq_1 0.16 ns; longest wire 0.039 ns at 144 fF over 630 um; from (1483, 1274) to (1948, 1402); launch 1.07 ns, capture 1.18 ns, crpr -0.072 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[32]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[34]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[35]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[36]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[37]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.082 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[38]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
     0.083 hold u_trk/u_mbist/bist_data$_DFFE_PN0P_/Q -> u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_BIST_DIN[39]: 4 cells 0.48 ns, wires 0.01 ns; slowest cell sg13g2_sdfrbpq_2 0.23 ns; longest wire 0.007 ns at 57 fF over 206 um; 1 hold buffers; from (1434, 1266) to (1074, 1402); launch 1.05 ns, capture 1.15 ns, crpr -0.105 ns
   
