source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# LEAF GROUPS
# Registers hang on leaf buffers of at most group_size registers each, each
# leaf at its group's centroid. The groups come from halving the registers
# across the longer side of their box until each is small enough. Groups cut
# by height alone ran the width of the output stream, and a leaf there drove
# 0.19 pF in 0.54 ns at the slow corner.
set ::clock_group_size 16

proc split_registers {registers} {
  if { [llength $registers] <= $::clock_group_size } {
    return [list $registers]
  }
  set xs [lmap register $registers { lindex $register 1 }]
  set ys [lmap register $registers { lindex $register 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $registers]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_registers [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_registers [lrange $sorted $half end]]]
}

proc hang_leaf_groups {registers input prefix} {
  set block [ord::get_db_block]
  set index 0
  foreach group [split_registers $registers] {
    set leaf_name "${prefix}_leaf_$index"
    incr index
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    $leaf_net setSigType CLOCK
    foreach member $group {
      [lindex $member 0] connect $leaf_net
    }
    lassign [centroid_of [lmap member $group { lindex $member 0 }]] x y
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_leaf_master] $leaf_name]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $input
    [$leaf findITerm X] connect $leaf_net
  }
}

proc unhook_registers {net} {
  set registers {}
  foreach iterm [clock_sinks $net] {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $iterm $x $y]
      $iterm disconnect
    }
  }
  return $registers
}

# SRAM CLOCK CHAINS
# The trunk hook took each SRAM clock pin off its gated net, with the
# registers that its read port feeds. Each pin is now fed from its gate's
# output by a chain of clock buffers, one every chain_pitch along the way,
# x first. The port 0 pins of the capture buffers lie at the die's corners,
# over 2 mm from their gate.
#
# Where the read registers stand on the macro's far side, their leaves get a
# chain of their own to the registers' centroid, and the leaf level takes
# the place of one chain step. Hung on the pin's chain, the capture
# registers came 0.5 ns after the pin and set the insertion.
set branches [clock_branches]
foreach net [$block getNets] {
  if { ![regexp {^clock_macro_([a-z0-9]+(?:_sram)?)_\d+_clk\d$} [$net getName] -> region] } {
    continue
  }
  set sram {}
  foreach iterm [clock_sinks $net] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set sram $iterm
    }
  }
  set registers [unhook_registers $net]
  lassign [dict get $branches $region] root tree gate
  set gated [chain_source $region $gate]
  set start [$gate getLocation]

  # Chain to the pin
  lassign [$sram getAvgXY] found pin_x pin_y
  set points [list $start [list $pin_x [lindex $start 1]] [list $pin_x $pin_y]]
  set length [expr {abs($pin_x - [lindex $start 0]) + abs($pin_y - [lindex $start 1])}]
  set pin_count [expr {1 + 2 * max(1, int(ceil($length / (2 * $::clock_chain_pitch * $dbu))))}]
  place_chain "[$net getName]_chain" $points $pin_count $gated $net
  if { [llength $registers] == 0 } {
    continue
  }

  # Chain to the read registers, where it is shorter than the pin's. Each
  # extra chain loads the gate, which slows every branch below it.
  lassign [chain_to_registers $start $registers] count points
  if { $count < $pin_count } {
    set read_net [place_chain "[$net getName]_read" $points $count $gated ""]
  } else {
    set read_net $net
  }
  hang_leaf_groups $registers $read_net [$net getName]
}

detailed_placement
