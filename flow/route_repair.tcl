# Port budgets count from the mean clock arrival, which the routed tree moves
# from its estimate, so the committed constraints are read again on extracted
# wires before the last repair.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# ROUTED REPAIR
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]

# SCAN ENABLE AND TEST MODE
# Case analysis holds scan_en and test_mode constant in both modes, so the
# repair above sees no slew on their trees, which sign-off judges all the
# same: in one layout a leaf of the scan_en tree drove 14 scan enable pins
# and an inverter at 0.87 ns of slew at ss_100C_1v60, against 0.75 (runs/r37).
# Where ROUTED_TEST_PORT_REPAIR is 1 (release 2.0), one more round repairs
# them on extracted wires with both ports free. Releases 1.x are built
# without it, as they were released.
if { [info exists ::env(ROUTED_TEST_PORT_REPAIR)] && $::env(ROUTED_TEST_PORT_REPAIR) } {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  repair_routed_timing -rounds 1 -skip_hold -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
  set_case_analysis 0 $held
}

# The clock trees are measured from this DEF by the sign-off timer.
write_def $::env(RESULTS_DIR)/5_2_route.def
