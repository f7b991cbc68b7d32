source flow/settings.tcl
set platform_cell_views 1
set library_corners [list [list $::env(CORNER) $::env(CELL_CORNER) $::env(SRAM_CORNER)]]
source flow/libraries.tcl
read_def $::env(DEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
# the names of the flat netlist hold slashes, so the extraction is read with its own divider
if {$::env(SPEF) ne ""} {
  set spef [open $::env(SPEF)]
  set divider /
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} break
  }
  close $spef
  sta::set_path_divider $divider
  read_spef $::env(SPEF)
  sta::set_path_divider /
}
source $::env(PORTS_SDC)
set block [ord::get_db_block]

# activity: sign-off's table of the workload by pin and port (toggles per second, duty), or a
# table by net of the project's own simulation
set annotated 0
if {[info exists ::env(ACTIVITY)]} {
  # each row is a Tcl set of an array element, whose name keeps Tcl's escapes
  namespace eval ::so {}
  set source [open $::env(ACTIVITY)]
  while {[gets $source line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
      eval $line
    }
  }
  close $source
  if {![array exists ::so::activity]} {
    error "rail power: $::env(ACTIVITY) holds no activity"
  }
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
} else {
  set source [open $::env(NET_ACTIVITY)]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] name density duty
    set net_activity($name) [list $density $duty]
  }
  close $source
  foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {[info exists net_activity($name)]} {
      lassign $net_activity($name) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists net_activity($name)]} {
      lassign $net_activity($name) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
      incr annotated
    }
  }
}
puts "rail power: $annotated pins and ports annotated"

# each instance counts on the net of its power pin
proc supply_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return none
}

set table [open $::env(OUT) w]
puts $table "rail\tgroup\tinstances\tinternal_w\tswitching_w\tleakage_w"
if {[info exists ::env(INSTANCES)]} {
  set instances [open $::env(INSTANCES) w]
}
set wire 0.0
set pin_load 0.0
set nets 0
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set rail [supply_of $inst]
  set master [$inst getMaster]
  set group [expr {[$master isBlock] ? "memory" : [string match sg13g2_fill* [$master getName]] ? "fill" : "cell"}]
  lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage
  if {[info exists instances]} {
    puts $instances [join [list [$inst getName] [$master getName] $rail $internal $switching $leakage] \t]
  }
  set key $rail,$group
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0}
  }
  lassign $sums($key) count sum_internal sum_switching sum_leakage
  set sums($key) [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}]]

  # nets that the switched rail drives, whose charge it supplies at power-up
  if {[info exists ::env(NET_CAPACITANCE)] && $rail eq "VDD_TRK"} {
    foreach pin [get_pins -quiet -of_objects $sta_inst] {
      if {[get_property $pin direction] ne "output" || [$pin net] eq "NULL"} continue
      set net [$pin net]
      set wire [expr {$wire + [$net wire_capacitance [sta::cmd_scene] max]}]
      set pin_load [expr {$pin_load + [$net pin_capacitance [sta::cmd_scene] max]}]
      incr nets
    }
  }
}
if {[info exists instances]} {
  close $instances
}
foreach key [lsort [array names sums]] {
  puts $table [join [concat [split $key ,] $sums($key)] \t]
}
close $table
if {[info exists ::env(NET_CAPACITANCE)]} {
  set output [open $::env(NET_CAPACITANCE) w]
  puts $output "nets\t$nets\nwire_f\t$wire\npin_f\t$pin_load"
  close $output
  puts "rail power: $nets nets driven from VDD_TRK, wire [format %.4g $wire] F, pins [format %.4g $pin_load] F"
}
puts "rail power: written $::env(OUT)"
