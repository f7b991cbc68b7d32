# Spare cell groups for metal-only changes: a grid of groups over each domain's rows, every
# input tied low by a tie cell of the group, every output open.

# points of a columns x rows grid over a box
proc spare_points {box columns rows} {
  lassign $box x0 y0 x1 y1
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $points
}

# free row area in square bins of the given size, as {x y area} at each bin's centre: the rows'
# area less that of the placed cells whose centres fall in the bin
proc free_bins {size} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $micron / $size)}]
    set height [expr {[$box dy] / $micron}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($column + 1) * $size * $micron}]} {
      set column [expr {int($x / $micron / $size)}]
      set end [expr {min([$box xMax], ($column + 1) * $size * $micron)}]
      if {![dict exists $free "$column $y"]} {
        dict set free "$column $y" 0.0
      }
      dict set free "$column $y" [expr {[dict get $free "$column $y"] + ($end - $x) / $micron * $height}]
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {int(([$box xMin] + [$box xMax]) / 2 / $micron / $size)}] [expr {int(([$box yMin] + [$box yMax]) / 2 / $micron / $size)}]"
    if {[dict exists $free $key]} {
      dict set free $key [expr {[dict get $free $key] - [$box dx] * [$box dy] / $micron / $micron}]
    }
  }
  set bins {}
  dict for {key area} $free {
    lassign $key column row
    lappend bins [list [expr {($column + 0.5) * $size}] [expr {($row + 0.5) * $size}] $area]
  }
  return $bins
}

# The grid points fall on macros and on crowded rows, so each group goes to the nearest bin of
# its domain that has room for it, and takes that room.
proc spare_sites {points box bins need} {
  lassign $box x0 y0 x1 y1
  set sites {}
  foreach point $points {
    lassign $point x y
    set best -1
    set best_distance 0.0
    for {set i 0} {$i < [llength $bins]} {incr i} {
      lassign [lindex $bins $i] bx by area
      if {$area < $need || $bx < $x0 || $bx > $x1 || $by < $y0 || $by > $y1} {
        continue
      }
      set distance [expr {hypot($bx - $x, $by - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "spares: no bin with [format %.0f $need] um2 free near $point"
    }
    lassign [lindex $bins $best] bx by area
    lset bins $best [list $bx $by [expr {$area - $need}]]
    lappend sites [list $bx $by]
  }
  return $sites
}

# one group: its cells at one point, inputs tied in order, at most tree_max_fanout pins a tie
proc make_spare_group {prefix index point domain} {
  global spare_mix spare_tie_master tree_max_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set base [format "%sspare_g%03d" $prefix $index]
  lassign $point x y
  set cells {}
  set inputs {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${base}_${kind}_$k]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  set ties {}
  set tie_master [$db findMaster $spare_tie_master]
  for {set first 0} {$first < [llength $inputs]} {incr first $tree_max_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${base}_tielo_[llength $ties]]
    set net [odb::dbNet_create $block ${base}_tielo_[llength $ties]_net]
    [$tie getFirstOutput] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tree_max_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  foreach inst [concat $cells $ties] {
    set_domain $inst $domain
  }
  place_in_gaps [concat $cells $ties] [dbu $x] [dbu $y] [expr {$domain eq "PD_TRK"}]
  return [list $cells $ties]
}

# occupied spans of every row, by the row's lower edge
proc row_spans {} {
  set block [ord::get_db_block]
  set ::spare_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  }
  set ::spare_spans [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::spare_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Each cell, widest first, takes the free span nearest the group's point that fits it, on the
# sites of its row; the search widens until every cell has a place.
proc place_in_gaps {cells x y switched} {
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion PD_TRK] getBoundaries] 0]
  set reach [dbu 40]
  set cells [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set window $reach} {!$placed && $window < [dbu 2000]} {set window [expr {$window * 2}]} {
      set best {}
      dict for {row_y segments} $::spare_rows {
        if {abs($row_y - $y) > $window} {
          continue
        }
        set taken [lsort -integer -index 0 [expr {[dict exists $::spare_spans $row_y] ? [dict get $::spare_spans $row_y] : {}}]]
        foreach segment $segments {
          lassign $segment row_x0 row_x1 orient pitch
          if {$row_x1 < $x - $window || $row_x0 > $x + $window} {
            continue
          }
          set inside [expr {$row_x0 >= [$fence xMin] && $row_x1 <= [$fence xMax] && $row_y >= [$fence yMin] && $row_y < [$fence yMax]}]
          if {$inside != $switched} {
            continue
          }
          set start $row_x0
          foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
            lassign $span span_x0 span_x1
            if {$span_x1 <= $start} {
              continue
            }
            set end [expr {min($span_x0, $row_x1)}]
            if {$end - $start >= $width} {
              set want [expr {max($start, min($x - $width / 2, $end - $width))}]
              set site [expr {$row_x0 + (($want - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
              if {$site + $width > $end} {
                set site [expr {$row_x0 + (($want - $row_x0) / $pitch) * $pitch}]
              }
              if {$site >= $start && $site + $width <= $end} {
                set distance [expr {abs($site + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                  set best [list $distance $site $row_y $orient]
                }
              }
            }
            set start [expr {max($start, $span_x1)}]
            if {$start >= $row_x1} {
              break
            }
          }
        }
      }
      if {$best ne ""} {
        lassign $best distance site row_y orient
        $inst setOrient $orient
        $inst setLocation $site $row_y
        $inst setPlacementStatus PLACED
        dict lappend ::spare_spans $row_y [list $site [expr {$site + $width}]]
        set placed 1
      }
    }
    if {!$placed} {
      error "spares: no room for [plain_name $inst]"
    }
  }
}

# area of one group with its ties
proc spare_group_area {} {
  global spare_mix spare_tie_master tree_max_fanout
  set db [ord::get_db]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set area 0.0
  set inputs 0
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / $micron / $micron}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  set tie [$db findMaster $spare_tie_master]
  set ties [expr {($inputs + $tree_max_fanout - 1) / $tree_max_fanout}]
  return [expr {$area + $ties * [$tie getWidth] * [$tie getHeight] / $micron / $micron}]
}

proc insert_spares {} {
  global spare_trk_grid spare_ao_west spare_ao_east spare_ao_south switched_prefix
  global spare_bin spare_room
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach name {PD_TRK AO_WEST AO_EAST AO_SOUTH WEST} {
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    dict set boxes $name [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  }

  # groups by domain: a grid over PD_TRK, and along each always-on column and the south band
  set bins [free_bins $spare_bin]
  set need [expr {$spare_room * [spare_group_area]}]
  set plan {}
  lappend plan PD_TRK [spare_sites [spare_points [dict get $boxes PD_TRK] {*}$spare_trk_grid] [dict get $boxes PD_TRK] $bins $need]
  foreach {name columns rows} [list AO_WEST 1 $spare_ao_west AO_EAST 1 $spare_ao_east AO_SOUTH $spare_ao_south 1] {
    lappend ao_sites {*}[spare_sites [spare_points [dict get $boxes $name] $columns $rows] [dict get $boxes $name] $bins $need]
  }
  lappend plan PD_AO $ao_sites

  set spares {}
  set ties {}
  row_spans
  set west_group [$block findGroup WEST]
  lassign [dict get $boxes WEST] wx0 wy0 wx1 wy1
  set index 0
  foreach {domain points} $plan {
    set prefix [expr {$domain eq "PD_TRK" ? $switched_prefix : ""}]
    foreach point $points {
      lassign [make_spare_group $prefix $index $point $domain] cells group_ties
      foreach inst [concat $cells $group_ties] {
        lassign [$inst getLocation] x y
        set x [expr {$x / double($micron)}]
        set y [expr {$y / double($micron)}]
        if {$domain eq "PD_AO" && $x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1} {
          $west_group addInst $inst
        }
      }
      lappend spares {*}$cells
      lappend ties {*}$group_ties
      incr index
    }
  }
  connect_supplies

  # only the new cells move while they are legalized
  set new [dict create]
  foreach inst [concat $spares $ties] {
    dict set new [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # kept in place and as they are by every later stage; the flops stay free of dont-touch,
  # which stops the clock tree builder
  foreach inst [concat $spares $ties] {
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return [list $spares $ties]
}

# name, cell, domain and placement of every spare, ties left out, orientations as in DEF
proc write_spare_table {spares path} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  set channel [open $path w]
  puts $channel "name,cell,domain,x_um,y_um,orientation"
  foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $channel [format "%s,%s,%s,%.2f,%.2f,%s" [plain_name $inst] [[$inst getMaster] getName] [domain_of $inst] \
      [expr {$x / double($micron)}] [expr {$y / double($micron)}] [dict get $orientations [$inst getOrient]]]
  }
  close $channel
}
