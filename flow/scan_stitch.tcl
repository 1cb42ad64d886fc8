# Hooks are sourced inside a procedure, so what the procedures below share
# is global.
global clock_cache

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_cache [dict create]

set core_chains 6
set leaf_fanout 32
set branch_fanout 16
set stripe_height 20.0
set leaf_buffer sky130_fd_sc_hd__buf_4
set branch_buffer sky130_fd_sc_hd__buf_8
set port_buffer sky130_fd_sc_hd__buf_2

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port and nearest regional gate of a clock net, through buffers,
# inverters and clock gates
proc clock_of {net} {
  global clock_cache
  if { [dict exists $clock_cache $net] } {
    return [dict get $clock_cache $net]
  }
  set ports [$net getBTerms]
  if { [llength $ports] > 0 } {
    set result [list [[lindex $ports 0] getName] {}]
  } else {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      utl::error FLW 741 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match *dlclkp* $master] } {
      # a local gate counts as the regional gate above it
      lassign [clock_of [[$inst findITerm CLK] getNet]] port upper
      set result [list $port [expr {$upper ne "" ? $upper : [$inst getName]}]]
    } elseif { [llength [signal_inputs $inst]] == 1 } {
      set result [clock_of [[lindex [signal_inputs $inst] 0] getNet]]
    } else {
      utl::error FLW 742 "Clock net [$net getName] is driven by $master ([$inst getName])."
    }
  }
  dict set clock_cache $net $result
  return $result
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

# Net after the buffer that the placer puts on an input port
proc beyond_port_buffers {net} {
  while { 1 } {
    set loads [$net getITerms]
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set output [output_of $inst]
    if { ![string match *buf* [[$inst getMaster] getName]] || [$output getNet] eq "NULL" } {
      return $net
    }
    set net [$output getNet]
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 743 "The design has no port $name."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc new_buffer {master name location input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# SCAN FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL" } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" } {
    set clock_pin [$inst findITerm CLK_N]
  }
  lassign [clock_of [$clock_pin getNet]] port gate
  dict lappend domains $port [list $inst $gate {*}[centre $inst]]
}

# CHAIN ORDER
# Flops of one regional gate stay together, so that a chain leaves a gated
# branch at most once. Inside a region the chain runs in stripes, east and
# west in turn.
proc serpentine {flops stripe} {
  set ordered {}
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 3] / $stripe)}] $flop
  }
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set order [expr {$east ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer $order -index 2 [dict get $rows $row]]
    set east [expr {!$east}]
  }
  return $ordered
}

# Scan ports follow the clock ports: clk_core chains first, then clk_adc0,
# clk_adc1 and clk_reg.
set clock_ports {clk_core clk_adc0 clk_adc1 clk_reg}
foreach port [dict keys $domains] {
  if { $port ni $clock_ports } {
    utl::error FLW 744 "Scan flops on clock $port, which has no scan chain."
  }
}

set stripe [expr {round($stripe_height * $dbu)}]
set chains {}
foreach port $clock_ports {
  if { ![dict exists $domains $port] } {
    utl::error FLW 747 "No scan flop on clock $port."
  }
  set regions [dict create]
  foreach flop [dict get $domains $port] {
    dict lappend regions [lindex $flop 1] $flop
  }
  set ordered {}
  foreach region [lsort [dict keys $regions]] {
    lappend ordered {*}[serpentine [dict get $regions $region] $stripe]
  }
  set count [expr {$port eq "clk_core" ? $core_chains : 1}]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set i 0} {$i < $count} {incr i} {
    lappend chains [list $port [lrange $ordered [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]]
  }
}

# STITCHING
# Each chain ends at the last flop in its order that has a reset, so that
# scan_out is known once reset is asserted. Synchroniser stages are passed
# over: their data comes from another clock and may stay unknown after the
# reset ends.
proc has_reset {inst} {
  return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain port flops
  set last -1
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $flops $i 0]
    if { [has_reset $inst] && ![string match *_sync.* [$inst getName]] } {
      set last $i
      break
    }
  }
  if { $last < 0 } {
    utl::error FLW 748 "Chain $index on $port has no flop with a reset outside a synchroniser."
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  set previous [beyond_port_buffers [port_net "scan_in\[$index\]"]]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low until this point. Follow the port's buffers
  # back to the tie and drive the buffer nearest to it from the chain.
  set net [port_net "scan_out\[$index\]"]
  set target NULL
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match *conb* [[$inst getMaster] getName]] } {
      $driver disconnect
      break
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      utl::error FLW 745 "scan_out\[$index\] is driven by [$inst getName], not by a tie."
    }
    set target [lindex $inputs 0]
    set net [$target getNet]
  }
  if { $target eq "NULL" } {
    new_buffer $port_buffer "scan_out_buffer_$index" [centre [lindex $flops end 0]] $previous $net
  } else {
    $target connect $previous
  }

  puts $report "scan_in\[$index\] scan_out\[$index\] $port [llength $flops] flops"
  incr index
}
close $report

# Ties left without loads
foreach inst [$block getInsts] {
  if { ![string match *conb* [[$inst getMaster] getName]] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      set used 1
    }
  }
  if { !$used } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# SCAN ENABLE TREE
# Leaves take runs of neighbouring flops in chain order, branches take runs
# of leaves, and the port feeds the branches.
proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set root [beyond_port_buffers [port_net scan_en]]
set leaves {}
set flop_count 0
foreach chain $chains {
  set flops [lindex $chain 1]
  incr flop_count [llength $flops]
  for {set i 0} {$i < [llength $flops]} {incr i $leaf_fanout} {
    set group [lrange $flops $i [expr {$i + $leaf_fanout - 1}]]
    set net [odb::dbNet_create $block "scan_en_leaf_[llength $leaves]"]
    foreach flop $group {
      [[lindex $flop 0] findITerm SCE] connect $net
    }
    set location [centroid [lmap flop $group { lrange $flop 2 3 }]]
    lappend leaves [list $net $location [llength $leaves]]
  }
}

set branches 0
for {set i 0} {$i < [llength $leaves]} {incr i $branch_fanout} {
  set group [lrange $leaves $i [expr {$i + $branch_fanout - 1}]]
  set net [odb::dbNet_create $block "scan_en_branch_$branches"]
  set location [centroid [lmap leaf $group { lindex $leaf 1 }]]
  new_buffer $branch_buffer "scan_en_branch_buffer_$branches" $location $root $net
  foreach leaf $group {
    lassign $leaf leaf_net leaf_location leaf_index
    new_buffer $leaf_buffer "scan_en_leaf_buffer_$leaf_index" $leaf_location $net $leaf_net
  }
  incr branches
}
utl::info FLW 746 "Stitched $flop_count flops into [llength $chains] chains;\
 scan_en drives $branches branches and [llength $leaves] leaves."
