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
