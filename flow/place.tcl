source flow/settings.tcl
source flow/domains.tcl
source flow/load_tree.tcl
source flow/spares.tcl
set stage_dir $::env(STAGE_DIR)
set floorplan_dir $::env(FLOORPLAN_DIR)
set_thread_count $threads

set read_views 0
source flow/libraries.tcl
read_db $floorplan_dir/$top.odb
source $floorplan_dir/plan.tcl
read_sdc constraints/${top}_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
source tools/hooks/repair_settings.tcl

# first placement, for the scan stitch by location
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl
puts "domains: [split_crossing_nets] crossing nets split after the stitch"

# every port gets its own buffer, after the stitch that joins the scan ports, so that each port
# sees one known load; the test inputs under case analysis are left out by buffer_ports and get
# theirs by insert_buffer
buffer_ports
foreach port $case_ports {
  insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] -buffer_cell $port_buffer_master \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}
adopt_new_cells

# once stitched, clamps, split buffers and ties are kept as they are through every repair
puts "domains: [hold_domain_cells] clamp, split and tie cells held"

# timing-driven placement of the stitched netlist; the placer adds no buffers of its own here,
# since those would join no domain while it spreads them
global_placement -timing_driven -density $place_density -skip_initial_place -keep_resize_below_overflow 0
puts "load tree: [build_load_trees] buffers on the always-on nets with the most loads"
estimate_parasitics -placement
repair_design
settle_domains
connect_supplies

detailed_placement -max_displacement $place_max_displacement

# setup repair on the legal placement, ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
settle_domains
connect_supplies
detailed_placement -max_displacement $place_max_displacement

lassign [insert_spares] spares spare_ties
puts "spares: [llength $spares] spare cells and [llength $spare_ties] tie cells placed"
write_spare_table $spares $stage_dir/spares.csv
check_placement
set wrong [check_domains]
if {$wrong} {
  error "place: $wrong cells outside their domain"
}

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/paths_max.rpt
report_checks -path_delay max -format end -group_path_count 50 > $stage_dir/ends_max.rpt
report_design_area > $stage_dir/area.rpt
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
