set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign $switched_box switched_x0 switched_y0 switched_x1 switched_y1
set low [expr {$core_y0 - $domain_rail_margin}]
set high [expr {$core_y1 + $domain_rail_margin}]
set edge_low [expr {$switched_y0 - $domain_rail_margin}]
set edge_high [expr {$core_y0 + $ao_south_rows * $row_height + $domain_rail_margin}]
set west_box [list $core_x0 $low [expr {$switched_x0 - $domain_gap}] $high]
set east_box [list [expr {$switched_x1 + $domain_gap}] $low $core_x1 $high]
set south_box [list [expr {$switched_x0 - $domain_gap}] $low [expr {$switched_x1 + $domain_gap}] $edge_high]
set switched_grid_box [list $switched_x0 $edge_low $switched_x1 $high]

foreach net {VDD_AO VDD_TRK VSS} {
  [$block findNet $net] setSpecial
}
set_voltage_domain -power VDD_AO -ground VSS
foreach {name box} [list AO_WEST $west_box AO_EAST $east_box AO_SOUTH $south_box] {
  make_region $name $box
  set_voltage_domain -name $name -region $name -power VDD_AO -ground VSS
}
set_voltage_domain -name PD_TRK -region PD_TRK -power VDD_TRK -ground VSS

# metal5 straps follow one pattern of centres over the whole die, so the VSS straps of both
# domains line up and VDD_AO and VDD_TRK straps face each other across the domain gaps; the
# phase keeps each strap clear of the edge between the south band and PD_TRK
set m5_power_centre [expr {$core_y0 + $m5_phase}]
proc metal5 {grid box width} {
  global switched_m5_pitch m5_power_centre
  set y0 [lindex $box 1]
  set pitch $switched_m5_pitch
  set power [expr {fmod($m5_power_centre - $y0 + 10 * $pitch, $pitch)}]
  set ground [expr {fmod($power + $pitch / 2, $pitch)}]
  set first [expr {$power < $ground ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid $grid -layer Metal5 -width $width -pitch $pitch \
    -offset [expr {min($power, $ground)}] -spacing [expr {$pitch / 2 - $width}] -starts_with $first
}

# stripe offsets give the centre of the first strap
# topmetal1 pairs with metal4 under them: the rails reach metal5 and topmetal1 through metal4,
# since the grid makes no stacked via through metal5 straps of its own
proc vertical_pairs {grid offset width spacing pitch extend {topmetal 1}} {
  global m4_width
  set extension [expr {$extend ? "-extend_to_boundary" : ""}]
  if {$topmetal} {
    add_pdn_stripe -grid $grid -layer TopMetal1 -width $width -pitch $pitch -offset $offset \
      -spacing $spacing -starts_with POWER {*}$extension
  }
  add_pdn_stripe -grid $grid -layer Metal4 -width $m4_width -pitch $pitch \
    -offset $offset -spacing [expr {$width + $spacing - $m4_width}] -starts_with POWER
}

proc connects {grid} {
  add_pdn_connect -grid $grid -layers {Metal1 Metal4}
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# switched domain: pairs of VDD_TRK and VSS straps run from edge to edge, taps on some of them
set pair_width [expr {2 * $switched_tm1_width + $switched_tm1_spacing}]
set switched_width [expr {$switched_x1 - $switched_x0}]
set pair_count [expr {int(($switched_width - $pair_width) / $switched_tm1_pitch) + 1}]
set switched_offset [expr {($switched_width - ($pair_count - 1) * $switched_tm1_pitch - $pair_width + $switched_tm1_width) / 2}]
define_pdn_grid -name switched_grid -voltage_domains {PD_TRK}
add_pdn_stripe -grid switched_grid -layer Metal1 -width $rail_width -followpins
metal5 switched_grid $switched_grid_box $switched_m5_width
vertical_pairs switched_grid $switched_offset $switched_tm1_width $switched_tm1_spacing $switched_tm1_pitch 1
connects switched_grid

# south band: metal4 pairs at a fine pitch and at both ends, since the band's upper rows reach its
# VDD_AO strip only through them; the band's topmetal1 runs along it and is drawn after the grid
set south_pair [expr {2 * $ao_tm1_width + $ao_tm1_spacing}]
set south_offset [expr {$domain_gap + $switched_offset - $switched_tm1_width / 2 + $pair_width + ($switched_tm1_pitch - $pair_width - $south_pair + $ao_tm1_width) / 2}]
define_pdn_grid -name south_grid -voltage_domains {AO_SOUTH}
add_pdn_stripe -grid south_grid -layer Metal1 -width $rail_width -followpins
metal5 south_grid $south_box $south_m5_width
vertical_pairs south_grid $south_offset $ao_tm1_width $ao_tm1_spacing $south_m4_pitch 0 0
set band_width [expr {[lindex $south_box 2] - [lindex $south_box 0]}]
foreach end [list [expr {$ao_tm1_width / 2 + 10}] [expr {$band_width - $south_pair + $ao_tm1_width / 2 - 10}]] {
  add_pdn_stripe -grid south_grid -layer Metal4 -width $m4_width -offset $end \
    -spacing [expr {$ao_tm1_width + $ao_tm1_spacing - $m4_width}] -pitch $switched_tm1_pitch -number_of_straps 1 -starts_with POWER
}
connects south_grid

# VDD_TRK taps over the middle third, on the pairs nearest 7/18, 9/18 and 11/18 of the width;
# the VSS strap of each tapped pair also crosses the band in the band's own grid, so the band
# takes VSS straight from the south taps
set die_width [expr {$die_x1 - $die_x0}]
set tapped_pairs {}
for {set i 0} {$i < $trk_tap_count} {incr i} {
  set target [expr {$die_width * (7.0 + 2 * $i) / 18}]
  set pair [expr {round(($target - $switched_x0 - $switched_offset) / $switched_tm1_pitch)}]
  set centre [expr {$switched_x0 + $switched_offset + $pair * $switched_tm1_pitch}]
  if {$centre < $die_width / 3 || $centre > 2 * $die_width / 3} {
    error "pdn: no VDD_TRK strap near [format %.0f $target] um in the middle third"
  }
  lappend tapped_pairs $centre
  set ground [expr {$centre + $switched_tm1_width + $switched_tm1_spacing}]
  add_pdn_stripe -grid south_grid -layer TopMetal1 -nets VSS -width $switched_tm1_width \
    -offset [expr {$ground - [lindex $south_box 0]}] -pitch $switched_tm1_pitch -number_of_straps 1
}

# always-on columns
foreach {name box} [list west_grid $west_box east_grid $east_box] domain {AO_WEST AO_EAST} {
  set column [expr {[lindex $box 2] - [lindex $box 0]}]
  set count [expr {int(($column - $south_pair) / $ao_tm1_pitch) + 1}]
  set offset [expr {($column - ($count - 1) * $ao_tm1_pitch - $south_pair + $ao_tm1_width) / 2}]
  define_pdn_grid -name $name -voltage_domains [list $domain]
  add_pdn_stripe -grid $name -layer Metal1 -width $rail_width -followpins
  metal5 $name $box $ao_m5_width
  vertical_pairs $name $offset $ao_tm1_width $ao_tm1_spacing $ao_tm1_pitch 1
  connects $name
}

# memories: the switched metal5 straps cross their metal4 supply pins
define_pdn_grid -macro -name macro_grid -voltage_domains {PD_TRK} -cells $macro_masters -halo 2 -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}

pdngen -dont_add_pins -failed_via_report $stage_dir/failed_vias.rpt

# the grid trims each strap to its last via, so the metal5 straps of the columns, the south
# band and PD_TRK are joined again where they meet across a domain edge
set metal5 [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
proc layer_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc bridge {net edges} {
  global metal5
  set boxes [lsort -integer -index 0 [layer_boxes $net $metal5]]
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach edge $edges {
    foreach left $boxes {
      lassign $left lx0 ly0 lx1 ly1
      if {$lx1 >= $edge} continue
      set best {}
      foreach right $boxes {
        lassign $right rx0 ry0 rx1 ry1
        if {$rx0 <= $edge || $ry1 <= $ly0 || $ry0 >= $ly1} continue
        if {$best eq "" || $rx0 < [lindex $best 0]} {
          set best $right
        }
      }
      if {$best eq ""} continue
      lassign $best rx0 ry0 rx1 ry1
      set nearer 1
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox1 > $lx1 && $ox1 < $edge && $oy1 > $ly0 && $oy0 < $ly1} {
          set nearer 0
        }
      }
      if {!$nearer || $rx0 - $lx1 > [dbu 400]} continue
      odb::dbSBox_create $wire $metal5 $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}] STRIPE
      incr count
    }
  }
  return $count
}

set ao_edges [list [dbu [expr {$switched_x0 - $domain_gap / 2}]] [dbu [expr {$switched_x1 + $domain_gap / 2}]]]
set switched_edges [list [dbu $switched_x0] [dbu $switched_x1]]
set bridges [bridge [$block findNet VSS] [concat $ao_edges $switched_edges]]
incr bridges [bridge [$block findNet VDD_AO] $ao_edges]
puts "pdn: $bridges metal5 bridges across domain edges"

# taps: topmetal1 pins at the die edge on the extended straps
proc strap_at {net x_low x_high} {
  global topmetal1 die_y1
  set found {}
  foreach box [layer_boxes $net $topmetal1] {
    lassign $box x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    if {$y1 >= [dbu $die_y1] && $centre >= $x_low && $centre <= $x_high} {
      lappend found [list $centre $x0 $x1 $y0]
    }
  }
  return [lsort -integer -index 0 -unique $found]
}

# a tap strap that stops short of the south edge is carried across the south band
proc add_tap {net x0 x1 y_start} {
  global block topmetal1 tap_depth die_y1 taps
  if {$y_start > 0} {
    odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $topmetal1 $x0 0 $x1 $y_start STRIPE
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  foreach {y0 y1} [list 0 [dbu $tap_depth] [expr {[dbu $die_y1] - [dbu $tap_depth]}] [dbu $die_y1]] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal1 $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    lappend taps [list [$net getName] $x0 $y0 $x1 $y1]
  }
}

set taps {}
set vss [$block findNet VSS]
set power_straps [strap_at [$block findNet VDD_TRK] 0 [dbu $die_x1]]
set ground_straps [strap_at $vss 0 [dbu $die_x1]]
foreach centre $tapped_pairs {
  set ground [expr {$centre + $switched_tm1_width + $switched_tm1_spacing}]
  foreach net [list [$block findNet VDD_TRK] $vss] straps [list $power_straps $ground_straps] want [list $centre $ground] {
    set strap {}
    foreach candidate $straps {
      if {abs([lindex $candidate 0] - [dbu $want]) <= [dbu 1.0]} {
        set strap $candidate
      }
    }
    if {$strap eq ""} {
      error "pdn: no [$net getName] strap reaches the north edge at $want um"
    }
    add_tap $net {*}[lrange $strap 1 3]
  }
}
set ao_straps [strap_at [$block findNet VDD_AO] [dbu $die_x0] [dbu $die_x1]]
foreach strap [list [lindex $ao_straps 0] [lindex $ao_straps end]] {
  add_tap [$block findNet VDD_AO] {*}[lrange $strap 1 3]
}

# The south band's own supplies run along it on topmetal1, since metal5 alone drops too much over
# the 3 mm from the corner taps. Each net's strip stops short of every topmetal1 strap of another
# net that crosses the band, and joins the band's metal5 strap of its net through via arrays.
set cut_layer [$tech findLayer TopVia1]
set top_via_rule NULL
set enclosure [dict create]
foreach rule [$tech getViaGenerateRules] {
  set layers [dict create]
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer_rule [$rule getViaLayerRule $i]
    dict set layers [[$layer_rule getLayer] getName] $layer_rule
  }
  if {[dict exists $layers TopVia1] && [dict exists $layers Metal5]} {
    set top_via_rule $rule
    foreach name {Metal5 TopMetal1} {
      lassign [[dict get $layers $name] getEnclosure] ex ey
      dict set enclosure $name [expr {max($ex, $ey, [dbu 0.1])}]
    }
  }
}
if {$top_via_rule eq "NULL"} {
  error "pdn: the technology has no via rule from Metal5 to TopMetal1"
}
proc via_array {width height} {
  global block top_via_rule cut_layer metal5 topmetal1 enclosure
  set cut [dbu 0.42]
  set pitch [dbu 1.26]
  set bottom [dict get $enclosure Metal5]
  set top [dict get $enclosure TopMetal1]
  set margin [expr {2 * max($bottom, $top)}]
  set columns [expr {max(1, ($width - $margin - $cut) / $pitch + 1)}]
  set rows [expr {max(1, ($height - $margin - $cut) / $pitch + 1)}]
  set name band_via_${rows}_$columns
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $top_via_rule
    set params [odb::new_dbViaParams]
    $params setBottomLayer $metal5
    $params setCutLayer $cut_layer
    $params setTopLayer $topmetal1
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $bottom
    $params setYBottomEnclosure $bottom
    $params setXTopEnclosure $top
    $params setYTopEnclosure $top
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  return $via
}

proc band_strip {net y0 y1 x_low x_high others} {
  global metal5 topmetal1 band_tm1_clearance band_via_length
  set free [list [list $x_low $x_high]]
  foreach other $others {
    foreach box [layer_boxes $other $topmetal1] {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y1} continue
      set cut0 [expr {$bx0 - [dbu $band_tm1_clearance]}]
      set cut1 [expr {$bx1 + [dbu $band_tm1_clearance]}]
      set next {}
      foreach span $free {
        lassign $span a b
        if {$cut1 <= $a || $cut0 >= $b} {
          lappend next $span
          continue
        }
        if {$cut0 > $a} {
          lappend next [list $a $cut0]
        }
        if {$cut1 < $b} {
          lappend next [list $cut1 $b]
        }
      }
      set free $next
    }
  }
  # vias that the grid already put on this net, where a column's strap crosses the band
  set placed {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend placed [list [expr {[$box xMin] - [dbu 1]}] [expr {[$box xMax] + [dbu 1]}]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set straps [layer_boxes $net $metal5]
  set segments 0
  foreach span $free {
    lassign $span a b
    if {$b - $a < [dbu 10]} continue
    odb::dbSBox_create $wire $topmetal1 $a $y0 $b $y1 STRIPE
    incr segments
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set vy0 [expr {max($sy0, $y0)}]
      set vy1 [expr {min($sy1, $y1)}]
      set vx0 [expr {max($sx0, $a)}]
      set vx1 [expr {min($sx1, $b)}]
      if {$vy1 - $vy0 < [dbu 2] || $vx1 - $vx0 < [dbu 2]} continue
      for {set x $vx0} {$x + [dbu 2] <= $vx1} {set x [expr {$x + [dbu $band_via_length]}]} {
        set x_end [expr {min($x + [dbu $band_via_length], $vx1)}]
        set clash 0
        foreach span $placed {
          if {$x < [lindex $span 1] && $x_end > [lindex $span 0]} {
            set clash 1
          }
        }
        if {$clash} continue
        set via [via_array [expr {$x_end - $x}] [expr {$vy1 - $vy0}]]
        odb::dbSBox_create $wire $via [expr {($x + $x_end) / 2}] [expr {($vy0 + $vy1) / 2}] STRIPE
      }
    }
  }
  return $segments
}

set band_y0 $core_y0
set band_y1 [expr {$core_y0 + $ao_south_rows * $row_height}]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set band_segments [band_strip [$block findNet VDD_AO] [dbu [expr {$band_y0 + 1.0}]] [dbu [expr {$band_middle - 1.5}]] \
  [dbu $core_x0] [dbu $core_x1] [list [$block findNet VSS] [$block findNet VDD_TRK]]]
incr band_segments [band_strip [$block findNet VSS] [dbu [expr {$band_middle + 1.5}]] [dbu [expr {$band_y1 - 1.0}]] \
  [dbu $core_x0] [dbu $core_x1] [list [$block findNet VDD_AO] [$block findNet VDD_TRK]]]
puts "pdn: $band_segments topmetal1 segments along the south band"

set tap_file [open $stage_dir/taps.txt w]
foreach tap $taps {
  puts $tap_file [join $tap " "]
}
close $tap_file
puts "pdn: [llength $taps] taps"
