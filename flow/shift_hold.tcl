source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]

# SHIFT CONSTRAINTS
# The flow repairs in the functional mode, where scan enable is held low and
# every reset pin is a crossing. In shift the chains and the reset pins have
# hold checks of their own, which this session repairs with the shift
# constraints alone, one session holding one mode.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# HOLD REPAIR
set routed [expr {$::env(SHIFT_HOLD_PARASITICS) eq "global_routing"}]
if { $routed } {
  global_route -start_incremental
}
estimate_parasitics -$::env(SHIFT_HOLD_PARASITICS)
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
if { $routed } {
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_worst_slack -min -digits 3
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_OUTPUT).odb
