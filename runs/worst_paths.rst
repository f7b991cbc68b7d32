Worst paths at sign-off
=======================

These are the ten worst endpoints of each mode, corner and check in the whole
sign-off run of the signed-off layout (CI flow of ``59e6b82``), with slack,
start and end from sign-off's own slack tables. What each path spends its
time on comes from the sign-off sessions of ``tests/correlation.py``, which
repeat sign-off's timing exactly and report every path in full, summarized
by ``tests/worst_paths.py``::

    python3 tests/worst_paths.py --signoff SIGNOFF_DIR --paths BUILD_DIR/signoff

It fails when a slack table or path report is missing, or when an endpoint
has no path in the reports, as it did when asked for the worst 20, which the
sessions had not reported (``FAIL func slow_1p08V_125C hold: no path to
u_trk/g_ibank[3].u_ibank/u_sram/u_mem/A_DIN[24] in the reports``).

Names drop the ``$_DFF...`` suffix of register names. Clock is the launch
clock's lateness against the capture clock, less the common path's
pessimism (CRPR): for setup, launch minus capture minus CRPR, so a positive
figure is time lost; for hold, capture plus CRPR minus launch, so a positive
figure is hold to be made up by the data path. Units are ns.

Func, slow corner, setup
------------------------

All ten sit in PD_TRK: an interval bank's E4 result into the classifier
(E5), the deferred classification into the tag (E6), the bank's read data
into its write-back buffer (E3 to E4), and the track slots' gate compare.

===== ======================================== ===================================== ==========================================
Slack Start                                    End                                   What limits it
===== ======================================== ===================================== ==========================================
0.032 g_ibank[1] res_interval[19]              classify_code[5]                      classifier depth, 29 cells 7.05, clock 0.18
0.055 g_slot[11] centre_acc[18]                g_slot[11] hit[0]                     clock 0.90 (late centre_acc leaf), 26 cells
0.076 g_ibank[7] read_data[32]                 g_ibank[7] entry_data[194]            clock 0.80 (late read_data leaf), 29 cells
0.077 g_ibank[0] def_interval[2]               tag_code[5]                           671 um wire to the central band, 176 fF
0.078 g_ibank[0] def_interval[2]               tagged_code[4]                        the same wire
0.079 u_track gate_pos[18]                     g_slot[1] hit[1]                      shared gate register, 0.90 clock to Q
0.082 g_slot[3] centre_acc[19]                 g_slot[3] hit[0]                      nor3_1 of 1.02 in the gate compare
0.092 g_ibank[7] res_interval[28]              classify_code[9]                      clock 0.76, a22oi_1 of 1.22 on 646 um
0.109 g_ibank[6] res_valid[0]                  classify_code[0]                      classifier depth, 29 cells 7.09
0.114 g_ibank[7] read_data[32]                 g_ibank[7] entry_data[130]            clock 0.81 (late read_data leaf)
===== ======================================== ===================================== ==========================================

Four of them lose 0.76 to 0.90 ns to the clock: the launch registers of bank
7 and slot 11 are clocked at 4.19 to 4.27 ns against 3.16 to 3.35 ns at the
capture registers, after derates. The others are logic depth (the classifier
takes 29 cells after the bank's result), a slow gate, or one long wire (the
deferred interval of bank 0 to the tag in the central band). Next to try:
pull the late leaves of bank 7 and slot 11 earlier, where the clock costs
0.76 to 0.90 ns, with the hold of those registers watched; a register copy
of ``gate_pos`` for each group of slots; and, in the repair, larger gates on
the 646 to 671 um wires into the central band.

Func, slow corner, hold
-----------------------

===== ============================ ================================ ===== ===================================
Slack Start                        End                              Clock What limits it
===== ============================ ================================ ===== ===================================
0.285 scan_in[5]                   g_ibank[7] read_data[9] SCD      0.20  port budget, 0.1 ns minimum delay
0.316 scan_in[4]                   g_ibank[6] read_data[61] SCD     0.22  port budget, 2 hold cells
0.325 scan_in[3]                   g_ibank[6] read_data[32] SCD     0.27  port budget
0.326 g_ibank[3] entry_data[7]     g_ibank[3] SRAM A_DIN[7]         -0.54 SRAM input hold
0.327 scan_in[2]                   g_ibank[6] read_data[0] SCD      0.29  port budget, 3 hold cells
0.335 g_ibank[3] entry_data[69]    g_ibank[3] SRAM A_DIN[5]         -0.54 SRAM input hold
0.339 g_ibank[3] entry_data[70]    g_ibank[3] SRAM A_DIN[6]         -0.56 SRAM input hold
0.341 g_ibank[3] entry_data[2]     g_ibank[3] SRAM A_DIN[2]         -0.54 SRAM input hold
0.352 g_ibank[3] entry_data[8]     g_ibank[3] SRAM A_DIN[8]         -0.54 SRAM input hold, 1 hold cell
0.355 g_vbank[3] job_decay         g_vbank[3] SRAM A_DIN[23]        -0.59 SRAM input hold
===== ============================ ================================ ===== ===================================

The scan inputs enter the first register of a PD_TRK chain with the port's
0.1 ns minimum input delay, and that register's clock comes 0.2 to 0.3 ns
after the reference register's. The memory inputs need the SRAM's hold time
at slow; the early memory clock (0.54 to 0.59 ns ahead, after CRPR) gives
most of it. Nothing needs to be tried: every hold at slow has 0.28 ns or
more.

Func, fast corner, setup
------------------------

================ ======================================== ===================================== ==========================
Slack            Start                                    End                                   What limits it
================ ======================================== ===================================== ==========================
2.315            rpt_ready                                u_port_out spare_data[36]             port budget, 11 cells 0.92
2.320            rpt_ready                                u_port_out spare_data[42]             port budget
2.321            rpt_ready                                u_port_out spare_data[43]             port budget
2.325            rpt_ready                                u_port_out spare_data[52]             port budget
2.352            rpt_ready                                u_port_out head_data[33]              port budget, 13 cells 0.88
2.353            rpt_ready                                u_port_out head_data[36]              port budget
2.354            rpt_ready                                u_port_out head_data[44]              port budget
2.355            rpt_ready                                u_port_out head_data[37]              port budget
2.359            rpt_ready                                u_port_out head_data[52]              port budget
2.409            rpt_ready                                u_port_out spare_data[47]             port budget
================ ======================================== ===================================== ==========================

At fast, logic is quick and the worst setup is ``rpt_ready`` into the
two-entry report slice, which arrives 3.9 ns after the mean clock arrival
(5.56 ns in all) and fans out to both entries' load enables. Nothing to try.

Func, fast corner, hold
-----------------------

===== ============================ ================================== ===== ======================================
Slack Start                        End                                Clock What limits it
===== ============================ ================================== ===== ======================================
0.071 g_ibank[4] entry_data[23]    g_ibank[4] entry_data[87] SCD      0.25  leaf skew in the bank, 2 hold cells
0.075 g_ibank[6] entry_data[20]    g_ibank[6] entry_data[217] SCD     0.17  leaf skew, Q straight to SCD
0.083 g_ibank[6] entry_data[29]    g_ibank[6] entry_data[218] SCD     0.18  leaf skew, Q straight to SCD
0.084 g_ibank[6] entry_data[90]    g_ibank[6] read_data[27] SCD       0.18  leaf skew, Q straight to SCD
0.084 g_ibank[6] entry_data[27]    g_ibank[6] entry_data[28] SCD      0.18  leaf skew, Q straight to SCD
0.085 scan_in[2]                   g_ibank[6] read_data[0] SCD        0.13  port budget, 3 hold cells
0.090 g_ibank[6] entry_data[149]   g_ibank[6] entry_data[212] SCD     0.17  leaf skew, Q straight to SCD
0.094 g_ibank[4] entry_data[84]    g_ibank[4] read_data[18] SCD       0.25  leaf skew in the bank, 2 hold cells
0.104 g_ibank[6] entry_data[81]    g_ibank[6] entry_data[145] SCD     0.16  leaf skew, Q straight to SCD
0.107 u_bypass data_q[70]          u_port_out tag_data[5] SCD         0.08  Q straight to SCD
===== ============================ ================================== ===== ======================================

These are scan-chain hops inside the bank units of banks 4 and 6, in the
west half of the south rows, where the capture leaf is 0.16 to 0.25 ns later
than the launch leaf. The flop's own clock-to-Q, or two or three hold cells,
cover it with 71 ps or more to spare. Next to try, if more hold margin is
wanted: stitch these chains by clock leaf as well as by place.

Shift mode
----------

Setup in shift mode, at both corners, is bound by recovery from ``rst_n``,
which in test mode bypasses its synchronizer and reaches every register
directly, through 49 cells of the reset tree:

====== ========== ================================================== ================================
Corner Slack      End (RESET_B)                                      What limits it
====== ========== ================================================== ================================
slow   12.236     g_slot[0] held_count[15], g_slot[1] sum_count[14,  reset tree, 49 cells 7.49 ns
                  15, 16, 18], g_slot[0] held_count[13]
slow   12.273     g_slot[1] held_count[9], sum_count[9, 10],         reset tree, 7.46 ns
                  held_sum[55]
fast   16.728     the same six as at slow                            reset tree, 49 cells 3.17 ns
fast   16.746     the same four as at slow                           reset tree, 3.16 ns
====== ========== ================================================== ================================

The ten worst of each corner are these ten registers of slots 0 and 1, the
latest loads of the reset tree; against the 40 ns shift clock there is
nothing to try. Hold in shift mode gives the same ten paths with the same
slack as in func mode at each corner (0.285 ns at slow, 0.071 ns at fast),
since hold does not depend on the period and the paths are the same.

Not checked
-----------

Only the ten worst endpoints of each check were read, one path each, and the
typical corner was not. The causes above were read from the path reports
and not confirmed by trying the changes.
