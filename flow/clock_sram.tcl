source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_master sky130_fd_sc_hd__clkbuf_16
set chain_pitch 800.0

# Whether a path of axis-parallel legs runs through a macro
proc path_blocked {points} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x1 y1
      lassign $to x2 y2
      if { max($x1, $x2) > [$box xMin] && min($x1, $x2) < [$box xMax]
           && max($y1, $y2) > [$box yMin] && min($y1, $y2) < [$box yMax] } {
        return 1
      }
    }
  }
  return 0
}

# Buffers at even steps along a path of two legs, the first at its start.
# Returns the net that the last one drives.
proc place_chain {master prefix points count input output} {
  set block [ord::get_db_block]
  lassign $points start corner end
  set first_leg [expr {abs([lindex $corner 0] - [lindex $start 0]) + abs([lindex $corner 1] - [lindex $start 1])}]
  set length [expr {$first_leg + abs([lindex $end 0] - [lindex $corner 0]) + abs([lindex $end 1] - [lindex $corner 1])}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$length * $i / double($count)}]
    if { $along <= $first_leg } {
      lassign [list $start $corner $along] from to step
    } else {
      lassign [list $corner $end [expr {$along - $first_leg}]] from to step
    }
    lassign $from x1 y1
    lassign $to x2 y2
    set x [expr {$x1 + ($x2 > $x1 ? 1 : ($x2 < $x1 ? -1 : 0)) * $step}]
    set y [expr {$y1 + ($y2 > $y1 ? 1 : ($y2 < $y1 ? -1 : 0)) * $step}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$i"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if { $i == $count - 1 && $output ne "" } {
      set next $output
    } else {
      set next [odb::dbNet_create $block "${prefix}_${i}_net"]
      $next setSigType CLOCK
    }
    [$buffer findITerm X] connect $next
    set input $next
  }
  return $input
}

# SRAM CLOCK CHAINS
# The trunk hook took each SRAM clock pin off its gated net, with the
# registers that its read port feeds. Each pin is now fed from its gate's
# output by a chain of clock buffers, one every chain_pitch along the way,
# x first. The port 0 pins of the capture buffers lie at the die's corners,
# over 2 mm from their gate.
#
# The read registers hang on leaf buffers of at most group_size registers
# each. Where they stand on the macro's far side, the leaves get a chain of
# their own to the registers' centroid, along whichever way round misses
# the macros, and the leaf level takes the place of one chain step. Hung on
# the pin's chain, the capture registers came 0.5 ns after the pin and set
# the insertion.
set leaf_master sky130_fd_sc_hd__clkbuf_16
set group_size 16
set branches [clock_branches]
foreach net [$block getNets] {
  if { ![regexp {^clock_macro_([a-z0-9]+)_\d+_clk\d$} [$net getName] -> region] } {
    continue
  }
  set sram {}
  set registers {}
  foreach iterm [clock_sinks $net] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set sram $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $iterm $x $y]
    }
  }
  lassign [dict get $branches $region] root gated gate
  set start [$gate getLocation]

  # Chain to the pin
  lassign [$sram getAvgXY] found pin_x pin_y
  set points [list $start [list $pin_x [lindex $start 1]] [list $pin_x $pin_y]]
  set length [expr {abs($pin_x - [lindex $start 0]) + abs($pin_y - [lindex $start 1])}]
  set pin_count [expr {max(1, int(ceil($length / ($chain_pitch * $dbu))))}]
  foreach iterm [lmap register $registers { lindex $register 0 }] {
    $iterm disconnect
  }
  place_chain $chain_master "[$net getName]_chain" $points $pin_count $gated $net
  if { [llength $registers] == 0 } {
    continue
  }

  # Chain to the read registers, where it is shorter than the pin's. Each
  # extra chain loads the gate, which slows every branch below it.
  lassign [centroid_of [lmap register $registers { lindex $register 0 }]] end_x end_y
  set points [list $start [list $end_x [lindex $start 1]] [list $end_x $end_y]]
  if { [path_blocked $points] } {
    set turned [list $start [list [lindex $start 0] $end_y] [list $end_x $end_y]]
    if { ![path_blocked $turned] } {
      set points $turned
    }
  }
  set length [expr {abs($end_x - [lindex $start 0]) + abs($end_y - [lindex $start 1])}]
  set count [expr {max(1, int(round($length / ($chain_pitch * $dbu))))}]
  if { $count < $pin_count } {
    set read_net [place_chain $chain_master "[$net getName]_read" $points $count $gated ""]
  } else {
    set read_net $net
  }

  # Leaf groups
  set registers [lsort -integer -index 1 $registers]
  for {set first 0} {$first < [llength $registers]} {incr first $group_size} {
    set group [lrange $registers $first [expr {$first + $group_size - 1}]]
    set leaf_name "[$net getName]_leaf_[expr {$first / $group_size}]"
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    $leaf_net setSigType CLOCK
    foreach member $group {
      [lindex $member 0] connect $leaf_net
    }
    lassign [centroid_of [lmap member $group { lindex $member 0 }]] x y
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] $leaf_name]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $read_net
    [$leaf findITerm X] connect $leaf_net
  }
}
detailed_placement
