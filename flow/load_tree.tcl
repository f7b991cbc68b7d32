# Buffer trees for the always-on nets with the most loads.
#
# The always-on rows form a U round PD_TRK: the west column, the south band and the east column.
# A net that reaches all three, such as the synchronized reset, has loads up to 5 mm apart along
# the U, and no buffer may stand in PD_TRK on the way. Repair buffers such a net along its Steiner
# tree, which then runs as one chain past every load: on the first routed layout the reset reached
# the configuration registers, 50 um from its driver, through 60 buffers (recovery -4.62 ns at
# slow). A tree by plain clustering fared no better: its upper branches crossed PD_TRK in single
# hops of 2 to 3 mm.
#
# Here each net gets a spine of buffers along the middle of the U, one every tree_spine_pitch,
# running both ways from the driver. The loads are cut into clusters along the U, each with a
# leaf buffer at its centre, and every leaf buffer hangs on the nearest spine buffer, through
# branch buffers where a node would drive more than the cells' fanout limit. No load is then more
# than the spine buffers between it and the driver, a branch or two and one leaf away. The buffers
# and their nets are kept as built.

# the U's middle lines, in microns: west column x, south band y, east column x, and the top
proc u_frame {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set box [lindex [[$block findRegion PD_TRK] getBoundaries] 0]
  set core [$block getCoreArea]
  set frame [dict create]
  dict set frame x0 [expr {double([$box xMin]) / $scale}]
  dict set frame x1 [expr {double([$box xMax]) / $scale}]
  dict set frame y0 [expr {double([$box yMin]) / $scale}]
  dict set frame west [expr {([$core xMin] + [$box xMin]) / 2.0 / $scale}]
  dict set frame east [expr {([$box xMax] + [$core xMax]) / 2.0 / $scale}]
  dict set frame band [expr {([$core yMin] + [$box yMin]) / 2.0 / $scale}]
  dict set frame top [expr {double([$core yMax]) / $scale}]
  return $frame
}

# distance along the U from the top of the west column
proc u_position {frame x y} {
  dict with frame {
    set down [expr {$top - $band}]
    set across [expr {$east - $west}]
    if {$y >= $y0 && $x <= $x0} {
      return [expr {$top - $y}]
    }
    if {$y >= $y0 && $x >= $x1} {
      return [expr {$down + $across + ($y - $band)}]
    }
    set x [expr {min(max($x, $west), $east)}]
    return [expr {$down + ($x - $west)}]
  }
}

# the point on the U's middle line at a distance along it
proc u_point {frame s} {
  dict with frame {
    set down [expr {$top - $band}]
    set across [expr {$east - $west}]
    if {$s <= $down} {
      return [list $west [expr {$top - $s}]]
    }
    if {$s <= $down + $across} {
      return [list [expr {$west + $s - $down}] $band]
    }
    return [list $east [expr {min($band + $s - $down - $across, $top)}]]
  }
}

# a buffer that takes the given load pins off their net, centred at x and y in microns
proc tree_buffer {net master_name name_base x y loads} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_load_buffer $net $master_name $name_base $loads]
  set master [$buffer getMaster]
  $buffer setLocation [expr {round(($x - [$master getWidth] / 2.0 / $scale) * $scale)}] \
    [expr {round(($y - [$master getHeight] / 2.0 / $scale) * $scale)}]
  $buffer setPlacementStatus PLACED
  set_domain $buffer PD_AO
  return $buffer
}

# the mean s, x and y of points {s x y pin}
proc centre_of {points} {
  set n [llength $points]
  return [lmap i {0 1 2} {expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p $i}]] / $n}}]
}

proc inst_centre {inst} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# The spine starts where the net's signal comes from. A buffer or inverter that drives the net is
# placed by its loads, which can put it at the far side of the U: it moves to the cell that drives
# it, back to the first cell with more than one input.
proc tree_root {inst} {
  set chain {}
  while {![$inst isDoNotTouch] && ![[$inst getMaster] isSequential]} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set source [net_driver [[lindex $inputs 0] getNet]]
    if {$source eq "NULL"} {
      break
    }
    lappend chain $inst
    set inst [$source getInst]
  }
  set origin [$inst getLocation]
  foreach cell $chain {
    $cell setLocation {*}$origin
  }
  return [inst_centre $inst]
}

# one spine and its leaves on one net; returns the number of buffers built
proc build_load_tree {net} {
  global tree_leaf_loads tree_leaf_span tree_spine_pitch tree_leaf_master tree_spine_master tree_root_master tree_max_fanout
  set frame [u_frame]
  set base tree_[string map {/ _ \[ _ \] _ \\ {}} [$net getName]]

  # loads held as they are (clamps, split buffers) stay on the driver's net
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lassign [inst_centre [$iterm getInst]] x y
      lappend points [list [u_position $frame $x $y] $x $y $iterm]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength $points] == 0} {
    return 0
  }
  set origin [tree_root [$driver getInst]]
  set driver_s [u_position $frame {*}$origin]

  # leaf clusters: runs along the U of at most tree_leaf_loads loads over at most tree_leaf_span
  set clusters {}
  set cluster {}
  foreach point [lsort -real -index 0 $points] {
    if {[llength $cluster] && ([llength $cluster] >= $tree_leaf_loads || [lindex $point 0] - [lindex $cluster 0 0] > $tree_leaf_span)} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $point
  }
  lappend clusters $cluster

  # each leaf hangs on a spine node: 0 is the root, k > 0 lies k pitches on along the U, k < 0 back
  set hangers [dict create]
  set built {}
  foreach cluster $clusters {
    lassign [centre_of $cluster] s x y
    lassign [always_on_place $frame $x $y] x y
    set leaf [tree_buffer $net $tree_leaf_master ${base}_leaf $x $y [lmap p $cluster {lindex $p 3}]]
    lappend built $leaf
    set node [expr {round(($s - $driver_s) / $tree_spine_pitch)}]
    dict lappend hangers $node [list $s $x $y [$leaf findITerm A]]
  }

  # spine nodes from the far ends inwards, so that each drives its leaves and the next node out
  set nodes [dict keys $hangers]
  set root_loads {}
  foreach direction {1 -1} {
    set far [expr {$direction > 0 ? max(0, [tcl::mathfunc::max {*}$nodes]) : min(0, [tcl::mathfunc::min {*}$nodes])}]
    set outer {}
    for {set k $far} {$k != 0} {incr k [expr {-$direction}]} {
      set loads [expr {[dict exists $hangers $k] ? [dict get $hangers $k] : {}}]
      set room [expr {$tree_max_fanout - ($outer ne "")}]
      set loads [tree_fanout $frame $net $loads $room ${base}_branch built]
      if {$outer ne ""} {
        lappend loads $outer
      }
      if {[llength $loads] == 0} {
        continue
      }
      set node_s [expr {$driver_s + $k * $tree_spine_pitch}]
      lassign [u_point $frame $node_s] x y
      set node [tree_buffer $net $tree_spine_master ${base}_spine $x $y [lmap p $loads {lindex $p 3}]]
      lappend built $node
      set outer [list $node_s $x $y [$node findITerm A]]
    }
    if {$outer ne ""} {
      lappend root_loads $outer
    }
  }

  # a root buffer at the signal's origin drives the first spine nodes and the leaves beside it
  set loads [expr {[dict exists $hangers 0] ? [dict get $hangers 0] : {}}]
  set loads [concat [tree_fanout $frame $net $loads [expr {$tree_max_fanout - [llength $root_loads]}] ${base}_branch built] $root_loads]
  lassign $origin x y
  lappend built [tree_buffer $net $tree_root_master ${base}_root $x $y [lmap p $loads {lindex $p 3}]]

  # Repair would buffer these nets again from Steiner points inside PD_TRK, and the legalizer
  # then takes those buffers to the nearest always-on rows, which can be 3 mm away.
  foreach buffer $built {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  return [llength $built]
}

# Loads {s x y pin} of one node, in the U of the given frame, cut to at most room: runs of tree_max_fanout along the U each
# get a branch buffer at their centre, until few enough are left. The new buffers are added to
# the list named by built_name.
proc tree_fanout {frame net loads room base built_name} {
  global tree_max_fanout tree_spine_master
  upvar $built_name built
  set room [expr {max($room, 1)}]
  while {[llength $loads] > $room} {
    set sorted [lsort -real -index 0 $loads]
    set loads {}
    for {set i 0} {$i < [llength $sorted]} {incr i $tree_max_fanout} {
      set group [lrange $sorted $i [expr {$i + $tree_max_fanout - 1}]]
      if {[llength $group] == 1} {
        lappend loads [lindex $group 0]
        continue
      }
      lassign [centre_of $group] s x y
      lassign [always_on_place $frame $x $y] x y
      set branch [tree_buffer $net $tree_spine_master $base $x $y [lmap p $group {lindex $p 3}]]
      lappend built $branch
      lappend loads [list $s $x $y [$branch findITerm A]]
    }
  }
  return $loads
}

# a place in always-on rows near the given point, in microns
proc always_on_place {frame x y} {
  global tree_edge_clearance
  dict with frame {
    if {$x <= $x0 || $x >= $x1 || $y <= $y0} {
      return [list $x $y]
    }
    set sides [list [list [expr {$x - $x0}] [list [expr {$x0 - $tree_edge_clearance}] $y]] \
                 [list [expr {$x1 - $x}] [list [expr {$x1 + $tree_edge_clearance}] $y]] \
                 [list [expr {$y - $y0}] [list $x [expr {$y0 - $tree_edge_clearance}]]]]
  }
  return [lindex [lsort -real -index 0 $sides] 0 1]
}

# the always-on signal nets over the load limit, with no load in PD_TRK and no port
proc build_load_trees {} {
  global tree_min_loads
  set block [ord::get_db_block]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    if {[net_driver $net] eq "NULL" || [driver_domain $net] ne "PD_AO"} {
      continue
    }
    set loads 0
    set switched 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[domain_of [$iterm getInst]] ne "PD_AO"} {
          set switched 1
        }
      }
    }
    if {$loads > $tree_min_loads && !$switched} {
      lappend chosen [list $net $loads]
    }
  }
  set total 0
  foreach entry $chosen {
    lassign $entry net loads
    set built [build_load_tree $net]
    puts "load tree: [$net getName] with $loads loads, $built buffers"
    incr total $built
  }
  return $total
}
