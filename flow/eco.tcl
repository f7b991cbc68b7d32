# Timing repair on the routed design: the routed wires are extracted, the paths that they made
# late are repaired, the touched nets are routed again, and the fillers go back in.
source flow/settings.tcl
source flow/domains.tcl
source flow/stage.tcl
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
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
source tools/hooks/repair_settings.tcl
set_routing_layers -signal $route_signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "eco: before the repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# the fillers make way for new and larger cells, and come back once the repair is done
remove_fillers
source tools/hooks/routed_repair.tcl

# New cells take their domain. The routed repair legalizes a few of its cells outside their
# domain (two inverters of PD_TRK outside it on one layout): these join their domain's group,
# are legalized into it, and their nets are routed again.
adopt_new_cells
puts "eco: [adopt_by_rows] antenna diodes placed"

# The routed repair keeps the capacitance margin only in rounds that begin with a limit broken,
# and its later setup rounds can load a net past the margin. A last pass repairs the limits with
# the margin, and every net that it changes or moves is routed again.
extract_parasitics -ext_model_file $extraction_rules -for_timing
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin
adopt_new_cells
detailed_placement
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]])} {
    dict set changed $name $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[dict size $changed]} {
  detailed_route -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
}
puts "eco: [dict size $changed] nets routed again after the limit pass"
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

extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "eco: after the repair"
close_stage $stage_dir verilog
