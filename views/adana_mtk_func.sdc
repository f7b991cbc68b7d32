# adana_mtk func mode constraints, from constraints/adana_mtk_func.sdc, written by make views (flow/views.py)
# Port delays count from the mean arrival of clk_core at the block's registers, which is
# 2.41 ns at slow_1p08V_125C and 1.10 ns at fast_1p32V_m40C after the edge at the clk pin, without
# the driving cell and the derates below.

# clk_core
create_clock -name clk_core -period 7.843 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set_propagated_clock [get_clocks clk_core]

# functional mode: scan chains idle, clamps and clock gate under the sequencer
set_case_analysis 0 [get_ports scan_en]
# functional mode: test overrides of the sequencer off
set_case_analysis 0 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# west event lanes
set_input_delay -clock clk_core -max 3.1 [get_ports {ev0_valid ev1_valid ev0_data[*] ev1_data[*]}]
set_input_delay -clock clk_core -min 0.1 [get_ports {ev0_valid ev1_valid ev0_data[*] ev1_data[*]}]

# west power request
set_input_delay -clock clk_core -max 3.1 [get_ports pwr_off_req]
set_input_delay -clock clk_core -min 0.1 [get_ports pwr_off_req]

# east tagged lanes
set_output_delay -clock clk_core -max 3.5 [get_ports {tag0_valid tag1_valid tag0_data[*] tag1_data[*] tag0_code[*] tag1_code[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {tag0_valid tag1_valid tag0_data[*] tag1_data[*] tag0_code[*] tag1_code[*]}]

# east report stream
set_output_delay -clock clk_core -max 3.9 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay -clock clk_core -max 3.9 [get_ports rpt_ready]
set_input_delay -clock clk_core -min 0.1 [get_ports rpt_ready]

# east power status
set_output_delay -clock clk_core -max 3.9 [get_ports {pwr_rail_on pwr_trk_ready}]
set_output_delay -clock clk_core -min 0.0 [get_ports {pwr_rail_on pwr_trk_ready}]

# south test port
set_input_delay -clock clk_core -max 3.1 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock clk_core -min 0.1 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay -clock clk_core -max 3.9 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# asynchronous inputs
# rst_n asserts without a clock and is released through its synchronizer, so it has no input delay. The bound keeps
# the raw net to its synchronizer within about half a period.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, whose release is retimed by the synchronizer
set_false_path -hold -from [get_ports rst_n]
# pwr_good comes from the rail switch with no relation to clk and enters only its two-flop synchronizer. The bound
# is part of the 40 ns lead that pwr_good needs before VDD_TRK leaves its range.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports pwr_good]
# no hold check on pwr_good, which only its synchronizer samples
set_false_path -hold -from [get_ports pwr_good]

# chip obligations
# The timing views give rst_n and pwr_good no arc, so the chip's own timing does not check them. The
# set_max_delay bounds above are met inside the block, from each pin to the registers that sample it.
# rst_n needs no relation to clk. It must stay low for at least 2 clk cycles, and in test mode it must not
# change while the chains shift.
# pwr_good needs no relation to clk. It must fall at the pin at least 40 ns before VDD_TRK leaves its range,
# and each low level must last at least 2 clk cycles.
