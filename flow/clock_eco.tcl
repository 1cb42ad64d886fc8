source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
set_propagated_clock [all_clocks]

# CLOCK PADS
# The sign-off timer has measured the routed trees and given the delay that
# each early register and SRAM clock pin needs. The pins of one clock net
# share a delay cell, sized for the least of their needs. This session
# estimates latencies that differ from that timer's, though it reads the
# delay of an added cell alike, so each cell adds its delay to the session's
# own reading.
set block [ord::get_db_block]
set file [open $::env(CLOCK_PAD_PLAN)]
set plan [read $file]
close $file

set delays {}
set pins {}
foreach {kind name delay} $plan {
  lassign [split [string map [list \\ {}] $name] /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  if { ![dict exists $delays $net] || $delay < [dict get $delays $net] } {
    dict set delays $net $delay
  }
  dict lappend pins $net $iterm
}

# A net whose every sink needs delay takes it ahead of its driver, so that
# the leaf buffer still drives the registers. A delay cell in front of a
# whole leaf net drove 30 registers at 241 ps of slew at tt_025C_1v80.
proc whole_net_driver {net iterms} {
  if { [llength $iterms] < [llength [clock_sinks $net]] } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if { [$term getIoType] eq "INPUT" } {
        lappend inputs $term
      }
    }
    if { [llength $inputs] == 1 && ![$inst isDoNotTouch]
         && [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]] } {
      return [lindex $inputs 0]
    }
  }
  return ""
}

global_route -start_incremental
set index 0
dict for {net delay} $delays {
  set iterms [dict get $pins $net]
  set driver_input [whole_net_driver $net $iterms]
  if { $driver_input ne "" } {
    set iterms [list $driver_input]
  }
  set names [lmap iterm $iterms { iterm_name $iterm }]
  estimate_parasitics -placement
  pad_clock_pins $names [expr {[clock_latency [lindex $names 0]] + $delay}] clock_eco_$index [centroid_of $iterms]
  utl::info FLW 768 [format "Clock pad for %d pins on %s: %.3f ns." [llength $names] [$net getName] $delay]
  incr index
}
detailed_placement
global_route -end_incremental
detailed_route {*}$::env(DETAILED_ROUTE_ARGS)
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb
