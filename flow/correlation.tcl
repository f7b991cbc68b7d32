source flow/settings.tcl
set out_dir $::env(CORR_DIR)
set parasitics $::env(CORR_PARASITICS)
set cell_views $::env(CORR_CELL_VIEWS)
set_thread_count 4
file mkdir $out_dir

# libraries and layout, as the ECO stage reads them
set library_corners [list [list slow $slow_corner $slow_corner] [list fast $fast_corner $fast_sram_corner]]
if {$cell_views eq "kit"} {
  source flow/libraries.tcl
} else {
  # sign-off's standard-cell views are the flow platform's, one revision behind the kit's; the memories' are the kit's
  set read_views 1
  set library_corners {}
  source flow/libraries.tcl
  set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  define_corners slow fast
  foreach {corner cell_corner sram_corner} [list slow $slow_corner $slow_corner fast $fast_corner $fast_sram_corner] {
    read_liberty -corner $corner $platform_lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
  }
}
read_db $::env(ECO_DIR)/$top.odb
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set_cmd_units -time ns -capacitance fF -resistance kohm

# parasitics
# setRC.tcl sets the cut layers to a tenth of the technology LEF's resistance; sign-off keeps the LEF's
proc use_lef_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
switch $parasitics {
  own {
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    write_spef $out_dir/$top.spef
  }
  lef_vias {
    use_lef_cut_resistance
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    write_spef $out_dir/$top.spef
  }
  lef_vias_spread {
    # sign-off's corners on the router's own extraction: the nominal SPEF is read again per corner with
    # its capacitance unit scaled, as sign-off scales the kit's nominal rules
    use_lef_cut_resistance
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    write_spef $out_dir/$top.spef
    set channel [open $out_dir/$top.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set channel [open $out_dir/$corner.spef w]
      puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
      close $channel
      read_spef -corner $corner $out_dir/$corner.spef
    }
  }
  signoff {
    read_spef -corner slow $::env(CORR_SPEF_SLOW)
    read_spef -corner fast $::env(CORR_SPEF_FAST)
  }
  default {
    error "correlation: no parasitics named $parasitics"
  }
}
report_parasitic_annotation

# every endpoint: setup at slow, hold at fast
proc write_ends {file side corner} {
  set channel [open $file w]
  foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $channel [join [list [$end check_role] [sta::get_full_name [$end pin]] \
      [format %.6f [expr {[$end slack] * 1e9}]] [sta::get_full_name [get_property $end startpoint]]] \t]
  }
  close $channel
}
write_ends $out_dir/ends_setup.tsv max slow
write_ends $out_dir/ends_hold.tsv min fast

# full paths of the listed endpoints
source flow/listed_paths.tcl
set listed_count [write_listed_paths $out_dir {setup slow hold fast}]
puts "correlation: $parasitics parasitics, $cell_views cell views, $listed_count endpoints listed"
