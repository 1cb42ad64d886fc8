# CLOCK BALANCE
source [file join [file dirname [info script]] clock_local.tcl]
source [file join [file dirname [info script]] clock_sram.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# The trunk, the gates and the SRAM chains keep their size and place through
# later repair. The balance cells stay free, since a later balance puts its
# own cells ahead of them.
set_dont_touch [get_cells {clock_trunk_* clock_tap_* clock_pad_* clock_ungated_* clock_drive_* clock_macro_* u_clkctl.u_gate_*.u_cell u_clkctl.u_gate_*.u_cell_*}]

# RESET BRANCHES
if { [info exists ::env(RESET_BRANCH_FLOPS)] && $::env(RESET_BRANCH_FLOPS) ne "" } {
  source [file join [file dirname [info script]] reset_branch.tcl]
}

# SLEW AND LOAD
# Case analysis holds scan_en and test_mode constant in both modes, so repair
# sees no slew on their trees, and estimates leave their wires out, though
# sign-off judges their slew all the same. They are freed for one repair of
# slew and load, with a margin for the extracted wires. The same repair cuts
# every wire over 600 um: the registers at the SRAM read pins drive logic up
# to 1.5 mm away, and such a wire read 0.92 ns of slew on extracted wires
# where repair had seen it within the limit.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length [expr {[info exists ::env(CLOCK_REPAIR_MAX_WIRE)] ? $::env(CLOCK_REPAIR_MAX_WIRE) : 600}]
set_case_analysis 0 $held

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, which the
# tree has only now fixed, so the committed constraints are read again, after
# the parasitics that the mean depends on.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
