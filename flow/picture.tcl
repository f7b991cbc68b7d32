source flow/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master [list $interval_bank_master $vote_bank_master] {
  if {[file exists $platform/$master.lef]} {
    read_lef $platform/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(DEF)

# AREA draws part of the die; HIDE_SUPPLIES=1 leaves the grid out, as the clock tree picture does
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
set options {}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
if {[info exists ::env(HIDE_SUPPLIES)] && $::env(HIDE_SUPPLIES)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
# HIDE_WIRES=1 draws the cells alone
if {[info exists ::env(HIDE_WIRES)] && $::env(HIDE_WIRES)} {
  foreach kind {Signal Clock Power Ground Reset Analog Scan} {
    lappend options -display_option "Nets/$kind false"
  }
}
# HIGHLIGHT names cell patterns, each drawn in a highlight colour of its own
if {[info exists ::env(HIGHLIGHT)]} {
  set group 0
  foreach pattern $::env(HIGHLIGHT) {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
}
save_image {*}$options -width $width $::env(IMAGE)
