source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_RESULTS)/eco_1_place.odb
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# DETAILED ROUTE
# Only the nets that lost their wires are open. The router may still move
# the wires of neighbours where it needs their tracks.
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt

# ANTENNAS
# Rerouted long nets can break the rule again, so repair and route until the
# check is clean, three rounds at most.
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_2_antennas_$round.rpt]
  utl::info FLW 820 "Antenna round $round: $violations nets."
  if { $violations == 0 } {
    break
  }
  # only the new diodes may move
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      lappend placed $inst
    }
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/eco_2_route_drc_$round.rpt
}

# FILLER CELLS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(ECO_RESULTS)/5_route.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/5_route.sdc
