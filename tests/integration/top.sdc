# The top is timed in the block's two modes: func (clk_core) and shift (clk_shift), which
# ::top_mode selects. The layout is built in func.
set mode [expr {[info exists ::top_mode] ? $::top_mode : "func"}]

# clocks by mode
if {$mode eq "shift"} {
  create_clock -name clk_shift -period 40.0 [get_ports clk]
} else {
  create_clock -name clk_core -period 7.843 [get_ports clk]
}
set clock [all_clocks]
set_clock_uncertainty -setup 0.25 $clock
set_clock_uncertainty -hold 0.05 $clock

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  set_propagated_clock $clock
}

# test pins
# test_mode is static: low in mission mode, high for the whole test
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  # test_mode holds the block's rail request on, so its shift view gives pwr_rail_on no arc
  set_case_analysis 1 [get_pins u_mtk/pwr_rail_on]
} else {
  set_case_analysis 0 [get_ports test_mode]
  # mission mode keeps the block's scan_en low, as the block's func constraints require
  set_case_analysis 0 [get_pins u_mtk/scan_en]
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
set east_outputs [get_ports {tag0_* tag1_* rpt_valid rpt_data[*] pwr_rail_on pwr_trk_ready}]
set west_reference {}
set east_reference {}
if {$tree_built} {
  set west_reference [list -reference_pin [get_pins ev0_valid_reg/CLK]]
  set east_reference [list -reference_pin [get_pins rpt_ready_reg/CLK]]
}
# In shift the top's ports take the tester's budgets of the block's shift constraints.
set input_max [expr {$mode eq "shift" ? 16.0 : 3.1}]
set output_max [expr {$mode eq "shift" ? 16.0 : 3.5}]
# The timer gives a reference pin no common path with the capturing register, so the 5% derates
# count over the whole tree, about 0.4 ns at slow; the least input delay of the top's own inputs
# is raised from the block's 0.1 ns to cover that.
set_input_delay -clock $clock {*}$west_reference -max $input_max $west_inputs
set_input_delay -clock $clock {*}$west_reference -min 0.6 $west_inputs
set_input_delay -clock $clock {*}$east_reference -max $input_max $east_inputs
set_input_delay -clock $clock {*}$east_reference -min 0.6 $east_inputs
set_output_delay -clock $clock {*}$east_reference -max $output_max $east_outputs
set_output_delay -clock $clock {*}$east_reference -min 0.0 $east_outputs

# The south registers spread over the block's width, where the tree's far branches differ by
# more than an output's least delay allows, so each south port counts from its own register.
set south_ports [list scan_en scan_en_reg]
for {set bit 0} {$bit < 10} {incr bit} {
  lappend south_ports "scan_in\[$bit\]" scan_in_reg_$bit "scan_out\[$bit\]" scan_out_reg_$bit
}
foreach {port register} $south_ports {
  set reference {}
  if {$tree_built} {
    set reference [list -reference_pin [get_pins $register/CLK]]
  }
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay -clock $clock {*}$reference -max $input_max [get_ports $port]
    set_input_delay -clock $clock {*}$reference -min 0.6 [get_ports $port]
  } else {
    set_output_delay -clock $clock {*}$reference -max $output_max [get_ports $port]
    set_output_delay -clock $clock {*}$reference -min 0.0 [get_ports $port]
  }
}

# asynchronous inputs
# rst_n and pwr_good go straight to the block's synchronizers, so only the top's wire to the block pin is bound
set_max_delay 1.0 -ignore_clock_latency -from [get_ports {rst_n pwr_good}] -to [get_pins {u_mtk/rst_n u_mtk/pwr_good}]
# no hold check on rst_n and pwr_good, which only the synchronizers sample
set_false_path -hold -from [get_ports {rst_n pwr_good}]
