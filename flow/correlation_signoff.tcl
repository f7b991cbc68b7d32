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
if {[info exists ::env(CORR_SPEF)]} {
  set ::so::spef $::env(CORR_SPEF)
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
source $root/flow/listed_paths.tcl
set listed_count [write_listed_paths $out_dir]
puts "correlation: sign-off timing of $mode at [dict get $::so::vars SIGNOFF_CORNER], $listed_count endpoints listed"
