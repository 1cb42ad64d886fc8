source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set corner_name $::env(HANDOFF_CORNER)

# PARASITICS
# Maximum RC at the slow corner and minimum at the fast one, written as the
# hand-off SPEF from the functional session.
set rc [expr {$corner eq "slow" ? "rcmax" : "rcmin"}]
set rules [expr {$corner eq "slow" ? "max" : "min"}]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef $::env(OBJECTS_DIR)/handoff_${mode}_$corner.spef
write_spef $spef
if { $mode eq "func" } {
  file copy -force $spef $out/$::env(DESIGN_NAME)_$rc.spef
}

# CONSTRAINTS
# The copy of the mode's SDC has no set_driving_cell, which write_timing_model
# would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner_name \
  $out/$::env(DESIGN_NAME)_${mode}_$corner_name.lib
if { $mode eq "func" && $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
