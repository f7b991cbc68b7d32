source flow/settings.tcl
source flow/domains.tcl
source flow/port_clocks.tcl
source flow/clock_trunk.tcl
source flow/stage.tcl
set stage_dir $::env(STAGE_DIR)
set place_dir $::env(PLACE_DIR)
open_stage $place_dir/$top.odb 0
source tools/hooks/repair_settings.tcl

# The memories take their address at the clock and give their data 6.4 to 7.0 ns after it at slow,
# so their clock pins are built ahead of the register tree. The ideal latency below is the aim.
set memory_clocks [get_pins -of_objects [get_cells -hierarchical *u_sram/u_mem] -filter "name == A_CLK"]
set_clock_latency -$memory_clock_lead $memory_clocks
puts "cts: [llength $memory_clocks] memory clock pins aimed [format %.2f $memory_clock_lead] ns ahead"

# always-on trunk and PD_TRK spine, then a tree below each tap
set tap_inputs [concat [build_clock_trunk] [build_switched_trunk]]
set clock_tap_nets [tap_nets $tap_inputs]
set west_group [lift_west_group]
source tools/hooks/clock_tree.tcl
restore_west_group $west_group

# new clock buffers join their domain before they are legalized
settle_domains
connect_supplies
detailed_placement -max_displacement $cts_max_displacement
set wrong [check_domains]
if {$wrong} {
  error "cts: $wrong cells outside their domain"
}

# the taps are balanced to the latest
puts "trunk: [balance_clock_taps $tap_inputs] buffers at the tap inputs"
settle_domains
connect_supplies
detailed_placement -max_displacement $cts_max_displacement
set wrong [check_domains]
if {$wrong} {
  error "cts: $wrong cells outside their domain"
}

# timing on the built tree, whose memory clocks now lead by their own wires and cells
unset_clock_latency $memory_clocks
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
estimate_parasitics -placement
puts "port clocks: [balance_port_clocks] clock buffers added at port registers"
report_clock_skew > $stage_dir/skew.rpt
report_worst_slack -max
report_worst_slack -min

# setup first, then hold at the fast corner with a margin for the routed wires
repair_timing -setup -setup_margin $cts_setup_margin
settle_domains
connect_supplies
detailed_placement -max_displacement $cts_max_displacement
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
settle_domains
connect_supplies
detailed_placement -max_displacement $cts_max_displacement
check_placement
set wrong [check_domains]
if {$wrong} {
  error "cts: $wrong cells outside their domain"
}

# reports
estimate_parasitics -placement
close_stage $stage_dir skew
