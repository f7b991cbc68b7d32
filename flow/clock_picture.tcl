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
save_image {*}[expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}] -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
