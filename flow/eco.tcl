# Timing repair on the routed design: the routed wires are extracted, the paths that they made
# late are repaired, the touched nets are routed again, and the fillers go back in.
source flow/settings.tcl
source flow/domains.tcl
source flow/stage.tcl
source flow/clock_trunk.tcl
set stage_dir $::env(STAGE_DIR)
set route_dir $::env(ROUTE_DIR)
set platform_cell_views 1
open_stage $route_dir/$top.odb 1

# The wire RC settings give the cuts a tenth of the technology's resistance. Extraction reads
# the cuts from the database, so they get the technology's values back, as sign-off has them.
set cuts [cut_resistance $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "eco: cut resistance of the technology: $cuts"

# Sign-off extracts with the kit's rules and scales capacitance by 1.12 at slow. The tap balance
# and the setup and limit repairs read a copy of the rules with that scale, the hold repair the
# rules as they are, since hold is read at fast.
set nominal_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set slow_rules $stage_dir/rules_slow.rules
scale_rules $nominal_rules $slow_rules $eco_slow_cap_scale
source tools/hooks/repair_settings.tcl
set_routing_layers -signal $route_signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $slow_rules -for_timing
puts "eco: before the repair, slow capacitance"
report_worst_slack -max
report_tns
report_worst_slack -min

# The fillers make way for new and larger cells, and come back once the repair is done. Only
# the fill cells go, by name: decap is kept, and the repair uses the sites it left free.
proc remove_fill_cells {} {
  global filler_cells
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}
puts "eco: [remove_fill_cells] fillers removed"

# The taps were balanced on placement estimates, and the routed wires leave some early. Each
# round pads the early taps once, routes their nets again and extracts.
set tap_inputs [trunk_tap_inputs]
set tap_target {}
set tap_pads 0
for {set round 0} {$round < $eco_tap_rounds} {incr round} {
  set means [tap_means $tap_inputs]
  if {$tap_target eq ""} {
    set tap_target [tcl::mathfunc::max {*}$means]
  }
  puts "trunk: routed tap means [lmap mean $means {format %.3f $mean}] ns"
  set snapshot [layout_snapshot]
  global_route -start_incremental
  set padded [pad_early_taps $tap_inputs $means $tap_target]
  if {$padded} {
    connect_supplies
    detailed_placement
  }
  reroute_changed $snapshot
  if {!$padded} {
    break
  }
  incr tap_pads $padded
  extract_parasitics -ext_model_file $slow_rules -for_timing
}
puts "trunk: $tap_pads buffers at the tap inputs on the routed wires"

# setup and limits on the slow capacitance, then hold on the nominal one; a margin on the
# nominal capacitance is the slow one's with the scale taken out
# The routed repair takes out the spacer cells for each round and lays them again, with the
# masters that it found: with the locked decap alone it cannot fill gaps under 4 sites and
# undoes the round, so the fill cells stand in the rows while it runs.
filler_placement $filler_cells
set extraction_rules $slow_rules
set repair_hold 0
set repair_cap_margin $eco_cap_margin
set repair_slew_margin $eco_slew_margin
source tools/hooks/routed_repair.tcl
set extraction_rules $nominal_rules
set repair_hold 1
set repair_cap_margin [expr {100.0 * (1.0 - (1.0 - $eco_cap_margin / 100.0) / $eco_slow_cap_scale)}]
set repair_slew_margin [expr {100.0 * (1.0 - (1.0 - $eco_slew_margin / 100.0) / $eco_slow_cap_scale)}]
# The input budgets count from the mean register arrival, but the registers behind an input port
# can be clocked well after it, and a chip whose registers run at the block's insertion delay
# then holds those inputs with less than the hold margin. The hold round therefore repairs the
# data inputs as if they arrived eco_port_hold_extra earlier, and the constraints are read again
# after it.
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {$eco_port_min_delay - $eco_port_hold_extra}] \
  [get_ports $eco_port_hold_inputs]
source tools/hooks/routed_repair.tcl
read_sdc constraints/${top}_func.sdc
puts "eco: [remove_fill_cells] fillers removed after the repair"

# New cells take their domain. The routed repair legalizes a few of its cells outside their
# domain (two inverters of PD_TRK outside it on one layout): these join their domain's group,
# are legalized into it, and their nets are routed again.
adopt_new_cells
puts "eco: [adopt_by_rows] antenna diodes placed"

# The routed repair keeps the limit margins only in rounds that begin with a limit broken, and
# its later rounds can load a net past them. A last pass repairs the limits on the slow
# capacitance, and every net that it changes or moves is routed again.
extract_parasitics -ext_model_file $slow_rules -for_timing
set snapshot [layout_snapshot]
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
adopt_new_cells
detailed_placement
puts "eco: [reroute_changed $snapshot] nets routed again after the limit pass"
set misplaced [misplaced_cells]
if {[llength $misplaced]} {
  global_route -start_incremental
  set nets {}
  foreach inst $misplaced {
    set_domain $inst [domain_of $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  detailed_placement
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
  puts "eco: [llength $misplaced] cells moved into their domain, [llength $nets] nets routed again"
}
set wrong [check_domains]
if {$wrong} {
  error "eco: $wrong cells outside their domain"
}
# Decap that the router's antenna step or the routed repair laid among its spacers came after
# detailed routing and is not locked: it goes, and fill cells take its sites.
set late 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells && [$inst getPlacementStatus] ne "LOCKED"} {
    odb::dbInst_destroy $inst
    incr late
  }
}
puts "eco: $late decap cells laid after detailed routing removed"
filler_placement $filler_cells
puts "eco: [adopt_by_rows] fillers placed"
connect_supplies
set wrong [check_domains]
if {$wrong} {
  error "eco: $wrong cells outside their domain"
}
detailed_route -check_only -output_drc $stage_dir/drc.rpt
check_antennas -report_file $stage_dir/antenna.rpt
set unrouted [unrouted_nets]
if {$unrouted} {
  error "eco: $unrouted nets without wire"
}

# timing read again after the last pass, setup on the slow capacitance and hold on the nominal
extract_parasitics -ext_model_file $slow_rules -for_timing
puts "eco: after the repair, slow capacitance"
report_worst_slack -max
report_tns
report_worst_slack -min
extract_parasitics -ext_model_file $nominal_rules -for_timing
puts "eco: after the repair"
close_stage $stage_dir verilog
