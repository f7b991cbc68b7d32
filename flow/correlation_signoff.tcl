set timing_dir $::env(SIGNOFF_TIMING)
set out_dir $::env(CORR_DIR)
set root [pwd]
file mkdir $out_dir

# inputs named by sign-off's script
set channel [open $timing_dir/sta.tcl]
set script [read $channel]
close $channel
namespace eval ::so {}
foreach name {libs odb spef vars} {
  if {![regexp -line "^set ::so::$name .*\$" $script line]} {
    error "correlation: $timing_dir/sta.tcl names no $name"
  }
  eval $line
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb

# the layout is flat, so a slash in the SPEF is part of a name
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
read_parasitics

# constraints of the mode, from the project's own checkout
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set mode [dict get $::so::vars SIGNOFF_MODE]
source $root/constraints/adana_mtk_$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
set_cmd_units -time ns -capacitance fF -resistance kohm

# every endpoint
proc write_ends {file side} {
  set channel [open $file w]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    puts $channel [join [list [$end check_role] [sta::get_full_name [$end pin]] \
      [format %.6f [expr {[$end slack] * 1e9}]] [sta::get_full_name [get_property $end startpoint]]] \t]
  }
  close $channel
}
write_ends $out_dir/ends_setup.tsv max
write_ends $out_dir/ends_hold.tsv min

# full paths of the listed endpoints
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
  report_checks -path_delay $delay -to [endpoint_objects $names] \
    -group_path_count [expr {[llength $names] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 4 -no_line_splits > $out_dir/paths_$side.rpt
}
puts "correlation: sign-off timing of $mode at [dict get $::so::vars SIGNOFF_CORNER], [llength [concat {*}[dict values $listed]]] endpoints listed"
