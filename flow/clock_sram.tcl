source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_master sky130_fd_sc_hd__clkbuf_16
set chain_pitch 800.0

# SRAM CLOCK CHAINS
# The trunk hook took each SRAM clock pin off its gated net, with the
# registers that its read port feeds. Each pin is now fed from its gate's
# output by a chain of clock buffers, one every chain_pitch along the way,
# x first. The port 0 pins of the capture buffers lie at the die's corners,
# over 2 mm from their gate. The registers hang on the chain's end in
# groups of at most group_size, each under a leaf buffer at its centroid.
set leaf_master sky130_fd_sc_hd__clkbuf_8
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

  # Leaf groups along the pins
  set registers [lsort -integer -index 1 $registers]
  for {set first 0} {$first < [llength $registers]} {incr first $group_size} {
    set group [lrange $registers $first [expr {$first + $group_size - 1}]]
    set leaf_name "[$net getName]_leaf_[expr {$first / $group_size}]"
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    $leaf_net setSigType CLOCK
    foreach member $group {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $leaf_net
    }
    lassign [centroid_of [lmap member $group { lindex $member 0 }]] x y
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] $leaf_name]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
  }

  # Chain from the gate
  lassign [dict get $branches $region] root gated gate
  lassign [$gate getLocation] gate_x gate_y
  lassign [$sram getAvgXY] found pin_x pin_y
  set run_x [expr {abs($pin_x - $gate_x)}]
  set length [expr {$run_x + abs($pin_y - $gate_y)}]
  set count [expr {max(1, int(ceil($length / ($chain_pitch * $dbu))))}]
  set input $gated
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$length * $i / double($count)}]
    if { $along <= $run_x } {
      set x [expr {$gate_x + ($pin_x > $gate_x ? 1 : -1) * $along}]
      set y $gate_y
    } else {
      set x $pin_x
      set y [expr {$gate_y + ($pin_y > $gate_y ? 1 : -1) * ($along - $run_x)}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_master] "[$net getName]_chain_$i"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if { $i == $count - 1 } {
      set output $net
    } else {
      set output [odb::dbNet_create $block "[$net getName]_chain_${i}_net"]
      $output setSigType CLOCK
    }
    [$buffer findITerm X] connect $output
    set input $output
  }
}
detailed_placement
