source flow/settings.tcl
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc $::env(SDC)
set report_file $::env(REPORT)
set bar [expr {[info exists ::env(RATIO)] ? $::env(RATIO) : 0.9}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $top}]
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    error "limit ratio: $file is missing"
  }
}

# cell views as sign-off times them
set platform_cell_views 1
set read_views 0
set library_corners [list [list slow $slow_corner $slow_corner]]
source flow/libraries.tcl
read_verilog $netlist
link_design $design

set ::clock_tree_built 1
read_sdc $sdc

# The timer's path divider stays "/" while the SPEF is read. The netlist's flat names hold escaped slashes,
# which the SPEF's own divider (|) would not find.
read_spef $spef
source tests/annotation.tcl
lassign [driver_annotation] partial open_spares missing
if {$partial || [llength $missing]} {
  error "limit ratio: parasitics not read for every net ([llength $missing] drivers, such as [lindex $missing 0], and $partial partially)"
}
puts "limit ratio: $open_spares open spare outputs without parasitics"

set_cmd_units -time ns -capacitance fF

# Each row is a pin whose limit the timer applies: the Liberty pin's or library's, or the SDC's where tighter.
proc limit_rows {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -max_count 100000000 -no_line_splits -digits 6
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      if {![string is double -strict $limit] || ![string is double -strict $value] || $limit <= 0} {
        error "limit ratio: unreadable $kind row: $line"
      }
      lappend rows [list $pin $limit $value [expr {$value / $limit}]]
    } elseif {![regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit|^-+$} $line]} {
      error "limit ratio: unreadable $kind line: $line"
    }
  }
  if {[llength $rows] == 0} {
    error "limit ratio: the timer reported no $kind limits"
  }
  return [lsort -real -decreasing -index 3 $rows]
}

set capacitance_rows [limit_rows max_capacitance]
set slew_rows [limit_rows max_slew]

set report [open $report_file w]
puts $report "limit ratio: [file tail $sdc], $slow_corner, [file tail $spef], bar [format %.0f [expr {$bar * 100}]]%"
puts $report ""
puts $report [format "%-64s %-40s %9s %9s %7s" "net" "driver" "load fF" "limit fF" "ratio"]
foreach row [lrange $capacitance_rows 0 9] {
  lassign $row pin limit value ratio
  set object [sta::get_port_pin_error pin $pin]
  set net [expr {[$object is_top_level_port] ? [[$object term] net] : [$object net]}]
  puts $report [format "%-64s %-40s %9.2f %9.2f %6.1f%%" [get_full_name $net] $pin $value $limit [expr {$ratio * 100}]]
}
puts $report ""
puts $report [format "%-64s %9s %9s %7s" "pin" "slew ns" "limit ns" "ratio"]
foreach row [lrange $slew_rows 0 9] {
  lassign $row pin limit value ratio
  puts $report [format "%-64s %9.4f %9.4f %6.1f%%" $pin $value $limit [expr {$ratio * 100}]]
}
puts $report ""

set failed 0
foreach {kind rows} [list capacitance $capacitance_rows slew $slew_rows] {
  set over [lmap row $rows {expr {[lindex $row 3] > $bar ? [lindex $row 0] : [continue]}}]
  puts $report [format "%-11s %d pins checked, %d over %.0f%%, worst %.1f%%" $kind [llength $rows] [llength $over] \
    [expr {$bar * 100}] [expr {[lindex $rows 0 3] * 100}]]
  foreach pin $over {
    puts $report "over $kind $pin"
  }
  incr failed [llength $over]
}
close $report

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
if {$failed} {
  puts "limit ratio: FAIL, $failed pins over the bar"
  exit 1
}
puts "limit ratio: pass"
