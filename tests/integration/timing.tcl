set database $::env(DATABASE)
set corner $::env(CORNER)
set block_lib $::env(BLOCK_LIB)
set report $::env(REPORT)
set block_name u_mtk
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# one corner a session, since with two loaded a view can take the other corner's arcs
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $block_lib
read_db $database
set ::clock_tree_built 1
read_sdc tests/integration/top.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -multiple_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators

# groups
set block [get_cells $block_name]
set registers [get_cells -filter "ref_name =~ sg13g2_dfrbpq*" *]
set block_inputs [get_pins -of_objects $block -filter "direction == input"]
set block_outputs [get_pins -of_objects $block -filter "direction == output"]
set async_inputs [get_ports {rst_n pwr_good}]
set groups [list \
  register_to_block [list -from $registers -to $block_inputs] \
  block_to_register [list -from $block -through $block_outputs -to $registers] \
  async_to_block [list -from $async_inputs -to $block_inputs] \
  port_to_register [list -from [all_inputs -no_clocks] -to $registers] \
  register_to_port [list -from $registers -to [all_outputs]]]

set handle [open $report w]
set failures {}
foreach {group options} $groups {
  foreach kind {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$options]
    if {![llength $paths]} {
      puts $handle "$corner $group $check none"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $handle [format "%s %s %s %.3f %s %s" $corner $group $check $slack $from $to]
    if {$slack < 0} {
      lappend failures "$group $check [format %.3f $slack] ns"
    }
  }
}

# every endpoint of the top has a timed path: the block's inputs that are not tied, the
# registers' data pins and the top's outputs
set endpoints {}
foreach pin [get_pins -of_objects $block -filter "direction == input"] {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
  if {[get_full_name $pin] in [list $block_name/clk $block_name/test_mode $block_name/scan_en]} continue
  lappend endpoints $pin
}
foreach pin [get_pins -of_objects $registers -filter "name == D"] {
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
puts $handle "$corner endpoints [llength $endpoints] unconstrained [llength $unconstrained] [join $unconstrained { }]"
if {[llength $unconstrained]} {
  lappend failures "endpoints without a timed path: [llength $unconstrained] ([join [lrange $unconstrained 0 4] {, }])"
}

# late clock arrival at the block's clock pin and at the registers
set block_clock [get_property [get_pins $block_name/clk] arrival_max_rise]
set arrivals [lmap pin [get_pins -of_objects $registers -filter "name == CLK"] {get_property $pin arrival_max_rise}]
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $handle [format "%s clock block_pin %.3f registers %.3f to %.3f mean %.3f" $corner $block_clock \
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
  error "integration timing $corner: [join $failures {; }]"
}
puts "integration timing $corner: every group met, [llength $endpoints] endpoints timed"
