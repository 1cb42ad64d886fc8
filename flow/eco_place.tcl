source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# METAL FILL AND FILLER CELLS
# Both come back after routing. Filler cells are named by their row and site,
# so those that keep their place keep their name.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set fillers 0
foreach inst [$block getInsts] {
  if { [string match FILLER_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 800 "Removed $fillers filler cells and the metal fill."

set start_cells [$block getInsts]
global_route -start_incremental

# NETLIST EDITS
# The edits come from scripts/eco_patch.py. Every net whose pins change is
# kept, so that its wires can be destroyed and routed again.
set touched [dict create]
set new_cells {}

proc touch {net} {
  global touched
  if { $net ne "NULL" } {
    dict set touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 801 "No instance $name."
  }
  return $inst
}

# The database keeps the brackets of a flat name escaped, as read from the
# netlist, so new registers are named alike.
proc eco_cell {master name} {
  global new_cells
  if { ![string match {*\\\[*} $name] } {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if { $inst eq "NULL" } {
    utl::error FLW 802 "Cannot create $name ($master)."
  }
  lappend new_cells $inst
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# The release's clock gates and their nets are dont_touch. An edit lifts
# that for itself and sets it again.
proc with_touch {objects script} {
  set held {}
  foreach object $objects {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc eco_disconnect {name pin} {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  with_touch [list $inst [$iterm getNet]] {
    $iterm disconnect
  }
}

proc eco_connect {name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 803 "No net $net_name."
  }
  set inst [find_inst $name]
  with_touch [list $inst $net] {
    [$inst findITerm $pin] connect $net
  }
  touch $net
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  if { [$inst isDoNotTouch] } {
    utl::error FLW 811 "$name is dont_touch and cannot be swept."
  }
  odb::dbInst_destroy $inst
}

source $::env(ECO_EDITS)

# start cells that survived the sweep
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set start_cells [lmap inst [$block getInsts] {
  if { [dict exists $new_names [$inst getName]] } continue
  set inst
}]

# Every start cell must keep its place; each step below is checked.
set start_places [dict create]
foreach inst $start_cells {
  dict set start_places [$inst getName] [$inst getLocation]
}

proc check_start_places {step} {
  global start_cells start_places
  set moved {}
  foreach inst $start_cells {
    if { [$inst getLocation] ne [dict get $start_places [$inst getName]] } {
      lappend moved [$inst getName]
    }
  }
  if { [llength $moved] > 0 } {
    utl::error FLW 813 "$step moved [llength $moved] start cells, such as [lrange $moved 0 4]."
  }
}

# NEW REGISTERS
# A new flop takes the clock, reset and scan enable of the nearest flop of
# its module. Stream flops avoid the leaf nets that clock the port registers,
# so that the ports keep their clock arrival.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_register {inst} {
  return [string match *.u_stream.out_* [$inst getName]]
}

proc module_of {name} {
  return [join [lrange [split [lindex [split $name $] 0] .] 0 end-1] .]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

set new_registers [lsearch -all -inline -regexp [lmap inst $new_cells { $inst getName }] {\$_DFF}]
set references [dict create]
foreach inst $start_cells {
  if { [$inst findITerm SCD] eq "NULL" || [$inst findITerm RESET_B] eq "NULL" } {
    continue
  }
  set module [module_of [$inst getName]]
  if { [string match u_regs.u_frontend* [$inst getName]] || [port_register $inst] } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set clean 1
  foreach sink [$clock getITerms] {
    if { [port_register [$sink getInst]] } {
      set clean 0
      break
    }
  }
  if { $clean } {
    dict lappend references $module $inst
  }
}

# POSITIONS
# Each new cell starts at the mean place of the cells that it connects to,
# over nets of at most 24 pins; wider nets count their driver only.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set others [$net getITerms]
    if { [llength $others] > 24 } {
      set driver [driver_of $net]
      set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
    }
    foreach other $others {
      if { [$other getInst] ne $inst } {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set position [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if { [dict exists $position $other] } {
        lassign [dict get $position $other] ox oy
      } elseif { [$other isPlaced] } {
        lassign [centre $other] ox oy
      } else {
        continue
      }
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    if { $count > 0 } {
      dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if { ![dict exists $position $inst] } {
    utl::error FLW 804 "No connected placed cell for [$inst getName]."
  }
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# CLOCK, RESET AND SCAN ENABLE
proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# A flop that joins a leaf sits among the leaf's sinks, so that the leaf
# wire does not stretch toward the flop's logic.
proc sink_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lassign [centre [$iterm getInst]] sx sy
      incr x $sx
      incr y $sy
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach name $new_registers {
  set inst [find_inst $name]
  set module [module_of $name]
  if { ![dict exists $references $module] } {
    utl::error FLW 805 "No reference flop for $name in $module."
  }
  set reference [nearest $inst [dict get $references $module]]
  foreach pin {CLK RESET_B SCE} {
    set net [[$reference findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [sink_centre $leaf] x y
  $inst setLocation $x $y
  utl::info FLW 806 "$name takes the clock [$leaf getName] of [$reference getName]."
}

# LEAF COPIES
# A module that adds eight flops or more gets a copy of its reference leaf
# buffer, fed from the same net, so that the leaf keeps its load and delay.
set leaf_groups [dict create]
foreach name $new_registers {
  dict lappend leaf_groups [module_of $name] [find_inst $name]
}
set leaf_index 0
dict for {module flops} $leaf_groups {
  if { [llength $flops] < 8 } {
    continue
  }
  set leaf [[[lindex $flops 0] findITerm CLK] getNet]
  set output [driver_of $leaf]
  set buffer [$output getInst]
  set input [[$buffer findITerm A] getNet]
  # An eight-strength copy beside the original adds little load to the net
  # above, so the other leaves keep their delay, and still drives its flops
  # where the legalizer spreads them: a four-strength copy gave 146.5 ps of
  # clock-pin slew at tt against the 150 ps limit.
  set kind [expr {[string match *clkinv* [[$buffer getMaster] getName]] ? "clkinv" : "clkbuf"}]
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__${kind}_8] eco1_clock_leaf_$leaf_index]
  set net [odb::dbNet_create $block eco1_clknet_$leaf_index]
  $net setSigType CLOCK
  with_touch [list $input] {
    [$copy findITerm A] connect $input
  }
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }
  lassign [centre $buffer] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  $copy setDoNotTouch 1
  touch $input
  touch $net
  lappend new_cells $copy
  utl::info FLW 812 "[llength $flops] flops of $module on [[$copy getMaster] getName], a copy of [$buffer getName] ([[$buffer getMaster] getName])."
  incr leaf_index
}

# SCAN ENABLE COPIES
# The scan enable's nets are held, so repair cannot buffer them. A group of
# eight flops or more takes a copy of its reference flop's scan enable driver,
# fed from the same net, as its clock takes a leaf copy.
set enable_index 0
dict for {module flops} $leaf_groups {
  if { [llength $flops] < 8 } {
    continue
  }
  set enable [[[lindex $flops 0] findITerm SCE] getNet]
  set output [driver_of $enable]
  if { $output eq "NULL" } {
    continue
  }
  set driver [$output getInst]
  set input [[$driver findITerm A] getNet]
  set copy [odb::dbInst_create $block [$driver getMaster] eco1_scan_enable_$enable_index]
  set net [odb::dbNet_create $block eco1_scan_enable_net_$enable_index]
  with_touch [list $input] {
    [$copy findITerm A] connect $input
  }
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  foreach flop $flops {
    with_touch [list $enable] {
      [$flop findITerm SCE] connect $net
    }
  }
  lassign [centre $driver] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  touch $input
  touch $enable
  touch $net
  lappend new_cells $copy
  utl::info FLW 814 "[llength $flops] flops of $module on a copy of scan enable driver [$driver getName] ([[$driver getMaster] getName])."
  incr enable_index
}

# SCAN CHAINS
# The new flops of a module join the chain of the nearest flop of that module,
# ordered from west to east, between that flop and its successor.
proc scan_successor {inst} {
  # breadth first through buffers, inverters and delay cells, which hold
  # repair and rebuffering put on a chain
  set frontier [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] eq "SCD" } {
          return $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return $bterm
        }
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if { [[$iterm getMTerm] getName] eq "A" &&
             [regexp {__(buf|inv|clkinv|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master] } {
          foreach output {X Y} {
            set term [$cell findITerm $output]
            if { $term ne "NULL" && [$term getNet] ne "NULL" } {
              lappend next [$term getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  utl::error FLW 807 "No scan successor for [$inst getName]."
}

set chain_joins [dict create]
set groups [dict create]
foreach name $new_registers {
  dict lappend groups [module_of $name] [find_inst $name]
}
dict for {module flops} $groups {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [centre $flop] fx fy
    incr x $fx
    incr y $fy
  }
  set ordered [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
  set candidates {}
  foreach inst $start_cells {
    if { [module_of [$inst getName]] eq $module && [$inst findITerm SCD] ne "NULL" } {
      lappend candidates $inst
    }
  }
  set anchor [nearest [lindex $ordered 0] $candidates]
  set successor [scan_successor $anchor]
  set source [$successor getNet]
  set previous $source
  foreach flop $ordered {
    [$flop findITerm SCD] connect $previous
    touch $previous
    set previous [[$flop findITerm Q] getNet]
  }
  $successor disconnect
  $successor connect $previous
  touch $previous
  dict set chain_joins $module [list [$anchor getName] [llength $ordered]]
  utl::info FLW 808 "[llength $ordered] flops of $module join the chain after [$anchor getName]."
}

# LEGALIZATION
# Start cells are locked, so only the new cells move.
proc lock_cells {cells status} {
  foreach inst $cells {
    if { [$inst getPlacementStatus] in {PLACED LOCKED} } {
      $inst setPlacementStatus $status
    }
  }
}

lock_cells $start_cells LOCKED
detailed_placement
check_start_places "legalizing the new cells"

# REPAIR
# The copied cones come without buffers. Start cells are dont_touch while the
# repair buffers and sizes the new logic, so none of them changes.
set held {}
foreach inst $start_cells {
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
check_start_places "repair_design"
repair_timing -setup -setup_margin 0.2 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
check_start_places "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
check_start_places "hold repair"
foreach inst $held {
  $inst setDoNotTouch 0
}
set held {}
set start_names [dict create]
foreach inst $start_cells {
  dict set start_names [$inst getName] 1
}
set new_cells [lmap inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] } continue
  set inst
}]
detailed_placement
check_start_places "legalizing the repair"
lock_cells $start_cells PLACED
report_worst_slack -max -digits 3

# SPARE CELLS
# Groups are spread over the logic in proportion to its cells (one group for
# every ECO_SPARE_CELLS cells of a 200 um bin). Inputs are tied low from the
# group's own tie cell and outputs stay open. Gates and the tie cell are
# dont_touch; the flop and the clock gate stay free, since a dont_touch flop
# stops a later clock tree build.
set spare_kinds {
  nand2 sky130_fd_sc_hd__nand2_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  nor2 sky130_fd_sc_hd__nor2_2
  inv sky130_fd_sc_hd__inv_2
  inv sky130_fd_sc_hd__inv_2
  mux2 sky130_fd_sc_hd__mux2_2
  buf sky130_fd_sc_hd__buf_4
  buf sky130_fd_sc_hd__buf_4
  flop sky130_fd_sc_hd__dfrtp_1
  gate sky130_fd_sc_hd__dlclkp_1
}
set bin [expr {200 * $dbu}]
set bins [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match *tapvpwrvgnd* [$master getName]] } {
    continue
  }
  lassign [centre $inst] x y
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  if { ![dict exists $bins $key] } {
    dict set bins $key [list 0 0 0]
  }
  lassign [dict get $bins $key] count sx sy
  dict set bins $key [list [expr {$count + 1}] [expr {$sx + $x}] [expr {$sy + $y}]]
  incr logic_cells
}
set per_group $::env(ECO_SPARE_CELLS)
set spare_groups {}
dict for {key value} $bins {
  lassign $value count sx sy
  set groups_here [expr {int(round(double($count) / $per_group))}]
  for {set g 0} {$g < $groups_here} {incr g} {
    # several groups in a bin sit apart along the bin's mean row
    set offset [expr {($g - ($groups_here - 1) / 2.0) * 40 * $dbu}]
    lappend spare_groups [list [expr {round($sx / double($count) + $offset)}] [expr {round($sy / double($count))}]]
  }
}
set spare_cells {}
set spare_report [open $::env(REPORTS_DIR)/eco_spares.rpt w]
set index 0
foreach place $spare_groups {
  lassign $place x y
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] spare_${index}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm LO] connect $low
  $tie setDoNotTouch 1
  lappend spare_cells $tie
  set member 0
  foreach {kind master} $spare_kinds {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${index}_${kind}_$member]
    $inst setLocation [expr {$x + (($member % 6) - 3) * 4 * $dbu}] [expr {$y + ($member / 6) * 3 * $dbu}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
        $iterm connect $low
      }
    }
    if { $kind ni {flop gate} } {
      $inst setDoNotTouch 1
    }
    lappend spare_cells $inst
    incr member
  }
  puts $spare_report [format "spare_%d %.1f %.1f" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}
close $spare_report
utl::info FLW 809 [format "%d spare groups of %d cells for %d logic cells, one group for every %d." \
  $index [expr {[llength $spare_kinds] / 2 + 1}] $logic_cells $per_group]

lock_cells [concat $start_cells $new_cells] LOCKED
detailed_placement
check_start_places "legalizing the spare cells"
lock_cells [concat $start_cells $new_cells] PLACED
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

global_connect
check_placement -verbose

# GLOBAL ROUTE
# Nets whose pins changed lose their wires and are routed again. Nets left
# without pins go.
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
utl::info FLW 810 "$rerouted nets routed again."

# REPAIR ON GLOBAL ROUTES
# The placement estimate reads the copied cones about 1 ns faster than the
# global routes do, so timing is repaired once more on the routes.
estimate_parasitics -global_routing
global_route -start_incremental
lock_cells $start_cells LOCKED
foreach inst $start_cells {
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
check_start_places "setup repair on global routes"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
check_start_places "hold repair on global routes"
foreach inst $held {
  $inst setDoNotTouch 0
}
set start_count [llength $start_cells]
set all_new [lmap inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] } continue
  set inst
}]
detailed_placement
check_start_places "legalizing the repair on global routes"
lock_cells $start_cells PLACED
foreach inst $all_new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The output registers' copied cones take outN_ready, whose 4.4 ns budget is
# the block's tightest input, so its slack and fan-out are reported.
proc ready_report {} {
  foreach port {out0_ready out1_ready} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    utl::info FLW 815 [format "%s: worst setup slack %.3f ns, %d endpoints." $port \
      [get_property [lindex $paths 0] slack] [llength $paths]]
  }
}
ready_report
report_check_types -max_slew -max_capacitance -violators
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

# CHAIN JOINS
# scripts/eco_chains.py finds each anchor's chain in the release's netlist.
set joins [open $::env(REPORTS_DIR)/eco_chain_joins.txt w]
dict for {module join} $chain_joins {
  puts $joins $join
}
close $joins

# RECORD
set record [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $record [join [lsort [dict keys $touched]] \n]
close $record
set record [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst [concat $new_cells $spare_cells] {
  puts $record [$inst getName]
}
close $record

write_db $::env(ECO_RESULTS)/eco_1_place.odb
