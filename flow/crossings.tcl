source flow/settings.tcl
source flow/domains.tcl
set database $::env(DATABASE)
set report_file $::env(REPORT)
set clamp_prefix u_iso/
set sequencer_prefix u_pwr_seq/

if {![file readable $database]} {
  error "crossings: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "crossings: $database holds no design"
}

# switched rows and row names
set region [$block findRegion PD_TRK]
if {$region eq "NULL"} {
  error "crossings: $database has no PD_TRK region"
}
set switched_boxes {}
foreach box [$region getBoundaries] {
  lappend switched_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
}

proc buffer_like {master} {
  global buffer_masters
  set name [$master getName]
  if {![info exists buffer_masters($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    set buffer_masters($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
  }
  return $buffer_masters($name)
}

proc flag {label inst {detail {}}} {
  global cell_lines flagged domain row_name
  lappend flagged($inst) $label
  set line [list $label [plain_name $inst] [[$inst getMaster] getName] \
    [expr {$domain($inst) eq "" ? "-" : $domain($inst)}] $row_name($inst)]
  if {$detail ne ""} {
    lappend line $detail
  }
  lappend cell_lines $line
}

# cells by domain and rows
# A macro belongs to PD_TRK. A cell without the property and without signal pins (filler, tap)
# is held to the supply of its rows.
set switched_rows 0
set cells 0
set cell_lines {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  if {[$master isBlock]} {
    set domain($inst) PD_TRK
  } else {
    set domain($inst) [domain_of $inst]
  }

  if {![$inst isPlaced]} {
    set rows($inst) unplaced
    set row_name($inst) -
  } else {
    set box [$inst getBBox]
    set rows($inst) PD_AO
    foreach area $switched_boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        set rows($inst) PD_TRK
        incr switched_rows
        break
      }
    }
    set row_name($inst) [expr {[$master isBlock] ? "macro" : "off-row"}]
    if {[dict exists $rows_at [$box yMin]]} {
      foreach entry [dict get $rows_at [$box yMin]] {
        lassign $entry x0 x1 row
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
          set row_name($inst) $row
          break
        }
      }
    }
  }

  if {$domain($inst) eq ""} {
    set signals 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals} {
      flag no_domain $inst
    }
  } elseif {$rows($inst) ne $domain($inst)} {
    flag wrong_rows $inst
  }
}

# tracing through buffers and inverters
proc net_source {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set start $net
  set source {}
  for {set depth 0} {$depth < 256 && $source eq ""} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set source [list pin $net]
      break
    }
    set inst [$driver getInst]
    if {![buffer_like [$inst getMaster]] || [[$inst getFirstInput] getNet] eq "NULL"} {
      set source [list cell $inst]
      break
    }
    set net [[$inst getFirstInput] getNet]
  }
  if {$source eq ""} {
    set source [list loop $start]
  }
  set source_of($start) $source
  return $source
}

proc source_domain {source} {
  global domain
  lassign $source kind object
  if {$kind eq "cell"} {
    return $domain($object)
  }
  return PD_AO
}

proc source_name {source} {
  lassign $source kind object
  if {$kind eq "cell"} {
    return [plain_name $object]
  }
  return "[$object getName] ($kind)"
}

# PD_AO loads reached from a net, also through buffers and inverters
proc always_on_loads {net {depth 0}} {
  global domain always_on_below
  if {[info exists always_on_below($net)]} {
    return $always_on_below($net)
  }
  set found [llength [$net getBTerms]]
  if {$depth < 256} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffer_like [$inst getMaster]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          incr found [always_on_loads [$output getNet] [expr {$depth + 1}]]
        }
      } elseif {$domain($inst) eq "PD_AO"} {
        incr found
      }
    }
  }
  set always_on_below($net) $found
  return $found
}

# clamps and their enable
array set clamp {}
set clamp_count 0
set enable_sources {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match $clamp_prefix* $name] || [buffer_like [$inst getMaster]]} {
    continue
  }
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] < 2} {
    continue
  }
  set clamp($inst) 1
  incr clamp_count
  if {$rows($inst) ne "PD_AO"} {
    flag clamp_rows $inst
  }
  set enables {}
  foreach iterm $inputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set source [net_source $net]
    if {[lindex $source 0] eq "cell" && [string match $sequencer_prefix* [plain_name [lindex $source 1]]]} {
      lappend enables [source_name $source]
    }
  }
  if {[llength $enables] != 1} {
    flag enable_source $inst
  } else {
    lappend enable_sources {*}$enables
  }
}

# always-on nets buffered in switched rows
# A buffer in PD_TRK rows that feeds PD_TRK loads alone is the switched branch of a split net.
# One whose tree starts in PD_AO and still reaches a PD_AO load is not. A branch buffer that
# hangs on a net with PD_AO loads of its own shows up below as an unsplit net.
foreach inst [$block getInsts] {
  if {$rows($inst) ne "PD_TRK" || ![buffer_like [$inst getMaster]]} {
    continue
  }
  set input [$inst getFirstInput]
  set output [$inst getFirstOutput]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[source_domain [net_source [$input getNet]]] ne "PD_AO"} {
    continue
  }
  if {[always_on_loads [$output getNet]]} {
    flag switched_buffer $inst
  }
}

# supplies against domains
set supply_nets [dict create PD_TRK [$block findNet VDD_TRK] PD_AO [$block findNet VDD_AO]]
set supplies_present [expr {[dict get $supply_nets PD_TRK] ne "NULL" && [dict get $supply_nets PD_AO] ne "NULL"
  && [llength [[dict get $supply_nets PD_TRK] getITerms]] && [llength [[dict get $supply_nets PD_AO] getITerms]]}]
set supply_checked 0
if {$supplies_present} {
  foreach inst [$block getInsts] {
    set wanted $domain($inst)
    if {$wanted eq ""} {
      set wanted $rows($inst)
    }
    if {![dict exists $supply_nets $wanted]} {
      continue
    }
    set checked 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "POWER"} {
        continue
      }
      set checked 1
      if {[$iterm getNet] ne [dict get $supply_nets $wanted]} {
        set on [expr {[$iterm getNet] eq "NULL" ? "nothing" : [[$iterm getNet] getName]}]
        flag supply $inst "[[$iterm getMTerm] getName] on $on"
      }
    }
    incr supply_checked $checked
  }
}

# nets between the domains
# Block pins stand at the die edge in always-on rows, so they count as PD_AO.
set net_lines {}
set from_switched 0
set from_always_on 0
set clamped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set pin_loads 0
  set pin_driver {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend pin_driver $bterm
    } else {
      incr pin_loads
    }
  }
  if {[llength $loads] + $pin_loads == 0} {
    continue
  }

  if {[llength $driver]} {
    set driver_inst [[lindex $driver 0] getInst]
    set driver_name [plain_name $driver_inst]
    set driver_domain $domain($driver_inst)
    set driver_rows $rows($driver_inst)
    set driver_row $row_name($driver_inst)
  } elseif {[llength $pin_driver]} {
    set driver_name [[lindex $pin_driver 0] getName]
    set driver_domain PD_AO
    set driver_rows PD_AO
    set driver_row pin
  } else {
    set driver_name -
    set driver_domain PD_AO
    set driver_rows PD_AO
    set driver_row -
  }

  set count [dict create PD_TRK 0 PD_AO $pin_loads]
  set placed [dict create PD_TRK 0 PD_AO $pin_loads]
  set domains [dict create $driver_domain 1]
  set kinds [dict create $driver_rows 1]
  if {$pin_loads} {
    dict set domains PD_AO 1
    dict set kinds PD_AO 1
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    dict set domains $domain($inst) 1
    dict set kinds $rows($inst) 1
    if {[dict exists $count $domain($inst)]} {
      dict incr count $domain($inst)
    }
    if {[dict exists $placed $rows($inst)]} {
      dict incr placed $rows($inst)
    }
  }
  if {!(([dict exists $domains PD_TRK] && [dict exists $domains PD_AO])
      || ([dict exists $kinds PD_TRK] && [dict exists $kinds PD_AO]))} {
    continue
  }

  # a switched net reaches PD_AO only at clamp data inputs
  set status {}
  set clamps {}
  set clamp_rows {}
  if {$driver_domain eq "PD_TRK"} {
    incr from_switched
    set bare $pin_loads
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {$domain($inst) ne "PD_AO"} {
        continue
      }
      if {[info exists clamp($inst)]} {
        lappend clamps [plain_name $inst]
        lappend clamp_rows $row_name($inst)
      } else {
        incr bare
      }
    }
    if {$bare} {
      lappend status unclamped
    }
    if {[llength $clamps]} {
      incr clamped
    }
  } else {
    # an always-on net reaches PD_TRK only as a branch of its own
    incr from_always_on
    if {[dict get $count PD_TRK] && [dict get $count PD_AO]} {
      lappend status unsplit
    }
  }
  foreach iterm [concat $driver $loads] {
    set inst [$iterm getInst]
    if {[info exists flagged($inst)]} {
      lappend status {*}$flagged($inst)
    }
  }
  set status [lsort -unique $status]
  if {![llength $status]} {
    set status ok
  }
  lappend net_lines [list [$net getName] $driver_name $driver_domain $driver_row \
    [dict get $count PD_TRK] [dict get $count PD_AO] [dict get $placed PD_TRK] [dict get $placed PD_AO] \
    [expr {[llength $clamps] ? [join $clamps ,] : "-"}] [expr {[llength $clamp_rows] ? [join $clamp_rows ,] : "-"}] \
    [join $status ,]]
}

# report
set labels {unclamped unsplit clamp_rows wrong_rows switched_buffer enable_source supply no_domain}
foreach label $labels {
  set exceptions($label) 0
}
foreach line $net_lines {
  foreach label [split [lindex $line end] ,] {
    if {$label in {unclamped unsplit}} {
      incr exceptions($label)
    }
  }
}
foreach line $cell_lines {
  incr exceptions([lindex $line 0])
}
set total 0
foreach label $labels {
  incr total $exceptions($label)
}

set enable_sources [lsort -unique $enable_sources]
set supply_note [expr {$supplies_present ? "supplies of $supply_checked cells checked" : "no supply connections in the database, supplies not checked"}]
set summary "crossings: [llength $net_lines] nets, $from_switched from PD_TRK ($clamped through clamps), $from_always_on from PD_AO,\
  $clamp_count clamps enabled from [join $enable_sources ,], $cells cells ($switched_rows in PD_TRK rows), $supply_note,\
  $total exceptions ([join [lmap label $labels {expr {"$label $exceptions($label)"}}] {, }])"

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "database $database"
puts $handle [format "%-28s %-40s %-6s %-16s %9s %9s %9s %9s %-28s %-16s %s" net driver domain row \
  loads_trk loads_ao rows_trk rows_ao clamp clamp_row status]
foreach line [lsort -index 0 -dictionary $net_lines] {
  puts $handle [format "%-28s %-40s %-6s %-16s %9d %9d %9d %9d %-28s %-16s %s" {*}$line]
}
foreach line [lsort -index 1 -dictionary $cell_lines] {
  puts $handle "exception [join $line { }]"
}
puts $handle $summary
close $handle

# a few of each kind on the console
set problems [concat [lmap line $net_lines {expr {[lindex $line end] eq "ok" ? [continue] : [list [lindex $line end] "net [join $line { }]"]}}] \
  [lmap line $cell_lines {list [lindex $line 0] "exception [join $line { }]"}]]
foreach label $labels {
  set shown 0
  foreach problem $problems {
    if {$label in [split [lindex $problem 0] ,] && [incr shown] <= 3} {
      puts [lindex $problem 1]
    }
  }
}
puts $summary
if {$total} {
  error "crossings: $total exceptions in $database, see $report_file"
}
