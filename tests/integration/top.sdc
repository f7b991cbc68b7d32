# clk_core
create_clock -name clk_core -period 7.843 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# top ports, counted from the clock at a register on the same side once the tree is built,
# since the tree delays the top's registers to the block's insertion
set west_inputs [get_ports {pwr_off_req ev0_valid ev1_valid ev0_data[*] ev1_data[*]}]
set east_inputs [get_ports rpt_ready]
set east_outputs [all_outputs]
set west_reference {}
set east_reference {}
if {$tree_built} {
  set west_reference [list -reference_pin [get_pins ev0_valid_reg/CLK]]
  set east_reference [list -reference_pin [get_pins rpt_ready_reg/CLK]]
}
# The timer gives a reference pin no common path with the capturing register, so the 5% derates
# count over the whole tree, about 0.4 ns at slow; the least input delay of the top's own inputs
# is raised from the block's 0.1 ns to cover that.
set_input_delay -clock clk_core {*}$west_reference -max 3.1 $west_inputs
set_input_delay -clock clk_core {*}$west_reference -min 0.6 $west_inputs
set_input_delay -clock clk_core {*}$east_reference -max 3.1 $east_inputs
set_input_delay -clock clk_core {*}$east_reference -min 0.6 $east_inputs
set_output_delay -clock clk_core {*}$east_reference -max 3.5 $east_outputs
set_output_delay -clock clk_core {*}$east_reference -min 0.0 $east_outputs

# asynchronous inputs
# rst_n and pwr_good go straight to the block's synchronizers, so only the top's wire to the block pin is bound
set_max_delay 1.0 -ignore_clock_latency -from [get_ports {rst_n pwr_good}] -to [get_pins {u_mtk/rst_n u_mtk/pwr_good}]
# no hold check on rst_n and pwr_good, which only the synchronizers sample
set_false_path -hold -from [get_ports {rst_n pwr_good}]
