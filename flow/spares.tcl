source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE CELLS
# Groups are spread over the logic in proportion to its cells, one for every
# SPARE_CELLS cells of a 200 um bin, and one more for every
# SPARE_CELLS_REGISTER_PORT cells of the register port there, since a
# metal-only change most often lands in the register map. Inputs are tied
# low from the group's own tie cell and outputs stay open. Gates and the tie
# cell are dont_touch. The flop and the clock gate stay free, since a
# dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_kinds {
  nand2 sky130_fd_sc_hd__nand2_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  nor2 sky130_fd_sc_hd__nor2_2
  inv sky130_fd_sc_hd__inv_2
  inv sky130_fd_sc_hd__inv_2
  mux2 sky130_fd_sc_hd__mux2_2
  buf sky130_fd_sc_hd__buf_4
  buf sky130_fd_sc_hd__buf_4
  flop sky130_fd_sc_hd__dfrtp_1
  gate sky130_fd_sc_hd__dlclkp_1
}
set bin [expr {200 * $dbu}]
set bins [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match *tapvpwrvgnd* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  if { ![dict exists $bins $key] } {
    dict set bins $key [list 0 0 0 0]
  }
  lassign [dict get $bins $key] count sx sy port
  incr port [string match u_regs.* [$inst getName]]
  dict set bins $key [list [expr {$count + 1}] [expr {$sx + $x}] [expr {$sy + $y}] $port]
  incr logic_cells
}
set spare_groups {}
dict for {key value} $bins {
  lassign $value count sx sy port
  set groups_here [expr {int(round(double($count) / $::env(SPARE_CELLS)))
                         + int(round(double($port) / $::env(SPARE_CELLS_REGISTER_PORT)))}]
  for {set g 0} {$g < $groups_here} {incr g} {
    # several groups in a bin stand apart along the bin's mean row
    set offset [expr {($g - ($groups_here - 1) / 2.0) * 40 * $dbu}]
    lappend spare_groups [list [expr {round($sx / double($count) + $offset)}] [expr {round($sy / double($count))}]]
  }
}

set spare_report [open $::env(REPORTS_DIR)/3_spares.rpt w]
set index 0
foreach place $spare_groups {
  lassign $place x y
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] spare_${index}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm LO] connect $low
  $tie setDoNotTouch 1
  set member 0
  foreach {kind master} $spare_kinds {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${index}_${kind}_$member]
    $inst setLocation [expr {$x + (($member % 6) - 3) * 4 * $dbu}] [expr {$y + ($member / 6) * 3 * $dbu}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
        $iterm connect $low
      }
    }
    if { $kind ni {flop gate} } {
      $inst setDoNotTouch 1
    }
    incr member
  }
  puts $spare_report [format "spare_%d %.1f %.1f" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}
close $spare_report
utl::info FLW 871 [format "%d spare groups of %d cells for %d logic cells." \
  $index [expr {[llength $spare_kinds] / 2 + 1}] $logic_cells]
