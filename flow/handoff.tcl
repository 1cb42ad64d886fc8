source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set corner_name $::env(HANDOFF_CORNER)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# FILL ABOVE THE ROUTING LAYERS
# The chip's met5 straps and wires cross the block, but the flow's metal fill
# reaches met5 too. Every view is written without the fill above the top
# routing layer, so that the abstract leaves met5 open. Nothing is written back.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set removed 0
foreach fill [$block getFills] {
  if { [[$fill getTechLayer] getRoutingLevel] > $top_level } {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 781 "$removed fill shapes above $::env(MAX_ROUTING_LAYER) left out of the views."

# PARASITICS
# Maximum RC at the slow corner and minimum at the fast one, written as the
# hand-off SPEF from the functional session.
set rc [expr {$corner eq "slow" ? "rcmax" : "rcmin"}]
set rules [expr {$corner eq "slow" ? "max" : "min"}]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef $::env(OBJECTS_DIR)/handoff_${mode}_$corner.spef
write_spef $spef
if { $mode eq "func" } {
  file copy -force $spef $out/$::env(DESIGN_NAME)_$rc.spef
}

# CONSTRAINTS
# The view's copy of the mode's SDC has no set_driving_cell, which
# write_timing_model would count into every arc, and no exception at the
# reset pins (flow/view_sdc.py).
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner_name \
  $out/$::env(DESIGN_NAME)_${mode}_$corner_name.lib

# CLOCK ARRIVAL
# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick by at_mean_arrival. Its early and late arrival go into
# the clock report of the hand-off, for the chip's registers at the edge.
if { $mode eq "func" } {
  set arrival [open $::env(OBJECTS_DIR)/handoff_arrival_$corner_name.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ::arrival_pin [lindex [at_mean_arrival $name] end]
    with_output_to_variable ::arrival_text { report_arrival -digits 4 $::arrival_pin }
    if { ![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $::arrival_text -> early late] } {
      utl::error FLW 783 "No rising arrival of $name at [get_full_name $::arrival_pin]."
    }
    puts $arrival [format "%-10s %-14s %8.3f %8.3f  %s" $name $corner_name $early $late \
      [get_full_name $::arrival_pin]]
  }
  close $arrival
}

# ABSTRACT AND PIN ORDER
# Written once, from the functional session at the slow corner.
if { $mode eq "func" && $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef

  # PIN ORDER
  # Each edge lists its signal pins in the order of flow/madang_dfe.pins, west
  # to east on the north and south edges and south to north on the west and
  # east edges, with the layer and the centre of each pin in um.
  set die [$block getDieArea]
  set edges {west {} north {} east {} south {}}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if { [$box xMin] == [$die xMin] } {
          set edge west
          set along $y
        } elseif { [$box xMax] == [$die xMax] } {
          set edge east
          set along $y
        } elseif { [$box yMax] == [$die yMax] } {
          set edge north
          set along $x
        } elseif { [$box yMin] == [$die yMin] } {
          set edge south
          set along $x
        } else {
          utl::error FLW 782 "Pin [$bterm getName] lies on no edge of the die."
        }
        dict lappend edges $edge [list $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set pins [open $out/$::env(DESIGN_NAME).pins w]
  puts $pins "# Pin order of $::env(DESIGN_NAME), written by flow/handoff.tcl from the final layout."
  puts $pins "# Edge, then port, layer and pin centre (x, y) in um from the block's origin."
  puts $pins [format "# Die %.3f %.3f %.3f %.3f um." [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  dict for {edge entries} $edges {
    puts $pins "\n$edge"
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry along name layer x y
      puts $pins [format "  %-20s %-5s %9.3f %9.3f" $name $layer $x $y]
    }
  }
  close $pins
}
