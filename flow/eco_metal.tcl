source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] routing_setup.tcl]
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# START STATE
# Every cell keeps its master, place and orientation, fillers included.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set start_state [cell_state]
set start_fills [llength [$block getFills]]
utl::info FLW 830 "[dict size $start_state] cells and $start_fills fill shapes at the start."

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    utl::error FLW 831 "No net $name."
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 832 "Net [$net getName] has no driver."
}

# A pin of the register whose Q drives the named net, from D:REG, SCD:REG or
# SCE:REG.
proc register_pin {reference} {
  regexp {^([A-Z]+):(.*)$} $reference -> pin register
  foreach iterm [[find_net $register] getITerms] {
    if { [[$iterm getMTerm] getName] eq "Q" } {
      set found [[$iterm getInst] findITerm $pin]
      if { $found ne "NULL" } {
        return $found
      }
    }
  }
  utl::error FLW 833 "No register with its Q on $register and a pin $pin."
}

# MAP
set gates {}
set map [open $::env(ECO_MAP)]
while { [gets $map line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set inputs [dict create]
  foreach pair [lrange $line 4 end] {
    lassign [split $pair =] pin source
    dict set inputs $pin $source
  }
  lappend gates [list [lindex $line 0] [lindex $line 1] [lindex $line 3] $inputs [lindex $line 2]]
}
close $map

# Register pins and their nets are read before any edit.
set data_nets [dict create]
foreach gate $gates {
  lassign $gate name kind drives inputs
  foreach source [concat [split $drives ,] [dict values $inputs]] {
    if { [regexp {^(D|SCD|SCE):} $source] } {
      set pin [register_pin $source]
      dict set data_nets $source [list $pin [$pin getNet]]
    }
  }
}

# SPARE CHOICE
# Gates that take existing nets are chosen first, from the end of the map
# back: each one, or its cluster, goes to the spare group nearest the drivers
# that it taps. A register's old data arrives late, so its driver alone
# counts. The other gates then go, from the end back, to the free spare of
# their kind nearest the mean of the gates that they drive and that drive
# them, as far as those are chosen.
set free [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] } {
    dict lappend free $kind $inst
  } elseif { [regexp {^spare_(\d+)_tie$} [$inst getName] -> group] } {
    dict set groups $group [centre $inst]
  }
}

# A register's output net is tapped behind the buffer that it drives, where
# it drives one, so that the register's own load does not grow.
proc tap {name} {
  set net [find_net $name]
  set best ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [regexp {__(clk)?buf_(\d+)$} [$master getName] -> clock strength] } {
      if { $best eq "" || $strength > $best_strength } {
        set best [$iterm getInst]
        set best_strength $strength
      }
    }
  }
  if { $best eq "" } {
    return $net
  }
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
}

proc spare_group {inst} {
  lindex [split [$inst getName] _] 1
}

proc mean {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

proc anchors {gate} {
  global data_nets
  lassign $gate name kind drives inputs
  set points {}
  dict for {pin source} $inputs {
    if { [dict exists $data_nets $source] } {
      return [list [centre [driver [lindex [dict get $data_nets $source] 1]]]]
    }
    if { ![string match @* $source] && ![string match tie:* $source] } {
      lappend points [centre [driver [tap $source]]]
    }
  }
  return $points
}

proc neighbours {gate} {
  global gates places data_nets
  lassign $gate name kind drives inputs
  set points {}
  foreach pin [split $drives ,] {
    if { [dict exists $data_nets $pin] } {
      lappend points [centre [[lindex [dict get $data_nets $pin] 0] getInst]]
    }
  }
  foreach other $gates {
    set other_name [lindex $other 0]
    if { [dict exists $places $other_name] && "@$name" in [dict values [lindex $other 3]] } {
      lappend points [dict get $places $other_name]
    }
  }
  dict for {pin source} $inputs {
    if { [string match @* $source] && [dict exists $places [string range $source 1 end]] } {
      lappend points [dict get $places [string range $source 1 end]]
    }
  }
  return $points
}

proc take {name inst} {
  global free chosen places
  set kind [lindex [split [$inst getName] _] 2]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  dict set chosen $name $inst
  dict set places $name [centre $inst]
}

proc nearest_spare {kind point} {
  global free
  lassign $point tx ty
  set best ""
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# the nearest group with a free spare for every member
proc nearest_group {members point} {
  global free groups
  lassign $point tx ty
  set best ""
  dict for {group place} $groups {
    set picks {}
    foreach member $members {
      set pick ""
      foreach inst [dict get $free [lindex $member 1]] {
        if { [spare_group $inst] == $group && $inst ni $picks } {
          set pick $inst
          break
        }
      }
      if { $pick eq "" } {
        break
      }
      lappend picks $pick
    }
    if { [llength $picks] < [llength $members] } {
      continue
    }
    lassign $place x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $picks
      set best_distance $distance
    }
  }
  return $best
}

set chosen [dict create]
set places [dict create]
foreach pass {anchored other} {
  foreach gate [lreverse $gates] {
    lassign $gate name kind drives inputs cluster
    if { [dict exists $chosen $name] } {
      continue
    }
    if { $cluster ne "-" } {
      set members [lsearch -all -inline -index 4 -exact $gates $cluster]
      set points {}
      foreach member $members {
        lappend points {*}[anchors $member]
      }
      if { $points eq "" } {
        utl::error FLW 841 "Cluster $cluster taps no existing net."
      }
      set picks [nearest_group $members [mean $points]]
      if { $picks eq "" } {
        utl::error FLW 834 "No spare group holds the cluster $cluster."
      }
      foreach member $members inst $picks {
        take [lindex $member 0] $inst
      }
      continue
    }
    set points [anchors $gate]
    if { $pass eq "anchored" && $points eq "" } {
      continue
    }
    if { $points eq "" } {
      set points [neighbours $gate]
    }
    if { $points eq "" } {
      utl::error FLW 842 "Gate $name has no chosen neighbour."
    }
    set inst [nearest_spare $kind [mean $points]]
    if { $inst eq "" } {
      utl::error FLW 834 "No free spare $kind for $name."
    }
    take $name $inst
  }
}

# EDITS
# Spare cells are dont_touch. Each edit lifts that for itself and sets it again.
set touched [dict create]
proc touch {net} {
  global touched
  if { $net ne "NULL" } {
    dict set touched [$net getName] $net
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach object [list [$iterm getNet] $net] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      utl::error FLW 835 "Net [$object getName] is dont_touch."
    }
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

proc tie_net {inst level} {
  set group [lindex [split [$inst getName] _] 1]
  set tie [[ord::get_db_block] findInst spare_${group}_tie]
  if { $level == 0 } {
    return [[$tie findITerm LO] getNet]
  }
  set pin [$tie findITerm HI]
  if { [$pin getNet] eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] spare_${group}_high]
    $tie setDoNotTouch 0
    $pin connect $net
    $tie setDoNotTouch 1
  }
  return [$pin getNet]
}

global_route -start_incremental

foreach gate $gates {
  lassign $gate name kind drives inputs
  odb::dbNet_create $block eco2_$name
}
set record [open $::env(REPORTS_DIR)/eco2_spares.rpt w]
foreach gate $gates {
  lassign $gate name kind drives inputs
  set inst [dict get $chosen $name]
  set output [find_net eco2_$name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      move_pin $iterm $output
    }
  }
  dict for {pin source} $inputs {
    if { [string match @* $source] } {
      set net [find_net eco2_[string range $source 1 end]]
    } elseif { [string match tie:* $source] } {
      set net [tie_net $inst [string range $source 4 end]]
    } elseif { [dict exists $data_nets $source] } {
      set net [lindex [dict get $data_nets $source] 1]
    } else {
      set net [tap $source]
    }
    move_pin [$inst findITerm $pin] $net
  }
  foreach pin [split $drives ,] {
    if { [dict exists $data_nets $pin] } {
      move_pin [lindex [dict get $data_nets $pin] 0] $output
    }
  }
  lassign [centre $inst] x y
  puts $record [format "%-8s %-6s %-22s %8.1f %8.1f  %s" $name $kind [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join [dict values $inputs] " "]]
}
close $record

# ROUTING
# Only the nets whose pins changed lose their wires.
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 836 "[dict size $touched] nets routed again."
set record [open $::env(REPORTS_DIR)/eco2_nets.txt w]
puts $record [join [lsort [dict keys $touched]] \n]
close $record

detailed_route {*}$::env(DETAILED_ROUTE_ARGS) {*}$::env(ECO_METAL_ROUTE_ARGS) \
  -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt

set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.rpt]
utl::info FLW 837 "Antenna check: $violations nets."

# END STATE
set end_state [cell_state]
set changed 0
dict for {name state} $start_state {
  if { ![dict exists $end_state $name] || [dict get $end_state $name] ne $state } {
    utl::warn FLW 838 "Cell $name changed."
    incr changed
  }
}
incr changed [expr {[dict size $end_state] - [dict size $start_state]}]
utl::info FLW 839 "[llength [$block getFills]] fill shapes at the end."
if { $changed != 0 } {
  utl::error FLW 840 "$changed cells were added, removed, moved or resized."
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(ECO_RESULTS)/6_1_fill.odb
