set database $::env(DATABASE)
set mode $::env(MODE)
set corner $::env(CORNER)
set block_lib $::env(BLOCK_LIB)
set report $::env(REPORT)
set block_name u_mtk
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# one mode and corner a session, since with two corners loaded a view can take the other corner's arcs
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $block_lib
read_db $database
set ::clock_tree_built 1
set ::top_mode $mode
read_sdc tests/integration/top.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -multiple_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators

# groups, the functional ports apart from the test port
set block [get_cells $block_name]
set registers [get_cells -filter "ref_name =~ sg13g2_dfrbpq*" *]
set block_inputs [get_pins -of_objects $block -filter "direction == input"]
set block_outputs [get_pins -of_objects $block -filter "direction == output"]
set lane_inputs {}
foreach pin $block_inputs {
  if {![string match scan* [get_property $pin name]]} {
    lappend lane_inputs $pin
  }
}
set lane_outputs {}
foreach pin $block_outputs {
  if {![string match scan* [get_property $pin name]]} {
    lappend lane_outputs $pin
  }
}
set scan_inputs [get_pins $block_name/scan_in*]
set scan_outputs [get_pins $block_name/scan_out*]
set async_inputs [get_ports {rst_n pwr_good}]
set groups [list \
  register_to_block [list -from $registers -to $lane_inputs] \
  block_to_register [list -from $block -through $lane_outputs -to $registers] \
  register_to_scan_in [list -from $registers -to $scan_inputs] \
  register_to_scan_en [list -from $registers -to [get_pins $block_name/scan_en]] \
  scan_out_to_register [list -from $block -through $scan_outputs -to $registers] \
  async_to_block [list -from $async_inputs -to $block_inputs] \
  port_to_register [list -from [all_inputs -no_clocks] -to $registers] \
  register_to_port [list -from $registers -to [all_outputs]]]

set handle [open $report w]
set failures {}
foreach {group options} $groups {
  foreach kind {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$options]
    if {![llength $paths]} {
      puts $handle "$mode $corner $group $check none"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $handle [format "%s %s %s %s %.3f %s %s" $mode $corner $group $check $slack $from $to]
    if {$slack < 0} {
      lappend failures "$group $check [format %.3f $slack] ns"
    }
  }
}

# every endpoint of the top has a timed path: the block's inputs but its clock, the registers'
# data pins and the top's outputs, less the pins that the mode holds constant
set endpoints {}
set constants {}
foreach pin [get_pins -of_objects $block -filter "direction == input"] {
  if {[get_full_name $pin] eq "$block_name/clk"} continue
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend constants [get_full_name $pin]
    continue
  }
  lappend endpoints $pin
}
foreach pin [get_pins -of_objects $registers -filter "name == D"] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend constants [get_full_name $pin]
    continue
  }
  lappend endpoints $pin
}
foreach port [all_outputs] {
  lappend endpoints $port
}
set unconstrained {}
foreach endpoint $endpoints {
  if {![llength [find_timing_paths -path_delay max -to $endpoint]]} {
    lappend unconstrained [get_full_name $endpoint]
  }
}
puts $handle "$mode $corner endpoints [llength $endpoints] unconstrained [llength $unconstrained] [join $unconstrained { }]"
puts $handle "$mode $corner constant [join $constants { }]"
if {[llength $unconstrained]} {
  lappend failures "endpoints without a timed path: [llength $unconstrained] ([join [lrange $unconstrained 0 4] {, }])"
}

# late clock arrival at the block's clock pin and at the registers
set block_clock [get_property [get_pins $block_name/clk] arrival_max_rise]
set arrivals [lmap pin [get_pins -of_objects $registers -filter "name == CLK"] {get_property $pin arrival_max_rise}]
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $handle [format "%s %s clock block_pin %.3f registers %.3f to %.3f mean %.3f" $mode $corner $block_clock \
  [lindex $arrivals 0] [lindex $arrivals end] $mean]
close $handle

report_clock_skew
report_checks -path_delay max -from $registers -to $block_inputs -fields {slew cap} -digits 3
report_checks -path_delay min -from $registers -to $block_inputs -fields {slew cap} -digits 3
report_checks -path_delay max -from $block -through $block_outputs -fields {slew cap} -digits 3
report_checks -path_delay min -from $block -through $block_outputs -fields {slew cap} -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns

if {[llength $failures]} {
  error "integration timing $mode $corner: [join $failures {; }]"
}
puts "integration timing $mode $corner: every group met, [llength $endpoints] endpoints timed"
