source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set branches [clock_branches]

# LEAF BALANCE
# The tree builder balances each leaf tree on its own. Each branch whose
# registers see the clock more than balance_slack before the latest branch
# gets delay below its gate, ahead of the top of its tree, so that the gate
# keeps its place on the trunk. The slack keeps the latest branch, which
# sets the insertion, where it is; the routed trees are balanced again by
# the sign-off timer. The SRAM chains stay on the gate's output. A second
# round takes up what the first moved.
set balance_slack 0.20
set sram_pins [sram_clock_pins]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name branch} $branches {
    lassign $branch root net
    dict set means $name [clock_latency_mean [registers_below $net]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name branch} $branches {
    lassign $branch root net inst
    set early [expr {$latest - $balance_slack - [dict get $means $name]}]
    utl::info FLW 767 [format "Branch %s: registers at %.3f ns on average, %.3f ns early." $name \
      [dict get $means $name] $early]
    if { $early > $clock_pad_tolerance } {
      set tops [tree_tops $net]
      lassign [$inst getLocation] x y
      pad_clock_pins $tops [expr {[clock_latency [lindex $tops 0]] + $early}] \
        clock_balance_${name}_$round [list $x $y]
    }
  }
}

# SRAM PADDING
# Pins that their chain brings in early, the trees of the stream registers
# and the leaf buffers of the read registers are padded to the registers'
# mean.
estimate_parasitics -placement
set target [clock_latency_mean [concat {*}[lmap {name branch} $branches { registers_below [lindex $branch 1] }]]]
dict for {pin place} $sram_pins {
  set name "clock_sram_[string map {. _ / _} $pin]"
  pad_clock_pins [list $pin] $target $name $place
}
foreach net [$block getNets] {
  if { [string match clock_macro_*_stream [$net getName]] } {
    set tops [tree_tops $net]
    set early [expr {$target - [clock_latency_mean [registers_below $net]]}]
    pad_clock_pins $tops [expr {[clock_latency [lindex $tops 0]] + $early}] clock_sram_[$net getName] \
      [centroid_of [clock_sinks $net]]
  }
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
  utl::info FLW 765 [format "Branch %s: root %.3f ns, %d registers %.3f to %.3f ns." $name \
    [clock_latency $root] [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
dict for {pin place} $sram_pins {
  utl::info FLW 766 [format "SRAM clock %s: %.3f ns." $pin [clock_latency $pin]]
}
