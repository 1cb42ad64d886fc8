# The timer leaves the arcs from a flop's reset pin to its output out unless
# preset and clear arcs are on, and every reset reaches the outputs through them.
set sta_preset_clear_arcs_enabled 1

# LIBRARIES
foreach lef $::env(RESET_LEFS) {
  read_lef $lef
}
foreach liberty $::env(RESET_LIBERTY) {
  read_liberty $liberty
}

# NETLIST AND PARASITICS
read_verilog $::env(RESET_NETLIST)
link_design $::env(RESET_TOP)
read_spef $::env(RESET_SPEF)

# Open outputs (spare cells, unread SRAM bits, ties) have no wire to extract.
# A path is counted only if every driver on it is annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation \n] {
  if { [regexp {^\s+(\S+)$} $line -> pin] } {
    dict set unannotated $pin 1
  }
}
puts "UNANNOTATED [dict size $unannotated]"

# CONSTRAINTS
# Port drivers, loads, case analysis and derates as sign-off times them.
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

# RESET PIN EXCEPTIONS
# The constraints bound each reset pin like a crossing and take it out of the
# hold check, which hides every early path from the pins. Both exceptions are
# removed, so the paths from the pins to the outputs are all unconstrained.
set resets [get_ports $::env(RESET_PORTS)]
unset_path_exceptions -setup -from $resets
unset_path_exceptions -hold -from $resets

# ASSERTION TO OUTPUTS
# One line for each reset pin, side and output reached, from the pin's fall.
foreach reset $::env(RESET_PORTS) {
  foreach side {max min} {
    set ends [find_timing_paths -fall_from [get_ports $reset] -to [all_outputs] -path_delay $side \
      -unconstrained -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set bare 0
      foreach pin [[$end path] pins] {
        incr bare [dict exists $unannotated [get_full_name $pin]]
      }
      puts [format "RESET %s %s %s %s %.6f %s %d" $reset $side [get_full_name [$end pin]] \
        [expr {[$end is_unconstrained] ? "unconstrained" : "constrained"}] \
        [sta::time_sta_ui [$end data_arrival_time]] [$end end_transition] $bare]
    }
  }
}

# WORST PATHS
foreach reset $::env(RESET_PORTS) {
  foreach side {max min} {
    report_checks -fall_from [get_ports $reset] -to [all_outputs] -path_delay $side -unconstrained \
      -format full -fields {slew cap fanout} -digits 3
  }
}
