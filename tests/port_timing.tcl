# Port timing of the final netlist on sign-off's extracted wires, in the Liberty view's terms.
# Every port delay is 0 against the clock and the uncertainty is 0, so each input's setup and
# hold and each output's late and early clock-to-output follow from its slack.
source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out_file $::env(OUT)
set read_views 0
set sram_corners [dict create $slow_corner $slow_corner $fast_corner $fast_sram_corner]
set library_corners [list [list $corner $corner [dict get $sram_corners $corner]]]
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $top

read_spef $::env(SPEF)

read_sdc $::env(SDC)
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

source tests/annotation.tcl
lassign [driver_annotation] partial open_spares missing
set result [open $out_file.partial w]
puts $result "# mode $mode, corner $corner, period $period"
puts $result "# Found [expr {[llength $missing] + $partial}] unannotated drivers"
puts $result "# open spare outputs $open_spares"

# outputs first, with the inputs untimed, so that only register paths reach them
set_output_delay 0 -clock $clock [all_outputs]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {side label} {max late min early} {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set value [expr {$side eq "max" ? $period - $slack : $slack}]
    puts $result "$name\t$label\t[format %.4f $value]"
  }
}

set clock_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set_input_delay 0 -clock $clock $inputs
foreach port $inputs {
  set name [get_full_name $port]
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {$slack > 1e20 || $slack < -1e20} {
      continue
    }
    set value [expr {$side eq "max" ? $period - $slack : -$slack}]
    puts $result "$name\t$label\t[format %.4f $value]"
  }
}
puts $result "# end"
close $result
file rename -force $out_file.partial $out_file
