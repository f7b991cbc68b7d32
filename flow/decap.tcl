# Decap cells in the row gaps before detailed routing: each free span keeps decap_reserve_sites
# at its east end for the ECO stage's repair, and decap takes the rest, largest cell first. The
# decap is locked, since the routed repair removes and refills every spacer cell that is not.
proc place_decaps {} {
  global decap_cells decap_reserve_sites
  set block [ord::get_db_block]
  set db [ord::get_db]
  row_spans
  set masters {}
  foreach name $decap_cells {
    lappend masters [$db findMaster $name]
  }
  set masters [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters]
  set placed {}
  dict for {row_y segments} $::spare_rows {
    set taken [lsort -integer -index 0 [expr {[dict exists $::spare_spans $row_y] ? [dict get $::spare_spans $row_y] : {}}]]
    foreach segment $segments {
      lassign $segment row_x0 row_x1 orient pitch
      set start $row_x0
      foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
        lassign $span span_x0 span_x1
        if {$span_x1 <= $start} {
          continue
        }
        set end [expr {min($span_x0, $row_x1) - $decap_reserve_sites * $pitch}]
        set x [expr {$row_x0 + (($start - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
        foreach master $masters {
          while {$x + [$master getWidth] <= $end} {
            set inst [odb::dbInst_create $block $master decap_[llength $placed]]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus LOCKED
            lappend placed $inst
            set x [expr {$x + [$master getWidth]}]
          }
        }
        set start [expr {max($start, $span_x1)}]
        if {$start >= $row_x1} {
          break
        }
      }
    }
  }
  return $placed
}
