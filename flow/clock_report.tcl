source flow/settings.tcl
source flow/domains.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $threads

set library_corners [list [list slow $slow_corner $slow_corner]]
source flow/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# late rising arrival at every clock pin of a register or memory, by group
# spare flops have their clock tied low and are counted apart
set groups [dict create PD_AO {} PD_TRK {} memories {}]
set spares 0
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[string match *spare_g* [plain_name $inst]]} {
    incr spares
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set group memories
  } else {
    set group [domain_of $inst]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $group eq ""} {
    error "clocks: no arrival or domain at [get_full_name $pin]"
  }
  dict lappend groups $group [list $arrival [get_full_name $pin]]
}

proc summary {entries} {
  set values [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

set report [open $stage_dir/clocks.rpt w]
puts $report [format "%-10s %7s %8s %8s %8s" group pins min mean max]
foreach group {PD_AO PD_TRK memories} {
  if {[llength [dict get $groups $group]] == 0} {
    error "clocks: no clock pins in $group"
  }
  lassign [summary [dict get $groups $group]] count low mean high
  dict set stats $group [list $low $mean $high]
  puts $report [format "%-10s %7d %8.3f %8.3f %8.3f" $group $count $low $mean $high]
}

# registers of both domains are one clock, so their spread is the skew of the register tree
lassign [summary [concat [dict get $groups PD_AO] [dict get $groups PD_TRK]]] count low mean high
set skew [expr {$high - $low}]
set lead [expr {$mean - [lindex [dict get $stats memories] 1]}]
set domain_offset [expr {[lindex [dict get $stats PD_TRK] 1] - [lindex [dict get $stats PD_AO] 1]}]
puts $report [format "register insertion %.3f to %.3f ns, skew %.3f ns" $low $high $skew]
puts $report [format "PD_TRK registers against PD_AO registers, mean %+.3f ns" $domain_offset]
puts $report [format "memory clock lead over the register mean %.3f ns" $lead]
puts $report "spare flops left out: $spares"
foreach entry [lrange [lsort -real -index 0 [dict get $groups memories]] 0 end] {
  puts $report [format "  %.3f %s" {*}$entry]
}
close $report
puts [exec cat $stage_dir/clocks.rpt]

# the memories' clock pins must lead by the planned amount, within the tolerance of the tree
if {abs($lead - $memory_clock_lead) > $memory_clock_tolerance} {
  error [format "clocks: memory clock lead %.3f ns, aimed at %.2f +- %.2f ns" $lead $memory_clock_lead $memory_clock_tolerance]
}
puts "clocks: lead within its tolerance"
