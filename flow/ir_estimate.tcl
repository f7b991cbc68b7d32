source flow/settings.tcl
source flow/domains.tcl
set stage_dir $::env(STAGE_DIR)
set database $::env(DATABASE)
set tap_list $::env(TAPS)
set_thread_count $threads

set read_views 0
set library_corners [list [list typical $typical_corner $typical_corner]]
source flow/libraries.tcl
read_db $database
read_sdc constraints/${top}_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# before placement, a quick one that is not saved puts each cell's current where the cell will be
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {!$placed} {
  global_placement -density $place_density -skip_io
  estimate_parasitics -placement
  repair_design
  adopt_new_cells
  connect_supplies
  detailed_placement
}
estimate_parasitics -placement

# workload power estimated from a default input activity
set_power_activity -input -activity $ir_activity
report_power > $stage_dir/power.rpt
set total [sta::design_power [sta::cmd_scene]]

# The grid is solved at the technology LEF's resistances, as sign-off's drop check does. setRC.tcl, which the
# stages also save into their databases, gives Metal1 ten times its sheet resistance and the cuts a tenth of
# theirs, which tripled the drop that the estimate read on VDD_AO.
set lef_ohms [dict create]
set layer_name {}
set handle [open $platform/sg13g2_tech.lef]
foreach line [split [read $handle] \n] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name {}
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set lef_ohms $layer_name $ohms
  }
}
close $handle
foreach name {Metal1 Via1 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  if {![dict exists $lef_ohms $name]} {
    error "ir: no resistance of $name in the technology LEF"
  }
}
dict for {name ohms} $lef_ohms {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer ne "NULL"} {
    $layer setResistance $ohms
  }
}

# each supply is fed only from its own taps
set taps [dict create]
set handle [open $tap_list]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 5} {
    lassign $line net x0 y0 x1 y1
    set dbu_per_um [[ord::get_db_block] getDbUnitsPerMicron]
    set volts [expr {$net eq "VSS" ? 0.0 : $supply_volts}]
    dict lappend taps $net [format "%.3f, %.3f, %.3f, %.3f" \
      [expr {($x0 + $x1) / 2.0 / $dbu_per_um}] [expr {($y0 + $y1) / 2.0 / $dbu_per_um}] \
      [expr {min($x1 - $x0, $y1 - $y0) / double($dbu_per_um)}] $volts]
  }
}
close $handle

set report [open $stage_dir/ir.rpt w]
puts $report "early estimate: [expr {$placed ? "placed cells" : "quick placement"}], input activity $ir_activity, $typical_corner, no clock tree"
puts $report [format "power %.1f mW (internal, switching, leakage: %s)" [expr {[lindex $total 3] * 1e3}] \
  [join [lmap value [lrange $total 0 2] {format %.1f [expr {$value * 1e3}]}] ", "]]
foreach net {VDD_AO VDD_TRK VSS} {
  set sources $stage_dir/taps_$net.vsrc
  set handle [open $sources w]
  puts $handle [join [dict get $taps $net] \n]
  close $handle
  set text [with_output_to_variable output {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $stage_dir/ir_$net.csv
  }]
  puts $output
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $output -> drop]
      || ![regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} $output -> rail_power]} {
    error "ir: no drop reported for $net"
  }
  puts $report [format "%-8s %d taps, %.1f mW, worst drop %.2f mV, %.2f%% of %.2f V" $net [llength [dict get $taps $net]] \
    [expr {$rail_power * 1e3}] [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply_volts}] $supply_volts]
}
puts $report "not judged: the power is estimated without the workload or the clock tree, and only sign-off's drop check on the routed layout holds the rails to their limit"
close $report
