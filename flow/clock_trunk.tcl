# A planned always-on trunk for clk_core. The port drives a root buffer in the west column,
# which drives the west tap beside it, the PD_TRK clock gate, and one wire straight across the
# central band to the east tap in the east column, under a rule of double spacing. No buffer
# stands over PD_TRK on the way. The tree builder then builds a tree below each tap, and the taps
# are balanced to the latest of them by buffers at their inputs.

proc trunk_cell {master name x y {domain PD_AO}} {
  global switched_prefix
  set block [ord::get_db_block]
  if {$domain eq "PD_TRK"} {
    set name $switched_prefix$name
  }
  set scale [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [unique_name $name]]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $scale - $width / 2)}] [expr {round($y * $scale - $height / 2)}]
  $inst setPlacementStatus PLACED
  set_domain $inst $domain
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [unique_name $name]]
  $net setSigType CLOCK
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The tree builder and the legalizer keep new cells out of the west group's box, so the leaves of
# the west column's registers stood above and below it, up to 500 um from their registers. The
# group is lifted while the tree is built and made again after, with the same cells.
proc lift_west_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup WEST]
  set region [$block findRegion WEST]
  set box [lindex [$region getBoundaries] 0]
  set members [lmap inst [$group getInsts] {$inst getName}]
  set kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getRegionType] $members]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  return $kept
}

proc restore_west_group {kept} {
  set block [ord::get_db_block]
  lassign $kept x0 y0 x1 y1 type members
  set region [odb::dbRegion_create $block WEST]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region WEST]
  foreach name $members {
    $group addInst [$block findInst $name]
  }
}

proc build_clock_trunk {} {
  global trunk_root_master trunk_tap_master trunk_ndr clock_gate_instance
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set clock [$block findNet clk]
  set switched [lindex [[$block findRegion PD_TRK] getBoundaries] 0]
  set core [$block getCoreArea]
  set west_x [expr {([$core xMin] + [$switched xMin]) / 2.0 / $scale}]
  set east_x [expr {([$switched xMax] + [$core xMax]) / 2.0 / $scale}]

  # the trunk runs at the height of the clock port
  set port_box [[lindex [[lindex [$clock getBTerms] 0] getBPins] 0] getBBox]
  set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $scale}]

  # sinks: always-on registers by column; the clock gate keeps its own input
  set gate [$block findInst $clock_gate_instance]
  set west_loads {}
  set east_loads {}
  foreach iterm [$clock getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $gate} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] > [$switched xMax]} {
      lappend east_loads $iterm
    } else {
      lappend west_loads $iterm
    }
  }

  set root [trunk_cell $trunk_root_master clock_trunk_root $west_x $trunk_y]
  [$root findITerm A] connect $clock
  set trunk [trunk_net clock_trunk]
  [$root findITerm X] connect $trunk

  set west_tap [trunk_cell $trunk_tap_master clock_tap_west $west_x [expr {$trunk_y - 10.0}]]
  [$west_tap findITerm A] connect $trunk
  set west_net [trunk_net clock_tap_west]
  [$west_tap findITerm X] connect $west_net
  move_loads $west_loads $west_net

  set east_tap [trunk_cell $trunk_tap_master clock_tap_east $east_x $trunk_y]
  [$east_tap findITerm A] connect $trunk
  set east_net [trunk_net clock_tap_east]
  [$east_tap findITerm X] connect $east_net
  move_loads $east_loads $east_net

  # the clock gate moves to the edge of PD_TRK beside the root, in the central band
  set gate_clock [$gate findITerm CLK]
  set held [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate_clock disconnect
  $gate_clock connect $trunk
  $gate setDoNotTouch $held
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {[$switched xMin] - round(8.0 * $scale) - $width}] [expr {round(($trunk_y + 10.0) * $scale)}]
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK

  foreach inst [list $root $west_tap $east_tap] {
    $inst setDoNotTouch 1
  }
  $trunk setDoNotTouch 1
  create_ndr -name $trunk_ndr -spacing *2
  assign_ndr -ndr $trunk_ndr -net [$trunk getName]
  puts [format "trunk: root at %.0f %.0f um, east tap at %.0f um, %d west and %d east sinks" \
    $west_x $trunk_y $east_x [llength $west_loads] [llength $east_loads]]
  return [list [$west_tap findITerm A] [$east_tap findITerm A]]
}

# The PD_TRK tree of the tree builder ran its upper levels across the macro rows, and their routed
# wires came out far longer than estimated. Its taps stand instead in the channels between the
# macro rows, at the corridors between the macros. A spine buffer at the west end of the widest
# channel drives a buffer at each corridor along that channel, and each of these drives the taps up
# and down its corridor. Each sink goes to the nearest tap of its own channel, a memory by the place
# of its clock pin.
proc switched_channels {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set bottoms [lsort -integer [dict keys $rows]]
  set channels {}
  for {set i 0} {$i + 1 < [llength $bottoms]} {incr i} {
    set top [tcl::mathfunc::max {*}[lmap macro [dict get $rows [lindex $bottoms $i]] {lindex $macro 2}]]
    lappend channels [list $top [lindex $bottoms [expr {$i + 1}]]]
  }
  set macros [lsort -integer -index 0 [dict get $rows [lindex $bottoms 0]]]
  set corridors {}
  for {set i 0} {$i + 1 < [llength $macros]} {incr i} {
    lappend corridors [expr {([lindex $macros $i 1] + [lindex $macros [expr {$i + 1}] 0]) / 2}]
  }
  return [list $channels $corridors]
}

# the channel that holds a height, else the nearest by its edges
proc channel_of {y channels} {
  set best 0
  set distance {}
  for {set i 0} {$i < [llength $channels]} {incr i} {
    lassign [lindex $channels $i] low high
    if {$y >= $low && $y <= $high} {
      return $i
    }
    set gap [expr {min(abs($y - $low), abs($y - $high))}]
    if {$distance eq "" || $gap < $distance} {
      set best $i
      set distance $gap
    }
  }
  return $best
}

proc nearest {value centres} {
  set best 0
  for {set i 1} {$i < [llength $centres]} {incr i} {
    if {abs($value - [lindex $centres $i]) < abs($value - [lindex $centres $best])} {
      set best $i
    }
  }
  return $best
}

proc build_switched_trunk {} {
  global trunk_root_master trunk_tap_master trunk_ndr clock_gate_instance
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set gated [[[$block findInst $clock_gate_instance] findITerm GCLK] getNet]
  set switched [lindex [[$block findRegion PD_TRK] getBoundaries] 0]
  lassign [switched_channels] channels corridors
  set middles [lmap channel $channels {expr {([lindex $channel 0] + [lindex $channel 1]) / 2}}]
  set widest 0
  foreach channel $channels {
    set widest [expr {max($widest, [lindex $channel 1] - [lindex $channel 0])}]
  }
  set spine_y [lindex $middles [lsearch [lmap channel $channels {expr {[lindex $channel 1] - [lindex $channel 0]}}] $widest]]

  # sinks by channel and corridor
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [list [channel_of $y $channels] [nearest $x $corridors]] $iterm
  }

  set gate_y [expr {[[[$block findInst $clock_gate_instance] getBBox] yMin] / double($scale)}]
  set spine_root [trunk_cell $trunk_root_master clock_spine [expr {[$switched xMin] / double($scale) + 12.0}] $gate_y PD_TRK]
  [$spine_root findITerm A] connect $gated
  set spine [trunk_net ${::switched_prefix}clock_spine]
  [$spine_root findITerm X] connect $spine
  set trunk_nets [list $spine]
  set columns [dict create]
  set inputs {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key channel corridor
    set x [expr {[lindex $corridors $corridor] / double($scale)}]
    set y [expr {[lindex $middles $channel] / double($scale)}]

    # one column buffer a corridor, on the spine, drives the taps of that corridor
    if {![dict exists $columns $corridor]} {
      set column [trunk_cell $trunk_root_master clock_column_$corridor $x [expr {$spine_y / double($scale) - 10.0}] PD_TRK]
      [$column findITerm A] connect $spine
      set column_net [trunk_net ${::switched_prefix}clock_column_$corridor]
      [$column findITerm X] connect $column_net
      $column setDoNotTouch 1
      dict set columns $corridor $column_net
      lappend trunk_nets $column_net
    }
    set tap [trunk_cell $trunk_tap_master clock_tap_${channel}_$corridor $x $y PD_TRK]
    [$tap findITerm A] connect [dict get $columns $corridor]
    set net [trunk_net ${::switched_prefix}clock_tap_${channel}_$corridor]
    [$tap findITerm X] connect $net
    move_loads [dict get $groups $key] $net
    $tap setDoNotTouch 1
    lappend inputs [$tap findITerm A]
    puts [format "trunk: PD_TRK tap at %.0f %.0f um, %d sinks" $x $y [llength [dict get $groups $key]]]
  }
  $spine_root setDoNotTouch 1
  foreach net $trunk_nets {
    $net setDoNotTouch 1
    assign_ndr -ndr $trunk_ndr -net [$net getName]
  }
  return $inputs
}

# the nets whose trees the tree builder builds
proc tap_nets {inputs} {
  return [lmap input $inputs {[tap_output $input] getName}]
}

# register clock pins below a clock net, through the tree's buffers; memories are left out
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend sinks $iterm
    } elseif {[[$iterm getInst] getFirstOutput] ne "NULL"} {
      set sinks [concat $sinks [clock_sinks [[[$iterm getInst] getFirstOutput] getNet]]]
    }
  }
  return $sinks
}

proc tap_output {input} {
  return [[[$input getInst] findITerm X] getNet]
}

proc tap_means {inputs} {
  set means {}
  foreach input $inputs {
    set values [lmap sink [clock_sinks [tap_output $input]] {
      set name [string map {\\ {} [ \\[ ] \\]} [[$sink getInst] getName]]
      get_property [get_pins $name/[[$sink getMTerm] getName]] arrival_max_rise
    }]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# One buffer at the input of each tap that comes at least half a buffer's delay before the target.
proc pad_early_taps {inputs means target} {
  global trunk_pad_master switched_prefix
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set padded 0
  foreach input $inputs mean $means {
    if {$target - $mean < 0.06} {
      continue
    }
    set inst [$input getInst]
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}]]
    set name [string map {\\ {} [ \\[ ] \\]} [$inst getName]]
    set net [$input getNet]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set buffer [insert_buffer -load_pins [get_pins $name/[[$input getMTerm] getName]] -buffer_cell $trunk_pad_master \
      -location $location -buffer_name clock_pad -net_name clock_pad]
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
    set domain [domain_of $inst]
    set_domain $buffer $domain
    $buffer rename [unique_name [expr {$domain eq "PD_TRK" ? "${switched_prefix}clock_pad" : "clock_pad"}]]
    $buffer setDoNotTouch 1
    incr padded
  }
  return $padded
}

# Buffers at the inputs of the earlier taps, one a round, until each is within half a buffer's
# delay of the latest tap as the tree builder left it.
proc balance_clock_taps {inputs} {
  global trunk_pad_rounds
  set added 0
  set target {}
  for {set round 0} {$round < $trunk_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set means [tap_means $inputs]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$means]
    }
    puts "trunk: tap means [lmap m $means {format %.3f $m}] ns"
    set padded [pad_early_taps $inputs $means $target]
    if {$padded == 0} {
      break
    }
    incr added $padded
  }
  return $added
}

# the tap inputs of a built trunk, found by name
proc trunk_tap_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)clock_tap_[^/]*$} [$inst getName]]} {
      lappend inputs [$inst findITerm A]
    }
  }
  return $inputs
}
