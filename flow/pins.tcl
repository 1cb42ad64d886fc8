# Hooks are sourced inside a procedure, so the settings that the procedures
# below share are global.
global dbu middle_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle_y [expr {($die_bottom + $die_top) / 2.0}]
set max_pitch 10.0
set horizontal_layer met3
set vertical_layer met2

# MACRO ROWS
# Each row is split at its widest gap into a west and an east group. The
# central channel lies between the inner ends of the two groups.
proc macro_rows {} {
  global dbu middle_y
  set north {}
  set south {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if { ([$box yMin] + [$box yMax]) / 2.0 / $dbu > $middle_y } {
      lappend north $entry
    } else {
      lappend south $entry
    }
  }
  return [list [lsort -real -index 0 $north] [lsort -real -index 0 $south]]
}

proc split_row {row} {
  set widest 0
  set split 1
  for {set i 1} {$i < [llength $row]} {incr i} {
    set gap [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]
    if { $gap > $widest } {
      set widest $gap
      set split $i
    }
  }
  return [list [lrange $row 0 [expr {$split - 1}]] [lrange $row $split end]]
}

lassign [macro_rows] north_row south_row
if { [llength $north_row] < 2 || [llength $south_row] < 2 } {
  utl::error FLW 711 "Pin placement needs two macro rows; place the macros first."
}
lassign [split_row $north_row] north_west north_east
lassign [split_row $south_row] south_west south_east
set channel_west [expr {max([lindex $north_west end 2], [lindex $south_west end 2])}]
set channel_east [expr {min([lindex $north_east 0 0], [lindex $south_east 0 0])}]

# EDGE SPANS
dict set spans {west lower} [list left [lindex $south_west 0 3] $middle_y]
dict set spans {west upper} [list left $middle_y [lindex $north_west 0 1]]
dict set spans {east lower} [list right [lindex $south_east end 3] $middle_y]
dict set spans {east upper} [list right $middle_y [lindex $north_east end 1]]
dict set spans {north logic} [list top [lindex $north_west end 2] $channel_west]
dict set spans {north channel} [list top $channel_west $channel_east]
dict set spans {south channel} [list bottom $channel_west $channel_east]
dict set spans {south test} [list bottom [lindex $south_west end 0] [lindex $south_west end 2]]

# PIN ORDER
proc expand_port {word} {
  if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last] } {
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set i $first} {$i != $last + $step} {incr i $step} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  return [list $word]
}

set order {}
set segment {}
set file [open $::env(PIN_ORDER_FILE)]
while { [gets $file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [dict exists $spans $line] } {
    set segment $line
    continue
  }
  if { $segment eq "" || [llength $line] != 1 } {
    utl::error FLW 712 "Pin order line '$line' is outside an edge span."
  }
  dict lappend order $segment {*}[expand_port $line]
}
close $file

# Every port must appear exactly once, so that a new port cannot go unplaced.
set listed [concat {*}[dict values $order]]
foreach port [$block getBTerms] {
  set name [$port getName]
  if { [lsearch -exact $listed $name] < 0 && [$port getSigType] ni {POWER GROUND} } {
    utl::error FLW 713 "Port $name is missing from $::env(PIN_ORDER_FILE)."
  }
}
foreach name $listed {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 714 "Pin order names $name, which is no port."
  }
}
if { [llength [lsort -unique $listed]] != [llength $listed] } {
  utl::error FLW 715 "Pin order names a port twice."
}

# PLACEMENT
dict for {segment names} $order {
  lassign [dict get $spans $segment] side from to
  set count [llength $names]
  set pitch [expr {min(($to - $from) / ($count + 1.0), $max_pitch)}]
  set start [expr {($from + $to) / 2.0 - $pitch * ($count - 1) / 2.0}]
  set layer [expr {$side in {left right} ? $horizontal_layer : $vertical_layer}]
  foreach name $names {
    switch $side {
      left { set location [list $die_left $start] }
      right { set location [list $die_right $start] }
      top { set location [list $start $die_top] }
      bottom { set location [list $start $die_bottom] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}
