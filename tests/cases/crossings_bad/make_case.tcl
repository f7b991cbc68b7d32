source flow/settings.tcl
source flow/domains.tcl
set output $::env(OUTPUT)
set expected_file $::env(EXPECTED)

read_db $::env(SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# a switched row near the middle of PD_TRK
set box [lindex [[$block findRegion PD_TRK] getBoundaries] 0]
set middle [expr {([$box yMin] + [$box yMax]) / 2}]
set target NULL
foreach row [$block getRows] {
  if {![string match switched_* [$row getName]]} {
    continue
  }
  set row_box [$row getBBox]
  if {$target eq "NULL" || abs([$row_box yMin] - $middle) < abs([[$target getBBox] yMin] - $middle)} {
    set target $row
  }
}
set row_box [$target getBBox]
set x [expr {[$row_box xMin] + [dbu 20]}]
set y [$row_box yMin]

# one clamp moved into that row
set clamp [$block findInst {u_iso/g_bit[1].u_and}]
if {$clamp eq "NULL"} {
  error "crossings-bad: no clamp u_iso/g_bit\[1\].u_and"
}
$clamp setLocation $x $y
$clamp setPlacementStatus PLACED

# buffer in that row on a bypass register output that feeds the next bypass register
set net NULL
foreach inst [$block getInsts] {
  if {![string match u_bypass/* [plain_name $inst]] || [domain_of $inst] ne "PD_AO"} {
    continue
  }
  set output_term [$inst getFirstOutput]
  if {$output_term eq "NULL" || [$output_term getNet] eq "NULL"} {
    continue
  }
  set candidate [$output_term getNet]
  if {[llength [$candidate getBTerms]]} {
    continue
  }
  foreach iterm [$candidate getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [domain_of $load] eq "PD_AO" && [string match u_bypass/* [plain_name $load]]} {
      set net $candidate
      set moved_load $iterm
      break
    }
  }
  if {$net ne "NULL"} {
    break
  }
}
if {$net eq "NULL"} {
  error "crossings-bad: no bypass net to buffer"
}
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] crossings_bad_buffer]
set branch [odb::dbNet_create $block crossings_bad_branch]
$moved_load disconnect
$moved_load connect $branch
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $branch
set_domain $buffer PD_AO
[$buffer findITerm VDD] connect [$block findNet VDD_AO]
[$buffer findITerm VSS] connect [$block findNet VSS]
$buffer setLocation [expr {$x + [dbu 20]}] $y
$buffer setPlacementStatus PLACED

write_db $output
set handle [open $expected_file w]
puts $handle "clamp_rows [plain_name $clamp]"
puts $handle "switched_buffer [plain_name $buffer]"
close $handle
puts "crossings-bad: [plain_name $clamp] and a buffer on [$net getName] placed in [$target getName]"
