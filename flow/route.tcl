source flow/settings.tcl
source flow/domains.tcl
source flow/stage.tcl
source flow/spares.tcl
source flow/decap.tcl
set stage_dir $::env(STAGE_DIR)
set cts_dir $::env(CTS_DIR)
open_stage $cts_dir/$top.odb 1

# Metal2 carries the cell pins and the memories' pins, so it keeps the most room
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $stage_dir/congestion.rpt \
  -guide_file $stage_dir/guides.txt

# Timing is read on global-route parasitics but repaired at the clock tree stage only: a full
# repair here added about 12,000 buffers and overflowed the south-west corner, and a repair of
# slew and load alone displaced cells far enough to cost 4 ns of setup.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# antennas on the global routes
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
settle_domains
connect_supplies
detailed_placement -max_displacement $route_max_displacement

# Decap and fillers go in before detailed routing and take the domain of the rows they stand
# in. Placed after routing, decap's Metal1 supply shapes could break spacing to routed wires.
set decaps [place_decaps]
puts "route: [llength $decaps] decap cells placed, [adopt_by_rows] joined their rows' domains"
filler_placement $filler_cells
set fillers [adopt_by_rows]
puts "route: $fillers fillers placed"
connect_supplies
set wrong [check_domains]
if {$wrong} {
  error "route: $wrong cells outside their domain"
}

detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
  -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
puts "route: [adopt_by_rows] antenna diodes placed by the router"

# every signal net with two or more pins has wire, and every cell its supplies
set unrouted [unrouted_nets]
if {$unrouted} {
  error "route: $unrouted nets without wire"
}
connect_supplies

# reports on estimated parasitics of the routed wires; sign-off extracts its own
estimate_parasitics -global_routing
close_stage $stage_dir verilog
