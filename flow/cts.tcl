source flow/settings.tcl
source flow/domains.tcl
source flow/port_clocks.tcl
set stage_dir $::env(STAGE_DIR)
set place_dir $::env(PLACE_DIR)
set_thread_count $threads

set library_corners [list [list slow $slow_corner $slow_corner] [list fast $fast_corner $fast_sram_corner]]
source flow/libraries.tcl
read_db $place_dir/$top.odb
set ::clock_tree_built 0
read_sdc constraints/${top}_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
source tools/hooks/repair_settings.tcl

# The memories take their address at the clock and give their data 6.4 to 7.0 ns after it at slow,
# so their clock pins are built ahead of the register tree. The ideal latency below is the aim.
set memory_clocks [get_pins -of_objects [get_cells -hierarchical *u_sram/u_mem] -filter "name == A_CLK"]
set_clock_latency -$memory_clock_lead $memory_clocks
puts "cts: [llength $memory_clocks] memory clock pins aimed [format %.2f $memory_clock_lead] ns ahead"

source tools/hooks/clock_tree.tcl

# new clock buffers join their domain before they are legalized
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
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew >> $stage_dir/skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/paths_max.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/paths_min.rpt
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
