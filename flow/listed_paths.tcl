# full paths of the endpoints that CORR_ENDS lists, a line {side endpoint} each, into
# paths_setup.rpt and paths_hold.rpt; corners may name a corner for each side
proc endpoint_objects {names} {
  set objects {}
  foreach name $names {
    if {[string first / $name] < 0} {
      lappend objects [get_ports $name]
    } else {
      lappend objects [get_pins $name]
    }
  }
  return $objects
}

proc write_listed_paths {out_dir {corners {}}} {
  set listed {setup {} hold {}}
  if {[info exists ::env(CORR_ENDS)] && [file exists $::env(CORR_ENDS)]} {
    set channel [open $::env(CORR_ENDS)]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2} {
        dict lappend listed {*}$line
      }
    }
    close $channel
  }
  foreach {side delay} {setup max hold min} {
    set names [dict get $listed $side]
    if {![llength $names]} continue
    set corner_option {}
    if {[dict exists $corners $side]} {
      set corner_option [list -corner [dict get $corners $side]]
    }
    report_checks -path_delay $delay {*}$corner_option -to [endpoint_objects $names] \
      -group_path_count [expr {[llength $names] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint \
      -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4 -no_line_splits > $out_dir/paths_$side.rpt
  }
  return [llength [concat {*}[dict values $listed]]]
}
