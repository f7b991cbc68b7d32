set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set macro_masters [list $interval_bank_master $vote_bank_master]

# The abstracts are the flow platform's, which sign-off reads too: its technology names the
# via rules that the database's vias refer to. A memory that it lacks comes from the kit.
if {![info exists read_views] || $read_views} {
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  foreach master $macro_masters {
    if {[file exists $platform/$master.lef]} {
      read_lef $platform/$master.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$master.lef
    }
  }
}

# Sign-off times the cells with the flow platform's views, whose tables are a little faster
# than the kit's; a stage that repairs on extracted wires reads them too.
if {[info exists platform_cell_views] && $platform_cell_views} {
  set cell_liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
} else {
  set cell_liberty_dir $kit/sg13g2_stdcell/lib
}

# a stage may name several corners, each {name cell_corner sram_corner}
if {![info exists library_corners]} {
  set library_corners [list [list slow $slow_corner $slow_corner]]
}
set corner_option {}
if {[llength $library_corners] > 1} {
  define_corners {*}[lmap entry $library_corners {lindex $entry 0}]
}
foreach entry $library_corners {
  lassign $entry corner cell_corner sram_corner
  if {[llength $library_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  read_liberty {*}$corner_option $cell_liberty_dir/sg13g2_stdcell_$cell_corner.lib
  foreach master $macro_masters {
    read_liberty {*}$corner_option $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
}
