# The layout's part of the lead that pwr_good needs before VDD_TRK leaves its range (integration
# note, section Brown-out and the lead of pwr_good), at the slow corner with the func constraints:
# the input path to the first synchronizer stage, that stage's setup, how much later the clamp
# register is clocked than that stage, and the path from the clamp register to the last clamp output.
# Environment: DATABASE (the routed database), SPEF (sign-off's extraction at slow), STAGE_DIR, and
# LEAD, the lead that the integration note promises (40 ns unless given).
source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]
set library_corners [list [list slow $slow_corner $slow_corner]]
source flow/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
read_spef $::env(SPEF)
report_parasitic_annotation

set block [ord::get_db_block]

# odb's name of an instance without its escapes, as the timer takes it
proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# the same name as a timer pattern, its brackets escaped
proc timer_name {inst} {
  return [string map {[ \\[ ] \\]} [plain $inst]]
}

proc timer_pin {inst terminal} {
  set name [timer_name $inst]/$terminal
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "power good lead: [llength $pins] timer pins named $name"
  }
  return $pins
}

proc late {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {$values eq {}} {
    error "power good lead: no arrival at [get_property $pin full_name]"
  }
  return [tcl::mathfunc::max {*}$values]
}

# the first synchronizer stage, the register whose output closes the clamps, and the clamps
set first ""
set clamp_register ""
set clamps {}
foreach inst [$block getInsts] {
  set name [plain $inst]
  if {$name eq "u_pg_sync/u_stage1"} {
    set first $inst
  } elseif {[string match {u_pwr_seq/iso_en$*} $name]} {
    lappend clamp_register $inst
  } elseif {[string match {u_iso/g_bit\[*\].u_and} $name]} {
    lappend clamps $inst
  }
}
if {$first eq "" || [llength $clamp_register] != 1 || [llength $clamps] == 0} {
  error "power good lead: first stage [expr {$first ne ""}], [llength $clamp_register] clamp registers, [llength $clamps] clamps"
}
set first_d [timer_pin $first D]
set first_clk [timer_pin $first CLK]
set clamp_clk [timer_pin $clamp_register CLK]

# 1. the input path: pwr_good has no input delay, so the arrival at the stage is the path
set input_delay [late $first_d]

# 2. setup of the first stage with the derates of the constraints, as the timer's path report
# gives it: the path is the one bounded by set_max_delay, so its required time is no clock's
with_output_to_variable path_report {
  report_checks -to $first_d -path_delay max -format full -digits 4
}
set setup ""
set bound ""
foreach line [split $path_report "\n"] {
  if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time$} $line -> value]} {
    set setup [expr {-$value}]
  }
  if {[regexp {^\s*([0-9.]+)\s+[0-9.]+\s+max_delay$} $line -> value]} {
    set bound $value
  }
}
if {$setup eq "" || $bound eq ""} {
  error "power good lead: no library setup time or max_delay in the path report:\n$path_report"
}

# 3. the clamp register clocked later than the first stage (late there, early here)
set skew [expr {[get_property $clamp_clk arrival_max_rise] - [get_property $first_clk arrival_min_rise]}]

# 4. the clamp register's clock pin to the latest clamp output (and2, enable on B). The arcs from
# the data pin A are disabled in this session, so that the output's late arrival is the enable's.
set latest 0.0
set latest_pin ""
foreach inst $clamps {
  set_disable_timing -from A -to X [get_cells [timer_name $inst]]
}
foreach inst $clamps {
  set output [timer_pin $inst X]
  set arrival [late $output]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_property $output full_name]
  }
}
if {$latest_pin eq ""} {
  error "power good lead: no clamp output has a late arrival"
}
set clamp_path [expr {$latest - [get_property $clamp_clk arrival_max_rise]}]

# The worst case is a fall that just misses a sampling edge: one period to the edge that takes it and
# two more to the clamp register (integration note, section Brown-out and the lead of pwr_good).
set period [get_property [get_clocks clk_core] period]
set cycles [expr {3 * $period}]
set layout_total [expr {$input_delay + $setup + $cycles + $skew + $clamp_path}]
set bound_total [expr {$bound + $setup + $cycles + $skew + $clamp_path}]
set lead [expr {[info exists ::env(LEAD)] ? $::env(LEAD) : 40.0}]

set report [open $stage_dir/power_good_lead.txt w]
foreach line [list \
  "power good lead at slow, func constraints, [llength $clamps] clamp outputs" \
  [format "input path, pwr_good to u_pg_sync/u_stage1/D: %.3f ns (bound %.3f ns)" $input_delay $bound] \
  [format "setup of the first stage: %.3f ns" $setup] \
  [format "one period to the sampling edge and two more to the clamp register: %.3f ns" $cycles] \
  [format "clamp register %s clocked later than the first stage by %.3f ns" [plain $clamp_register] $skew] \
  [format "clamp register clock to the latest clamp output %s: %.3f ns" $latest_pin $clamp_path] \
  [format "total with the layout's input path: %.3f ns; at the bound: %.3f ns; lead %.1f ns" $layout_total $bound_total $lead]] {
  puts $line
  puts $report $line
}
close $report
if {$bound_total > $lead} {
  puts "FAIL power good lead: [format %.3f $bound_total] ns at the bound exceeds the lead of $lead ns"
  exit 1
}
puts "power good lead: within the lead of $lead ns"
