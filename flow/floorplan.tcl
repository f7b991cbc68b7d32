source flow/settings.tcl
source flow/domains.tcl
set netlist $::env(NETLIST)
set stage_dir $::env(STAGE_DIR)
set_thread_count $threads

source flow/libraries.tcl
read_verilog $netlist
link_design $top
source $stage_dir/plan.tcl

initialize_floorplan -die_area $die_box -core_area $core_box -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
foreach place $macro_places {
  lassign $place name master x y orient
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "floorplan: $name is not a $master"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# rows by domain, with a gap at the side edges of PD_TRK and an empty row under it
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $switched_box switched_x0 switched_y0 switched_x1 switched_y1
proc make_rows {name x0 y0 x1 y1} {
  global block site core_y0 row_height site_width
  set sites [expr {int(round(($x1 - $x0) / $site_width))}]
  for {set y $y0} {$y < $y1 - $row_height / 2} {set y [expr {$y + $row_height}]} {
    set index [expr {int(round(($y - $core_y0) / $row_height))}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ${name}_$index $site [dbu $x0] [dbu $y] $orient HORIZONTAL $sites [dbu $site_width]
  }
}
# The columns' rows beside the south band reach it; above the band they stop row_gap short of
# the PD_TRK rows.
set south_y1 [expr {$core_y0 + $ao_south_rows * $row_height}]
make_rows west $core_x0 $core_y0 [expr {$switched_x0 - $domain_gap}] $south_y1
make_rows west $core_x0 $south_y1 [expr {$switched_x0 - $row_gap}] $core_y1
make_rows east [expr {$switched_x1 + $domain_gap}] $core_y0 $core_x1 $south_y1
make_rows east [expr {$switched_x1 + $row_gap}] $south_y1 $core_x1 $core_y1
make_rows south [expr {$switched_x0 - $domain_gap}] $core_y0 [expr {$switched_x1 + $domain_gap}] $south_y1
make_rows switched $switched_x0 $switched_y0 $switched_x1 $switched_y1
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# switched domain as an exclusive fence; every domain's box reaches a little past its outer
# rows, or the grid drops the vias of the rails on its edges
set region [make_region PD_TRK [list $switched_x0 [expr {$switched_y0 - $domain_rail_margin}] \
  $switched_x1 [expr {$switched_y1 + $domain_rail_margin}]] EXCLUSIVE]
odb::dbGroup_create $region PD_TRK
assign_domains $switched_prefix

# scan flops go in before the power grid is built
source flow/scan_swap.tcl

# The input ports, the configuration, the sequencer and the clamps of the words that the
# configuration reads back stay in the west column beside the central band, where the lanes enter. Left free, the placer spreads them into the south band that the bypass needs.
# The group is made after the swap, which replaces every flop.
set west_x1 [expr {$switched_x0 - $row_gap}]
set central_y [expr {($switched_y0 + $switched_y1) / 2}]
set region [make_region WEST [list $core_x0 [expr {$central_y - $west_height / 2}] $west_x1 [expr {$central_y + $west_height / 2}]]]
set group [odb::dbGroup_create $region WEST]
set count 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach prefix $west_prefixes {
    if {[string match $prefix* $name]} {
      $group addInst $inst
      incr count
    }
  }
}
lassign $west_clamps first_clamp last_clamp
for {set bit $first_clamp} {$bit <= $last_clamp} {incr bit} {
  $group addInst [$block findInst "u_iso/g_bit\\\[$bit\\\].u_and"]
  incr count
}
puts "domains: $count input port, configuration, sequencer and read-back clamp cells kept in the west column"

# constant pins tied in their own domain, then always-on nets into PD_TRK split at their drivers
puts "domains: [tie_constants] tie cells for the constant pins"
puts "domains: [split_crossing_nets] crossing nets split"

# supplies
supply_rules
connect_supplies

# pins
source $stage_dir/pins.tcl

# power grid and taps
source flow/pdn.tcl

foreach net {VDD_AO VDD_TRK VSS} {
  check_power_grid -net $net
}
set wrong [check_domains]
if {$wrong} {
  error "floorplan: $wrong cells outside their domain"
}
report_design_area
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
