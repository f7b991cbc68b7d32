# libraries at both corners, the input database, the functional constraints and the kit's wire RC
proc open_stage {database clock_tree_built} {
  global top threads slow_corner fast_corner fast_sram_corner dont_use_cells
  set_thread_count $threads
  set ::library_corners [list [list slow $slow_corner $slow_corner] [list fast $fast_corner $fast_sram_corner]]
  uplevel #0 {source flow/libraries.tcl}
  read_db $database
  set ::clock_tree_built $clock_tree_built
  read_sdc constraints/${top}_func.sdc
  uplevel #0 {source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl}
  set_dont_use $dont_use_cells
}

# closing reports on the parasitics that the stage has just set, then its database; extras
# may name skew (appended to skew.rpt) and verilog
proc close_stage {stage_dir extras} {
  global top
  report_design_area
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  if {"skew" in $extras} {
    report_clock_skew >> $stage_dir/skew.rpt
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/paths_max.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/paths_min.rpt
  write_db $stage_dir/$top.odb
  write_def $stage_dir/$top.def
  if {"verilog" in $extras} {
    write_verilog $stage_dir/$top.v
  }
}

# {layer ohms} of every cut layer with a resistance in a technology LEF
proc cut_resistance {lef} {
  set channel [open $lef]
  set cuts {}
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      lappend cuts $layer $ohms
      set cut 0
    } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $channel
  return $cuts
}

# A copy of extraction rules with every capacitance scaled and the resistance kept: the
# columns after the distance in every table but the RESOVER ones, whose second column is a distance.
proc scale_rules {source target factor} {
  set input [open $source]
  set output [open $target w]
  set kind ""
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      puts $output $line
    } elseif {$kind ne "RESOVER" && [regexp {^[0-9]} $line]} {
      if {[llength $line] != 4} {
        error "scale_rules: unexpected row '$line' in $source"
      }
      lassign $line distance coupling fringe resistance
      puts $output [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    } else {
      puts $output $line
    }
  }
  close $input
  close $output
}

# master and location of every cell, and the pin count of every net, before an edit
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $pins]
}

# Every signal net whose cells were added, resized or moved since the snapshot, or whose pins
# changed, is routed again; the edit must lie between global_route -start_incremental and this.
proc reroute_changed {snapshot} {
  global route_signal_layers
  lassign $snapshot cells pins
  set block [ord::get_db_block]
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
  return [dict size $changed]
}
