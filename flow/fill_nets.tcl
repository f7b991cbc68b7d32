# Nets that the metal fill keeps away from: the long nets on the worst path of every endpoint
# that ends within the guard of the setup margin at slow, read as the ECO stage reads it.
source flow/settings.tcl
source flow/stage.tcl
set eco_dir $::env(ECO_DIR)
set out $::env(OUT)
set guard_slack $::env(GUARD_SLACK)
set guard_length $::env(GUARD_LENGTH)
open_stage $eco_dir/$top.odb 1

set cuts [cut_resistance $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set slow_rules [file rootname $out]_slow.rules
scale_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules $slow_rules $eco_slow_cap_scale
extract_parasitics -ext_model_file $slow_rules -for_timing

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ends [find_timing_paths -path_delay max -slack_max $guard_slack -group_path_count 1000000 -endpoint_path_count 1]
set nets [dict create]
foreach path_end $ends {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / double($micron)}]
    if {$length >= $guard_length} {
      dict set nets [$net getName] $length
    }
  }
}

set channel [open $out w]
dict for {name length} $nets {
  puts $channel [format "%s %.1f" $name $length]
}
close $channel
puts "fill nets: [dict size $nets] nets of $guard_length um or more on the worst paths of [llength $ends] endpoints within $guard_slack ns"
