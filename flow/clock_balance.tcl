source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set branches [clock_branches]

# LEAF BALANCE
# The tree builder balances each leaf tree on its own, and the gates all
# start at the same latency. The gates of the shorter trees, and the ungated
# delay cell, are now delayed so that each branch's registers see the clock
# within balance_slack of the latest branch, which sets the insertion and
# stays where it is. A delay cell at a gate's clock pin drives that pin
# alone, so it lands within a few tens of picoseconds of its aim, where one
# ahead of a tree's top overshot by 0.25 ns. A gate is never taken past
# gate_ceiling, so that one more cell keeps it 0.1 ns inside its window, nor
# its SRAM chains past the latest branch, since they move with it. The routed trees are balanced again by the sign-off timer.
set balance_slack [expr {[info exists ::env(CLOCK_BALANCE_SLACK)] ? $::env(CLOCK_BALANCE_SLACK) : 0.15}]
# Extracted wires read a padded gate up to 0.21 ns later than this estimate
# (u_gate_cal at 1.826 ns in runs/r34 for 1.62 here), so release 2.0 sets
# CLOCK_GATE_CEILING to 1.48 ns.
set gate_ceiling [expr {[info exists ::env(CLOCK_GATE_CEILING)] ? $::env(CLOCK_GATE_CEILING) : 1.62}] ;# ns at ss_100C_1v60
set sram_pins [sram_clock_pins]
set local_feed [expr {![info exists ::env(LOCAL_GATE_FEED)] || $::env(LOCAL_GATE_FEED)}]

# A regional gate and the local gates below it move together when the
# regional gate's clock pin is delayed. That pin takes the least that any of
# them lacks, within gate_ceiling, each local gate the rest of its own at its
# clock pin, and the regional gate's own tree the rest of its own ahead of
# its top. A local gate has no window of its own.
set parent_of {}
set gate_names {}
dict for {name branch} $branches {
  dict set gate_names [[lindex $branch 2] getName] $name
}
dict for {name branch} $branches {
  if { [string match *u_load_gate_* $name] } {
    set above [gate_above [lindex $branch 2]]
    if { $above eq "" || ![dict exists $gate_names [$above getName]] } {
      utl::error FLW 877 "No regional gate above the local gate $name."
    }
    dict set parent_of $name [dict get $gate_names [$above getName]]
  }
}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name branch} $branches {
    lassign $branch root net
    set registers [registers_below $net]
    if { [llength $registers] > 0 } {
      dict set means $name [clock_latency_mean $registers]
    }
  }
  if { $round == 0 } {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set earlies {}
  dict for {name mean} $means {
    dict set earlies $name [expr {$latest - $balance_slack - $mean}]
  }
  set family {}
  dict for {name parent} $parent_of {
    if { [dict exists $earlies $name] } {
      dict lappend family $parent [dict get $earlies $name]
    }
  }
  set applied {}
  dict for {name branch} $branches {
    lassign $branch root net inst
    if { ![dict exists $means $name] } {
      continue
    }
    set early [dict get $earlies $name]
    if { [dict exists $parent_of $name] } {
      set early [expr {$early - [dict get $applied [dict get $parent_of $name]]}]
      set room $early
    } else {
      set room [expr {$gate_ceiling - [clock_latency $root]}]
      if { [dict exists $family $name] } {
        set room [expr {min($room, [tcl::mathfunc::min {*}[dict get $family $name]])}]
      }
    }
    dict for {pin place} $sram_pins {
      lassign [split $pin /] macro_name pin_name
      set pin_net [[[$block findInst $macro_name] findITerm $pin_name] getNet]
      if { [regexp "^clock_macro_${name}_\\d+_clk" [$pin_net getName]] } {
        set room [expr {min($room, $latest - [clock_latency $pin])}]
      }
    }
    utl::info FLW 767 [format "Branch %s: registers at %.3f ns on average, %.3f ns early, %.3f ns of room at the gate." \
      $name [dict get $means $name] $early $room]
    set delay [expr {max(0.0, min($early, $room))}]
    dict set applied $name $delay
    lassign [$inst getLocation] x y
    if { $delay > $clock_pad_tolerance } {
      pad_clock_pins [list $root] [expr {[clock_latency $root] + $delay}] clock_balance_${name}_$round [list $x $y] 0.12
    }

    # What the gate has no room for goes ahead of the tree's top, short by
    # 0.1 ns for the overshoot there.
    set rest [expr {$early - $delay - 0.1}]
    # Copies of local gates that stand in the regional tree (LOCAL_GATE_FEED
    # = 0) take that delay too, so it stops short of the earliest of them.
    if { !$local_feed && [dict exists $family $name] } {
      set rest [expr {min($rest, [tcl::mathfunc::min {*}[dict get $family $name]] - $delay - 0.1)}]
    }
    if { $round == 0 && $rest > $clock_pad_tolerance } {
      set tops [tree_tops $net]
      pad_clock_pins $tops [expr {[clock_latency [lindex $tops 0]] + $rest}] clock_balance_${name}_top [list $x $y]
      # ... and their own pads count it as applied.
      if { !$local_feed } {
        dict set applied $name [expr {$delay + $rest}]
      }
    }
  }
}

# SRAM PADDING
# Pins that their chain brings in early, and the leaf buffers of the read
# registers, are padded to the registers' mean.
estimate_parasitics -placement
set target [clock_latency_mean [concat {*}[lmap {name branch} $branches { registers_below [lindex $branch 1] }]]]
dict for {pin place} $sram_pins {
  set name "clock_sram_[string map {. _ / _} $pin]"
  pad_clock_pins [list $pin] $target $name $place
}
foreach inst [$block getInsts] {
  if { [string match clock_macro_*_leaf_* [$inst getName]] } {
    set registers [clock_sinks [[$inst findITerm X] getNet]]
    set early [expr {$target - [clock_latency_mean [lmap iterm $registers { iterm_name $iterm }]]}]
    lassign [$inst getLocation] x y
    pad_clock_pins [list [$inst getName]/A] [expr {[clock_latency [$inst getName]/A] + $early}] \
      clock_sram_[$inst getName] [list $x $y]
  }
}
detailed_placement

# REPORT
estimate_parasitics -placement
dict for {name branch} $branches {
  lassign $branch root net
  set latencies [lmap pin [registers_below $net] { clock_latency $pin }]
  if { [llength $latencies] == 0 } {
    continue
  }
  utl::info FLW 765 [format "Branch %s: root %.3f ns, %d registers %.3f to %.3f ns." $name \
    [clock_latency $root] [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
dict for {pin place} $sram_pins {
  utl::info FLW 766 [format "SRAM clock %s: %.3f ns." $pin [clock_latency $pin]]
}
