# Drivers without extracted wires, read from the timer. The open outputs of spare cells have no
# net and so no wires: they are counted apart. Returns the count of the report's partially
# annotated drivers, the count of open spare outputs and the other unannotated driver pins.
proc driver_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "annotation: no count of partially unannotated drivers in the timer's report"
  }
  set open_spares 0
  set missing {}
  set section ""
  foreach line [split $text \n] {
    set pin [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $pin -> partially]} {
      set section [expr {$partially eq "" ? "full" : "partial"}]
      continue
    }
    if {$pin eq "" || $section ne "full"} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[string match *spare_g* $pin] && ($net eq "" || $net eq "NULL")} {
      incr open_spares
    } else {
      lappend missing $pin
    }
  }
  return [list $partial $open_spares $missing]
}
