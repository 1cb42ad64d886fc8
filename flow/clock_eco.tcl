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
# share a delay cell, sized for the least of their needs. This session reads
# latencies up to 0.25 ns apart from that timer, though it reads the delay
# of an added cell alike, so each cell adds its delay to the session's own
# reading.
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

global_route -start_incremental
set index 0
dict for {net delay} $delays {
  set iterms [dict get $pins $net]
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
