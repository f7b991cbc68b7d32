source flow/settings.tcl
source flow/domains.tcl
source flow/port_clocks.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# one corner a session, as sign-off times them
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner eq "slow"} {
  set library_corners [list [list slow $slow_corner $slow_corner]]
} elseif {$corner eq "fast"} {
  set library_corners [list [list fast $fast_corner $fast_sram_corner]]
} else {
  error "clock groups: corner $corner is neither slow nor fast"
}
source flow/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# PARASITICS: a SPEF file, "extract" for the router's extraction of the routed wires, or "placement"
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules -for_timing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  report_parasitic_annotation
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set switched_box [lindex [[$block findRegion PD_TRK] getBoundaries] 0]

proc centre {inst} {
  global scale
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# The south band takes the corners below the columns.
proc region_at {x y} {
  global switched_box scale
  set x [expr {$x * $scale}]
  set y [expr {$y * $scale}]
  if {$x >= [$switched_box xMin] && $x <= [$switched_box xMax] && $y >= [$switched_box yMin]} {
    return PD_TRK
  }
  if {$y < [$switched_box yMin]} {
    return south
  }
  return [expr {$x < [$switched_box xMin] ? "west" : "east"}]
}

proc timer_pin {iterm} {
  set name [string map {\\ {} [ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_pins $name]
}

# late arrival of one edge; rise or fall as seen at the sink's rising edge
proc arrival {iterm edge} {
  set value [get_property [timer_pin $iterm] arrival_max_$edge]
  if {$value eq ""} {
    error "clock groups: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc wire_length {net} {
  global scale
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double($scale)}]
}

# the input that carries the clock: CLK on a clock gate, else the cell's one input
proc clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        return $iterm
      }
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "clock groups: no single clock input on [$inst getName] ([[$inst getMaster] getName])"
  }
  return [lindex $inputs 0]
}

proc inverting {inst} {
  return [string match *inv* [[$inst getMaster] getName]]
}

# The tree cells from the clock port to the net that feeds a pin, each {inst input inverted_before},
# kept by driver so that shared stems are walked once.
set stems [dict create]
proc stem {net} {
  global stems
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set key [$inst getName]
  if {[dict exists $stems $key]} {
    return [dict get $stems $key]
  }
  set input [clock_input $inst]
  set before [stem [$input getNet]]
  set inverted [expr {[llength $before] ? [lindex $before end 2] + [inverting [lindex $before end 0]] : 0}]
  set path [concat $before [list [list $inst $input $inverted]]]
  dict set stems $key $path
  return $path
}

# edge at a cell's input that gives a rising edge at the sink
proc edge_at {hop total} {
  return [expr {($total - [lindex $hop 2]) % 2 ? "fall" : "rise"}]
}

# clock pins of registers and memories, by group
set port_set [dict create]
foreach inst [port_registers] {
  dict set port_set [$inst getName] 1
}
# spare flops have their clock tied low and are counted apart
set groups [dict create west {} south {} east {} PD_TRK {} memories {} ports {}]
set spares 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[string match *spare_g* [plain_name $inst]]} {
    incr spares
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set group memories
  } elseif {[domain_of $inst] eq "PD_TRK"} {
    set group PD_TRK
  } elseif {[domain_of $inst] eq "PD_AO"} {
    set group [region_at {*}[centre $inst]]
    if {$group eq "PD_TRK"} {
      error "clock groups: always-on register [$inst getName] stands in PD_TRK"
    }
  } else {
    error "clock groups: [$inst getName] has no domain"
  }
  set path [stem [$iterm getNet]]
  set total [expr {[llength $path] ? [lindex $path end 2] + [inverting [lindex $path end 0]] : 0}]
  set sink_arrival [arrival $iterm rise]

  # the first tree cell in the sink's own region marks where its branch leaves the trunk
  set own [expr {$group eq "memories" ? "PD_TRK" : [region_at {*}[centre $inst]]}]
  set entry $sink_arrival
  foreach hop $path {
    if {[region_at {*}[centre [lindex $hop 0]]] eq $own} {
      set entry [arrival [lindex $hop 1] [edge_at $hop $total]]
      break
    }
  }
  set record [list $sink_arrival [llength $path] $entry $iterm]
  dict lappend groups $group $record
  if {[dict exists $port_set [$inst getName]]} {
    dict lappend groups ports $record
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc group_line {name records} {
  set arrivals [lmap r $records {lindex $r 0}]
  set depths [lmap r $records {lindex $r 1}]
  set entries [lmap r $records {lindex $r 2}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f %4d %5.1f %4d %7.3f %7.3f" $name [llength $records] \
    $low [mean $arrivals] $high [expr {$high - $low}] [tcl::mathfunc::min {*}$depths] [mean $depths] \
    [tcl::mathfunc::max {*}$depths] [mean $entries] [expr {[mean $arrivals] - [mean $entries]}]]
}

# one line a tree cell from the port to the sink: arrival at its input, place, region, and the
# wire that it drives, as routed and as the straight distance to the next cell on the path
proc path_lines {record} {
  set iterm [lindex $record 3]
  set path [stem [$iterm getNet]]
  set total [expr {[llength $path] ? [lindex $path end 2] + [inverting [lindex $path end 0]] : 0}]
  set lines {}
  set hops [concat $path [list [list [$iterm getInst] $iterm $total]]]
  for {set i 0} {$i < [llength $hops]} {incr i} {
    lassign [lindex $hops $i] inst input
    lassign [centre $inst] x y
    set time [arrival $input [edge_at [lindex $hops $i] $total]]
    if {$i + 1 < [llength $hops]} {
      set net [[lindex $hops [expr {$i + 1}] 1] getNet]
      lassign [centre [lindex $hops [expr {$i + 1}] 0]] next_x next_y
      set drive [format "%7.0f %7.0f %5d" [wire_length $net] [expr {abs($next_x - $x) + abs($next_y - $y)}] [llength [$net getITerms]]]
    } else {
      set drive ""
    }
    lappend lines [format "  %7.3f %-20s %7.0f %7.0f %-6s %s  %s" $time [[$inst getMaster] getName] $x $y \
      [region_at $x $y] $drive [$inst getName]]
  }
  return $lines
}

set report [open $stage_dir/clock_groups_$corner.rpt w]
puts $report "clock groups: [file normalize $::env(DATABASE)], $corner corner, parasitics $parasitics"
puts $report ""
puts $report "late rising arrival at the clock pins (ns), depth in tree cells from the port, and the mean arrival"
puts $report "at the first tree cell that stands in the sink's own region, with the time from there to the sink"
puts $report ""
puts $report [format "%-9s %6s %7s %7s %7s %7s %4s %5s %4s %7s %7s" group pins min mean max skew dmin dmean dmax entry local]
foreach name {west south east PD_TRK memories ports} {
  if {[llength [dict get $groups $name]] == 0} {
    error "clock groups: no clock pins in $name"
  }
  puts $report [group_line $name [dict get $groups $name]]
}

set registers [concat {*}[lmap name {west south east PD_TRK} {dict get $groups $name}]]
set always_on [concat {*}[lmap name {west south east} {dict get $groups $name}]]
puts $report ""
puts $report [group_line registers $registers]
puts $report [group_line PD_AO $always_on]
set register_mean [mean [lmap r $registers {lindex $r 0}]]
set memory_mean [mean [lmap r [dict get $groups memories] {lindex $r 0}]]
puts $report [format "memory lead over the register mean %.3f ns" [expr {$register_mean - $memory_mean}]]
set port_arrivals [lmap r [dict get $groups ports] {lindex $r 0}]
set port_mean [mean $port_arrivals]
puts $report [format "port registers from their mean %+.3f to %+.3f ns" \
  [expr {[tcl::mathfunc::min {*}$port_arrivals] - $port_mean}] [expr {[tcl::mathfunc::max {*}$port_arrivals] - $port_mean}]]

# tree cells by region
set cells [dict create]
foreach key [dict keys $stems] {
  set inst [$block findInst $key]
  dict incr cells [region_at {*}[centre $inst]]
}
puts $report "tree cells by region: [lmap name {west south east PD_TRK} {format {%s %d} $name [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0}]}]"
puts $report "spare flops left out: $spares"

puts $report ""
puts $report "latest and earliest sink of each group: arrival at each cell's input, cell, place (um), region,"
puts $report "driven wire as routed and as the straight way to the next cell (um), pins on that net"
foreach name {west south east PD_TRK memories ports} {
  set sorted [lsort -real -index 0 [dict get $groups $name]]
  foreach {label record} [list latest [lindex $sorted end] earliest [lindex $sorted 0]] {
    set iterm [lindex $record 3]
    puts $report ""
    puts $report [format "%s %s %.3f ns, depth %d: %s" $name $label [lindex $record 0] [lindex $record 1] [[$iterm getInst] getName]]
    foreach line [path_lines $record] {
      puts $report $line
    }
  }
}

# SINKS: further registers or memories whose paths are wanted, by instance name
if {[info exists ::env(SINKS)]} {
  foreach name $::env(SINKS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock groups: no instance $name"
    }
    set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "A_CLK" : $port_register_clock_pin}]]
    set record [list [arrival $iterm rise] [llength [stem [$iterm getNet]]] 0 $iterm]
    puts $report ""
    puts $report [format "%s %.3f ns, depth %d" $name [lindex $record 0] [lindex $record 1]]
    foreach line [path_lines $record] {
      puts $report $line
    }
  }
}
close $report
puts [exec cat $stage_dir/clock_groups_$corner.rpt]
