proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc make_region {name box {type INCLUSIVE}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  return $region
}

# every netlist cell carries its domain as a property, so cells added later are told apart
proc domain_of {inst} {
  set property [odb::dbIntProperty_find $inst domain]
  if {$property eq "NULL"} {
    return {}
  }
  return [expr {[$property getValue] ? "PD_TRK" : "PD_AO"}]
}

proc set_domain {inst domain} {
  set group [[ord::get_db_block] findGroup PD_TRK]
  set value [expr {$domain eq "PD_TRK"}]
  set property [odb::dbIntProperty_find $inst domain]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $inst domain $value
  } else {
    $property setValue $value
  }
  set current [$inst getGroup]
  set fenced [expr {$current ne "NULL" && [$current getName] eq "PD_TRK"}]
  if {$value && !$fenced} {
    if {$current ne "NULL"} {
      $current removeInst $inst
    }
    $group addInst $inst
  } elseif {!$value && $fenced} {
    $group removeInst $inst
  }
}

proc assign_domains {prefix} {
  set count [dict create PD_TRK 0 PD_AO 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set domain [expr {[string match $prefix* [plain_name $inst]] ? "PD_TRK" : "PD_AO"}]
    set_domain $inst $domain
    dict incr count $domain
  }
  puts "domains: [dict get $count PD_TRK] cells in PD_TRK, [dict get $count PD_AO] in PD_AO"
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_domain {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return PD_AO
  }
  return [domain_of [$driver getInst]]
}

proc loads_switched {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set domain [domain_of [$iterm getInst]]
    if {$domain ne "PD_TRK"} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0 && [llength [$net getBTerms]] == 0}]
}

# a new cell's name starts with the switched prefix exactly when it lies in PD_TRK, as for the netlist's cells
proc name_for_domain {inst domain} {
  global switched_prefix
  set block [ord::get_db_block]
  set name [$inst getName]
  set switched [string match $switched_prefix* [plain_name $inst]]
  if {$domain eq "PD_TRK" && !$switched} {
    set wanted $switched_prefix$name
  } elseif {$domain eq "PD_AO" && $switched} {
    set wanted [string range $name [string length $switched_prefix] end]
  } else {
    return
  }
  set candidate $wanted
  for {set i 1} {[$block findInst $candidate] ne "NULL"} {incr i} {
    set candidate ${wanted}_$i
  }
  $inst rename $candidate
}

# A new cell takes its driver's domain, except a buffer whose loads all lie in PD_TRK: that is
# the switched branch of a split always-on net, which is buffered inside PD_TRK. Chains of new
# buffers are settled from their loads back first, then from their drivers on.
proc adopt_new_cells {} {
  set adopted [dict create PD_TRK 0 PD_AO 0]
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[domain_of $inst] eq "" && ![[$inst getMaster] isBlock]} {
      lappend pending $inst
    }
  }
  foreach rule {loads driver} {
    set changed 1
    while {$changed} {
      set changed 0
      set waiting {}
      foreach inst $pending {
        set domain {}
        set input [$inst getFirstInput]
        set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        set output [$inst getFirstOutput]
        set sink [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {[driver_domain $source] eq "PD_TRK"} {
          set domain PD_TRK
        } elseif {$sink ne "NULL" && [loads_switched $sink]} {
          set domain PD_TRK
        } elseif {$rule eq "driver" && [driver_domain $source] eq "PD_AO"} {
          set domain PD_AO
        }
        if {$domain eq ""} {
          lappend waiting $inst
          continue
        }
        set_domain $inst $domain
        name_for_domain $inst $domain
        dict incr adopted $domain
        set changed 1
      }
      set pending $waiting
    }
  }
  foreach inst $pending {
    set_domain $inst PD_AO
    name_for_domain $inst PD_AO
    dict incr adopted PD_AO
  }
  puts "domains: new cells joined PD_TRK [dict get $adopted PD_TRK], PD_AO [dict get $adopted PD_AO]"
}

# After a repair, new cells take their domains and the nets that the repair joined
# across the domains are split again. repair_design then drives the new branches,
# adding buffers only, so the split stays.
proc settle_domains {} {
  adopt_new_cells
  puts "domains: [adopt_west_cells] new cells joined the west group"
  set split [split_crossing_nets]
  puts "domains: $split crossing nets split again"
  if {$split} {
    repair_design
    adopt_new_cells
  }
}

# The legalizer keeps every cell that is not in a group out of the group's region. A repair or
# tree buffer that stands in the west group's box, beside the registers that it drives, joins
# the group, or it would be moved out of the west column, as far as the east column.
proc adopt_west_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup WEST]
  if {$group eq "NULL"} {
    return 0
  }
  set box [lindex [[$block findRegion WEST] getBoundaries] 0]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [domain_of $inst] ne "PD_AO"} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      $group addInst $inst
      incr count
    }
  }
  return $count
}

proc supply_rules {} {
  add_global_connection -net VDD_TRK -pin_pattern {^VDD$} -power -region PD_TRK
  add_global_connection -net VDD_AO -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD_TRK -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD_TRK -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
}

# the region rule can leave a fenced cell on the first rule's supply, so every supply pin
# is checked against its cell's domain and moved where needed
proc connect_supplies {} {
  set block [ord::get_db_block]
  global_connect
  set nets [dict create PD_TRK [$block findNet VDD_TRK] PD_AO [$block findNet VDD_AO]]
  set ground [$block findNet VSS]
  set moved 0
  set count [dict create PD_TRK 0 PD_AO 0]
  foreach inst [$block getInsts] {
    set domain [expr {[[$inst getMaster] isBlock] ? "PD_TRK" : [domain_of $inst]}]
    if {$domain eq ""} {
      error "domains: [plain_name $inst] has no domain"
    }
    dict incr count $domain
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set want [dict get $nets $domain]
      } elseif {$type eq "GROUND"} {
        set want $ground
      } else {
        continue
      }
      if {[$iterm getNet] ne $want} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $want
        $iterm setSpecial
        incr moved
      }
    }
  }
  puts "domains: supplies of [dict get $count PD_TRK] PD_TRK and [dict get $count PD_AO] PD_AO cells checked, $moved pins moved"
}

# whether a cell's outline lies inside PD_TRK's region box
proc inside_switched {inst box} {
  set bbox [$inst getBBox]
  return [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
}

# the domain whose rows a cell must stand in: PD_TRK for the memories, else its own
proc row_domain {inst} {
  return [expr {[[$inst getMaster] isBlock] ? "PD_TRK" : [domain_of $inst]}]
}

# placed cells that stand on the wrong side of PD_TRK's edge
proc misplaced_cells {} {
  set block [ord::get_db_block]
  set box [lindex [[$block findRegion PD_TRK] getBoundaries] 0]
  set misplaced {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [inside_switched $inst $box] != ([row_domain $inst] eq "PD_TRK")} {
      lappend misplaced $inst
    }
  }
  return $misplaced
}

proc check_domains {} {
  set wrong 0
  foreach inst [[ord::get_db_block] getInsts] {
    set domain [row_domain $inst]
    set group [$inst getGroup]
    set in_group [expr {[[$inst getMaster] isBlock] || ($group ne "NULL" && [$group getName] eq "PD_TRK")}]
    if {$in_group != ($domain eq "PD_TRK")} {
      incr wrong
      puts "domains: [plain_name $inst] of $domain is [expr {$in_group ? {} : {not }}]in the PD_TRK group"
    }
  }
  foreach inst [misplaced_cells] {
    set domain [row_domain $inst]
    incr wrong
    puts "domains: [plain_name $inst] ([[$inst getMaster] getName]) of $domain stands [expr {$domain eq {PD_TRK} ? {outside} : {inside}}] PD_TRK"
  }
  return $wrong
}

# fillers and antenna diodes drive nothing, so they take the domain of the rows they stand in
proc adopt_by_rows {} {
  set block [ord::get_db_block]
  set box [lindex [[$block findRegion PD_TRK] getBoundaries] 0]
  set count 0
  foreach inst [$block getInsts] {
    if {[domain_of $inst] ne "" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getFirstOutput] ne "NULL"} {
      continue
    }
    set domain [expr {[inside_switched $inst $box] ? "PD_TRK" : "PD_AO"}]
    name_for_domain $inst $domain
    set_domain $inst $domain
    incr count
  }
  return $count
}

# A cell whose only signal pin is an output drives a constant
proc is_tie {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] ne "OUTPUT"} {
      return 0
    }
    incr outputs
  }
  return [expr {$outputs == 1}]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# Synthesis drives every constant pin from one tie-high and one tie-low cell through buffer
# trees, and the split at the domain edge hung the PD_TRK part, with the memories' tied pins,
# on one always-on buffer. The trees are taken apart, and the constant pins are tied again by
# unit and domain, at most tree_max_fanout pins to a tie cell, in their order along the
# memory's edge. A buffer that drives a port stays, as a load of its own tie.
proc tie_constants {} {
  global tree_max_fanout
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[is_tie $inst]} {
      lappend ties $inst
    }
  }
  set made 0
  foreach tie $ties {
    set master [$tie getMaster]
    set nets [list [[$tie getFirstOutput] getNet]]
    set removed [list $tie]
    set groups [dict create]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach iterm [[lindex $nets $i] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
            lappend nets $output
            lappend removed $inst
            continue
          }
        }
        set name [$inst getName]
        set parent [string range $name 0 [expr {[string last / $name] - 1}]]
        set box [$iterm getBBox]
        dict lappend groups [list [row_domain $inst] $parent] \
          [list $iterm [$box xMin] [$box yMin] [plain_name $inst]/[[$iterm getMTerm] getName]]
      }
    }

    foreach inst $removed {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }

    dict for {key pins} $groups {
      lassign $key domain parent
      set pins [lsort -integer -index 1 [lsort -integer -index 2 [lsort -dictionary -index 3 $pins]]]
      set count [llength $pins]
      set parts [expr {($count + $tree_max_fanout - 1) / $tree_max_fanout}]
      for {set part 0} {$part < $parts} {incr part} {
        set name [unique_name [expr {$parent eq "" ? "" : "$parent/"}]tie]
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$inst getFirstOutput] connect $net
        set members [lrange $pins [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        foreach pin $members {
          [lindex $pin 0] connect $net
        }
        set_domain $inst $domain
        set group [[[lindex $members 0 0] getInst] getGroup]
        if {[$inst getGroup] eq "NULL" && $group ne "NULL"} {
          $group addInst $inst
        }
        incr made
      }
    }
  }
  return $made
}

# An always-on net with loads in both domains is split at its driver: a buffer in always-on rows
# takes the switched loads, so that the switched branch can be buffered inside PD_TRK.
proc split_crossing_nets {} {
  global split_buffer_master
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[driver_domain $net] ne "PD_AO"} {
      continue
    }
    set switched {}
    set always_on 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[domain_of [$iterm getInst]] eq "PD_TRK" || [[[$iterm getInst] getMaster] isBlock]} {
        lappend switched $iterm
      } else {
        incr always_on
      }
    }
    if {[llength $switched] == 0 || ($always_on == 0 && [llength [$net getBTerms]] == 0)} {
      continue
    }
    set buffer [insert_load_buffer $net $split_buffer_master split_[string map {/ _ \[ _ \] _ \\ {}} [$net getName]] $switched]
    set driver [net_driver $net]
    set place {}
    if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
      set place [[$driver getInst] getLocation]
    } elseif {$driver eq "NULL" && [llength [$net getBTerms]]} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      if {[$box xMax] > [$box xMin]} {
        set place [list [$box xMin] [$box yMin]]
      }
    }
    if {[llength $place]} {
      $buffer setLocation {*}$place
      $buffer setPlacementStatus PLACED
    }
    set_domain $buffer PD_AO
    $buffer setDoNotTouch 1
    incr split
  }
  return $split
}

# A buffer that takes the given load pins off a net onto a net of its own; the buffer and its
# net are named from name_base. Returns the buffer, not yet placed and with no domain.
proc insert_load_buffer {net master_name name_base loads} {
  set block [ord::get_db_block]
  set name [unique_name $name_base]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  return $buffer
}

proc unique_name {wanted} {
  set block [ord::get_db_block]
  set candidate $wanted
  for {set i 1} {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {incr i} {
    set candidate ${wanted}_$i
  }
  return $candidate
}

# Clamps and the netlist's split buffers keep their place in the structure: repairs would merge
# them into logic. The split buffers that split_crossing_nets adds are held where they are made.
# Tie cells are held too, or a repair could merge the ties of both domains again.
proc hold_domain_cells {} {
  global clamp_pattern split_patterns
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    set keep [expr {[string match $clamp_pattern $name] || [is_tie $inst]}]
    foreach pattern $split_patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}

# signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
      puts "route: [$net getName] has no wire"
    }
  }
  return $unrouted
}
