# adana_mtk shift mode constraints, from constraints/adana_mtk_shift.sdc, written by make views (flow/views.py)
# Port delays count from the mean arrival of clk_shift at the block's registers, which is
# 2.41 ns at slow_1p08V_125C and 1.10 ns at fast_1p32V_m40C after the edge at the clk pin, without
# the driving cell and the derates below.

# clk_shift
create_clock -name clk_shift -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]

set_propagated_clock [get_clocks clk_shift]

# test_mode is static: the tester sets it before the first shift and holds it through shift and capture.
# It opens the clamps, enables the PD_TRK clock gate through its test pin and holds the rail request on.
set_case_analysis 1 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# tester timing on every synchronous port
set_input_delay -clock clk_shift -max 16.0 [get_ports {ev0_valid ev1_valid ev0_data[*] ev1_data[*] pwr_off_req rpt_ready test_mode scan_en scan_in[*]}]
set_input_delay -clock clk_shift -min 0.1 [get_ports {ev0_valid ev1_valid ev0_data[*] ev1_data[*] pwr_off_req rpt_ready test_mode scan_en scan_in[*]}]
set_output_delay -clock clk_shift -max 16.0 [all_outputs]
set_output_delay -clock clk_shift -min 0.0 [all_outputs]

# asynchronous inputs
# in test mode rst_n bypasses its synchronizers and resets every register directly, so it has no input delay and
# its bound is half the shift period. The tester changes it only between shift bursts.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, which the tester holds still while the chains shift
set_false_path -hold -from [get_ports rst_n]
# pwr_good comes from the rail switch with no relation to clk and enters only its two-flop synchronizer. Test mode
# holds the clamps open, so half the shift period is bound enough.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports pwr_good]
# no hold check on pwr_good, which only its synchronizer samples
set_false_path -hold -from [get_ports pwr_good]

# chip obligations
# The timing views give rst_n and pwr_good no arc, so the chip's own timing does not check them. The
# set_max_delay bounds above are met inside the block, from each pin to the registers that sample it.
# rst_n needs no relation to clk. It must stay low for at least 2 clk cycles, and in test mode it must not
# change while the chains shift.
# pwr_good needs no relation to clk. It must fall at the pin at least 40 ns before VDD_TRK leaves its range,
# and each low level must last at least 2 clk cycles.
