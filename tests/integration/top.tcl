set out_dir $::env(OUT_DIR)
set block_lef $::env(BLOCK_LEF)
set block_lib_dir $::env(BLOCK_LIB_DIR)
file mkdir $out_dir
set top integration_top
set block_name u_mtk
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# floorplan
set margin 100.0
set core_inset_x 10.08
set core_inset_y 11.34
set site_width 0.48
set row_height 3.78
set row_halo 5.0
set register_gap 2.0

# grid
set rail_width 0.44
set margin_strap_width 10.0
set margin_strap_spacing 10.0
set margin_via_pitch 100.0
set pin_depth 10.0
# TM2.bR
set wide_line 5.0
set wide_spacing 5.0
set wide_run 50.0

# The chip's straps stand where the integration note puts the block's taps (net, west edge of
# the tap from the block's origin, width), so a tap that the LEF puts elsewhere finds no strap.
set block_straps {
  {VDD_AO 16.04 16.0} {VDD_AO 2973.16 16.0}
  {VDD_TRK 1135.52 20.0} {VDD_TRK 1435.52 20.0} {VDD_TRK 1885.52 20.0}
  {VSS 1165.52 20.0} {VSS 1465.52 20.0} {VSS 1915.52 20.0}
}

# libraries at both corners, for the clock tree and the stage reports
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $block_lef
define_corners slow fast
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib
  read_liberty -corner $corner $block_lib_dir/adana_mtk_func_$name.lib
}
read_verilog tests/integration/top.v
link_design $top
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set block_inst [$db_block findInst $block_name]
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# every block pin is joined
set open_pins {}
foreach iterm [$block_inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
    lappend open_pins [[$iterm getMTerm] getName]
  }
}
if {[llength $open_pins]} {
  error "integration: block pins left open: $open_pins"
}
puts "integration: linked, [llength [$db_block getInsts]] instances, every block pin joined"

# die around the block, on the site and row grid
set master [$block_inst getMaster]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set block_x [expr {ceil($margin / $site_width) * $site_width}]
set block_y [expr {$core_inset_y + ceil(($margin - $core_inset_y) / $row_height) * $row_height}]
set block_x1 [expr {$block_x + $block_width}]
set die_width [expr {2 * $block_x + $block_width}]
set die_height [expr {2 * $block_y + $block_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site CoreSite \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
place_inst -name $block_name -location [list $block_x $block_y] -orientation R0 -status FIRM
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
puts "integration: die [format %.2f $die_width] x [format %.2f $die_height] um, block at ([format %.2f $block_x], [format %.2f $block_y])"

# Each port of the top is named after the block pin behind it and is placed level with it, with
# the block pin's own shape and layer, at the die edge on that side: west and east on Metal3,
# south below the block's test port on Metal2.
set pin_count 0
foreach bterm [$db_block getBTerms] {
  set iterm [$block_inst findITerm [$bterm getName]]
  if {$iterm eq "NULL"} {
    error "integration: the block has no pin [$bterm getName] for the top's port"
  }
  set box [$iterm getBBox]
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  set height [microns [expr {[$box yMax] - [$box yMin]}]]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[microns [$box yMin]] <= $block_y} {
    place_pin -pin_name [$bterm getName] -layer Metal2 -location [list $x [expr {$height / 2}]] -pin_size [list $width $height]
  } else {
    set x [expr {$x < $die_width / 2 ? $width / 2 : $die_width - $width / 2}]
    place_pin -pin_name [$bterm getName] -layer Metal3 -location [list $x $y] -pin_size [list $width $height]
  }
  incr pin_count
}
puts "integration: $pin_count ports level with their block pins"

# supplies: the top's cells on VDD_AO, the block on its three pins
add_global_connection -net VDD_AO -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_AO -inst_pattern "^$block_name\$" -pin_pattern {^VDD_AO$} -power
add_global_connection -net VDD_TRK -inst_pattern "^$block_name\$" -pin_pattern {^VDD_TRK$} -power
global_connect
set_voltage_domain -power VDD_AO -ground VSS

# Rails, a topmetal1 pair in each side margin, and topmetal1 under the block's VDD_AO and VSS
# straps where they cross the north and south margins, so the block's straps feed the rails there.
define_pdn_grid -name top_grid -starts_with POWER
add_pdn_stripe -grid top_grid -layer Metal1 -width $rail_width -followpins
set pair_width [expr {2 * $margin_strap_width + $margin_strap_spacing}]
set west_offset [expr {($block_x - $row_halo - $core_inset_x - $pair_width) / 2}]
set east_offset [expr {$block_x1 + $row_halo - $core_inset_x + $west_offset}]
foreach offset [list $west_offset $east_offset] {
  add_pdn_stripe -grid top_grid -layer TopMetal1 -width $margin_strap_width -spacing $margin_strap_spacing \
    -pitch $die_width -offset $offset -number_of_straps 2 -extend_to_boundary
}
foreach strap $block_straps {
  lassign $strap name offset width
  if {$name ni {VDD_AO VSS}} continue
  add_pdn_stripe -grid top_grid -layer TopMetal1 -width $width -nets $name -pitch $die_width \
    -offset [expr {$block_x - $core_inset_x + $offset + $width / 2}] -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
pdngen -dont_add_pins

# topmetal2 straps
# TopMetal2 runs east to west in the technology, so the grid cannot draw north to south straps
# on it: they are drawn as wires, with via arrays from the via rule, and end in the top's pins.
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set cut_layer [$tech findLayer TopVia2]
set via_rule NULL
foreach rule [$tech getViaGenerateRules] {
  set layers {}
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    lappend layers [[[$rule getViaLayerRule $i] getLayer] getName]
  }
  if {"TopVia2" in $layers && "TopMetal2" in $layers} {
    set via_rule $rule
  }
}
if {$via_rule eq "NULL"} {
  error "integration: the technology has no via rule from TopMetal1 to TopMetal2"
}
set cut_size [dbu 0.9]
set cut_pitch [dbu 1.96]
set enclosure [dbu 0.55]

proc via_array {width height} {
  global db_block via_rule cut_layer topmetal1 topmetal2 cut_size cut_pitch enclosure
  set columns [expr {($width - 2 * $enclosure - $cut_size) / $cut_pitch + 1}]
  set rows [expr {($height - 2 * $enclosure - $cut_size) / $cut_pitch + 1}]
  set name top_via_${rows}_$columns
  set via [$db_block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $db_block $name]
    $via setViaGenerateRule $via_rule
    set params [odb::new_dbViaParams]
    $params setBottomLayer $topmetal1
    $params setCutLayer $cut_layer
    $params setTopLayer $topmetal2
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
    $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setter $enclosure
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  return $via
}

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

proc tap_boxes {net} {
  global block_inst topmetal1
  lassign [$block_inst getLocation] origin_x origin_y
  set boxes {}
  foreach iterm [$block_inst getITerms] {
    if {[$iterm getNet] ne $net} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $topmetal1} {
          lappend boxes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      }
    }
  }
  return $boxes
}

# a strap across the die, with a via array where it covers a topmetal1 shape of its net, one
# every margin_via_pitch along a long shape
proc add_strap {net x0 x1 landings} {
  global db_block topmetal2 die_height pin_depth margin_via_pitch
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $topmetal2 $x0 0 $x1 [dbu $die_height] STRIPE
  set bterm [$db_block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  foreach {y0 y1} [list 0 [dbu $pin_depth] [dbu [expr {$die_height - $pin_depth}]] [dbu $die_height]] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal2 $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
  set count 0
  foreach box $landings {
    lassign $box bx0 by0 bx1 by1
    set vx0 [expr {max($x0, $bx0)}]
    set vx1 [expr {min($x1, $bx1)}]
    if {$vx1 <= $vx0} continue
    for {set y $by0} {$y < $by1} {set y [expr {$y + [dbu $margin_via_pitch]}]} {
      set y_end [expr {min($y + [dbu $pin_depth], $by1)}]
      set via [via_array [expr {$vx1 - $vx0}] [expr {$y_end - $y}]]
      odb::dbSBox_create $wire $via [expr {($vx0 + $vx1) / 2}] [expr {($y + $y_end) / 2}] STRIPE
      incr count
    }
  }
  return $count
}

if {[$block_inst getOrient] ne "R0"} {
  error "integration: the taps are read for an R0 block only"
}
set block_vias 0
foreach strap $block_straps {
  lassign $strap name offset width
  set net [$db_block findNet $name]
  set x0 [expr {[dbu $block_x] + [dbu $offset]}]
  set x1 [expr {$x0 + [dbu $width]}]
  set landings [tap_boxes $net]
  foreach box [layer_boxes $net $topmetal1] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $x0 && $bx1 <= $x1} {
      lappend landings $box
    }
  }
  incr block_vias [add_strap $net $x0 $x1 $landings]
}
set margin_straps 0
set margin_vias 0
foreach name {VDD_AO VSS} {
  set net [$db_block findNet $name]
  foreach box [layer_boxes $net $topmetal1] {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 < [dbu $block_height]} continue
    incr margin_vias [add_strap $net $x0 $x1 [list $box]]
    incr margin_straps
  }
}
puts "integration: [llength $block_straps] topmetal2 straps over the block with $block_vias via arrays,\
  $margin_straps in the side margins with $margin_vias"
foreach name {VDD_AO VDD_TRK VSS} {
  check_power_grid -net $name -error_file $out_dir/grid_$name.rpt
}

# every tap lies wholly under a strap of its net and holds a via array
set taps 0
set landed 0
set tap_report [open $out_dir/taps.rpt w]
foreach name {VDD_AO VDD_TRK VSS} {
  set net [$db_block findNet $name]
  set straps [layer_boxes $net $topmetal2]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getTopLayer] eq $topmetal2} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach tap [tap_boxes $net] {
    lassign $tap tx0 ty0 tx1 ty1
    incr taps
    set strap 0
    foreach box $straps {
      lassign $box sx0 sy0 sx1 sy1
      if {$sx0 <= $tx0 && $sx1 >= $tx1 && $sy0 <= $ty0 && $sy1 >= $ty1} {
        set strap 1
      }
    }
    set via 0
    foreach box $vias {
      lassign $box vx0 vy0 vx1 vy1
      if {$vx0 >= $tx0 && $vx1 <= $tx1 && $vy0 >= $ty0 && $vy1 <= $ty1} {
        set via 1
      }
    }
    if {$strap && $via} {
      incr landed
    }
    puts $tap_report [format "%-8s %8.2f %8.2f %8.2f %8.2f strap %s via %s" $name [microns $tx0] [microns $ty0] \
      [microns $tx1] [microns $ty1] [expr {$strap ? "yes" : "no"}] [expr {$via ? "yes" : "no"}]]
  }
}
close $tap_report
puts "integration: taps $landed of $taps with a strap"
if {$taps == 0 || $landed != $taps} {
  error "integration: [expr {$taps - $landed}] of $taps taps have no strap (see $out_dir/taps.rpt)"
}

# TM2.bR: lines wider than 5 um that run side by side for over 50 um keep 5 um apart
set lines {}
foreach name {VDD_AO VDD_TRK VSS} {
  foreach box [layer_boxes [$db_block findNet $name] $topmetal2] {
    lappend lines [concat $name $box]
  }
}
set closest {}
set breaches 0
foreach first $lines {
  foreach second $lines {
    lassign $first net_a ax0 ay0 ax1 ay1
    lassign $second net_b bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= [dbu $wide_line] || min($bx1 - $bx0, $by1 - $by0) <= [dbu $wide_line]} continue
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x > 0 && -$gap_y > [dbu $wide_run]} {
      set gap $gap_x
    } elseif {$gap_y > 0 && -$gap_x > [dbu $wide_run]} {
      set gap $gap_y
    } else {
      continue
    }
    if {$closest eq "" || $gap < [lindex $closest 0]} {
      set closest [list $gap $net_a [microns $ax0] $net_b [microns $bx0]]
    }
    if {$gap < [dbu $wide_spacing]} {
      incr breaches
    }
  }
}
if {$closest eq ""} {
  error "integration: no wide topmetal2 lines run side by side, so TM2.bR was not measured"
}
lassign $closest gap net_a x_a net_b x_b
puts "integration: TM2.bR over [llength $lines] topmetal2 lines, closest wide pair [format %.2f [microns $gap]] um apart\
  ($net_a at $x_a um, $net_b at $x_b um), [expr {$breaches / 2}] pairs under [format %.1f $wide_spacing] um"
if {$breaches} {
  error "integration: topmetal2 lines break TM2.bR"
}

# Each register and the report accept gate stand beside the block, level with the block pins
# and ports that they join, on the side where these lie: west, east, or south under the test port.
proc joined_centres {inst} {
  global block_inst
  set centres {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk one}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $block_inst} {
        lappend centres [[$other getBBox] xMin] [[$other getBBox] yMin]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend centres [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]
    }
  }
  return $centres
}
set west_count 0
set east_count 0
set south_count 0
foreach inst [$db_block getInsts] {
  if {$inst eq $block_inst} continue
  set centres [joined_centres $inst]
  if {![llength $centres]} continue
  set xs {}
  set ys {}
  foreach {x y} $centres {
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $row_height / 2}]
  if {$y < $block_y} {
    set x [expr {$x - [microns [[$inst getMaster] getWidth]] / 2}]
    set y [expr {$block_y - $row_halo - $register_gap - $row_height}]
    incr south_count
  } elseif {$x < $die_width / 2} {
    set x [expr {$block_x - $row_halo - $register_gap - [microns [[$inst getMaster] getWidth]]}]
    incr west_count
  } else {
    set x [expr {$block_x1 + $row_halo + $register_gap}]
    incr east_count
  }
  place_inst -name [$inst getName] -location [list $x $y] -status PLACED
}
puts "integration: $west_count cells placed west of the block, $east_count east, $south_count south"

# each tie load gets its own tie cell beside it
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement
check_placement
global_connect

read_sdc tests/integration/top.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The tree delays the top's registers by the block's insertion delay from its Liberty, so the
# block's clock pin is reached through one buffer and the registers through a long chain.
clock_tree_synthesis -sink_clustering_size 8
detailed_placement
set ::clock_tree_built 1
read_sdc tests/integration/top.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db $out_dir/cts.odb

# Hold is left unrepaired, so the check judges the views as they are. Before detailed routing the
# estimates read the long clock chain to the registers late (about 0.5 ns at slow on placement
# estimates), and a repair there delays block outputs that the routed wires do not need delayed.
global_route -guide_file $out_dir/guides.txt -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
write_verilog $out_dir/$top.v
