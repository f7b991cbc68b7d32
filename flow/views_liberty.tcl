# Timing view of the routed block in one mode at one corner. Each view has a session of its own:
# with two corners loaded, the fast view took the slow clock-to-output.
source flow/settings.tcl
set raw_dir $::env(RAW_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set view ${top}_${mode}_$corner

set sram_corners [dict create $slow_corner $slow_corner $fast_corner $fast_sram_corner]
set library_corners [list [list $corner $corner [dict get $sram_corners $corner]]]
source flow/libraries.tcl
read_db $::env(ECO_DIR)/$top.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# mean clock arrival at the registers, which the hand-off constraints count port delays from
set clock [lindex [all_clocks] 0]
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
  set instance [get_property $pin instance]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    continue
  }
  set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  incr count
}
set arrival_file [open $raw_dir/$view.arrival w]
puts $arrival_file "$corner [format %.3f [expr {$total / $count}]] $count"
close $arrival_file

write_timing_model -library_name $view $raw_dir/$view.lib
