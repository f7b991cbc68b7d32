# Clock arrival at the port registers. Sign-off holds the clock arrival of every register next
# to a port within port_skew_limit of their mean, since the port budgets are set from one mean
# latency. The tree builder balances the whole clock only coarsely: on the first layouts with
# the load spines, the output registers of the east column came 0.5 ns ahead of the mean, with
# the input registers of the west column behind it. Registers that arrive more than port_skew_aim
# ahead of the mean get a buffer on their clock pin, kept as built, in up to port_skew_rounds
# rounds; the mean is taken again after each.

# The registers that the data ports reach through logic, and those that reach the outputs.
# The clock, the test and scan ports and the asynchronous inputs are left out.
proc port_registers {} {
  global port_skew_skipped_ports
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set skipped 0
    foreach pattern $port_skew_skipped_ports {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm $::port_register_clock_pin] ne "NULL"} {
      dict set names [$inst getName] $inst
    }
  }
  return [dict values $names]
}

# the register's clock pin for the timer, its name's brackets taken literally
proc clock_pin {inst} {
  global port_register_clock_pin
  set name [string map {\\ {} [ \\[ ] \\]} [$inst getName]]
  return [get_pins $name/$port_register_clock_pin]
}

proc clock_arrival {inst} {
  return [get_property [clock_pin $inst] arrival_max_rise]
}

proc balance_port_clocks {} {
  global port_skew_aim port_clock_buffer port_skew_rounds
  set registers [port_registers]
  set added 0
  # the caller has just estimated the placed wires
  for {set round 0} {$round < $port_skew_rounds} {incr round} {
    if {$round > 0} {
      estimate_parasitics -placement
    }
    set arrivals {}
    foreach inst $registers {
      lappend arrivals [list [clock_arrival $inst] $inst]
    }
    set values [lmap a $arrivals {lindex $a 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "port clocks: %d registers, arrival %.3f to %.3f ns, mean %.3f" [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    set early [lmap a $arrivals {expr {[lindex $a 0] < $mean - $port_skew_aim ? [lindex $a 1] : [continue]}}]
    if {[llength $early] == 0} {
      break
    }
    foreach inst $early {
      set buffer [insert_buffer -load_pins [clock_pin $inst] -buffer_cell $port_clock_buffer -buffer_name port_clock -net_name port_clock]
      [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
      incr added
    }
  }
  return $added
}
