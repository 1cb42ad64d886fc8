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

# The clock trees are measured from this DEF by the sign-off timer.
write_def $::env(RESULTS_DIR)/5_2_route.def
