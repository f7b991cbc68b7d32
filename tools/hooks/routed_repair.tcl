# setup, hold and limit repair on extracted wires: laypnr's routed repair reroutes and
# extracts after each round, and takes back a round that loses. It keeps the clock tree
# (-skip_cell_moves): new clock cells for late registers joined no power domain.
set hold_option [expr {$::repair_hold ? {} : {-skip_hold}}]
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin {*}$hold_option \
  -design_args [list -cap_margin $::repair_cap_margin -slew_margin $::repair_slew_margin] \
  -extract_args [list -ext_model_file $::extraction_rules] \
  -all_gains -more_rounds -repair_args [list -skip_cell_moves] -route_args [list -bottom_routing_layer [lindex [split $::route_signal_layers -] 0] -top_routing_layer [lindex [split $::route_signal_layers -] 1]]
