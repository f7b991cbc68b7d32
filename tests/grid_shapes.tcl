read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(SHAPES) w]
puts $table "net\tkind\tlayer\tupper\tx0\ty0\tx1\ty1\tcuts"

proc microns {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

proc box_row {net kind layer upper box cuts} {
  return [join [list $net $kind $layer $upper [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] $cuts] \t]
}

# cut count of a via, from the generated rule's rows and columns or the tech via's cut boxes
proc via_cuts {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    if {[$via hasParams]} {
      set params [$via getViaParams]
      return [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName] \
        [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
    }
    set boxes [$via getBoxes]
  } else {
    set via [$box getTechVia]
    set boxes [$via getBoxes]
  }
  set cuts 0
  foreach shape $boxes {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts]
}

foreach name {VDD_AO VDD_TRK VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "grid shapes: no net $name"
  }
  set wires 0
  set vias 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [via_cuts $box] bottom top cuts
        puts $table [box_row $name via $bottom $top $box $cuts]
        incr vias
      } else {
        puts $table [box_row $name wire [[$box getTechLayer] getName] - $box 0]
        incr wires
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $table [box_row $name pin [[$box getTechLayer] getName] - $box 0]
      }
    }
  }
  # supply pins of the memories, which the grid feeds on metal4
  set pins 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry isVia]} continue
        set rect [$geometry getBox]
        $transform apply $rect
        puts $table [join [list $name pin [[$geometry getTechLayer] getName] - [microns [$rect xMin]] \
          [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] 0] \t]
        incr pins
      }
    }
  }
  puts "grid shapes: $name $wires wires, $vias vias, $pins macro pin shapes"
}
close $table

# instances on each supply by master, for the charge that a rail takes at power-up
if {[info exists ::env(MASTERS)]} {
  set output [open $::env(MASTERS) w]
  puts $output "net\tmaster\tinstances"
  foreach name {VDD_AO VDD_TRK} {
    array unset count
    array unset seen
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen($inst)]} continue
      set seen($inst) 1
      set master [[$inst getMaster] getName]
      if {[info exists count($master)]} {
        incr count($master)
      } else {
        set count($master) 1
      }
    }
    foreach master [lsort [array names count]] {
      puts $output "$name\t$master\t$count($master)"
    }
  }
  close $output
}
