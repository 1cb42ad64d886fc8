set block [ord::get_db_block]

# MACRO PLACEMENT
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    utl::error FLW 722 "Macro [$inst getName] is not fixed in place."
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 723 "Macro [$inst getName] lies outside the core."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 724 "Macros [$inst getName] and [$other getName] overlap."
    }
  }
}

# SUPPLY CONNECTIONS
source [file join [file dirname [info script]] supply_pins.tcl]

# Each SRAM forms a part of the grid of its own, joined to the rest only
# through the chip's met5, so parts that have a pin of the block count as fed.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName] -floorplanning {*}$::env(GRID_CHECK_ARGS) \
      -error_file $::env(REPORTS_DIR)/2_grid_[$net getName].rpt
  }
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
