# The timer leaves the arcs from a flop's reset pin to its output at zero
# unless preset and clear arcs are on, and the core reset runs through them.
set sta_preset_clear_arcs_enabled 1

# LIBRARIES
foreach liberty $::env(SDF_LIBERTY) {
  read_liberty $liberty
}

# NETLIST AND PARASITICS
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_TOP)
read_spef $::env(SDF_SPEF)

# CONSTRAINTS
# Port drivers and loads as sign-off times them, with the tree built and
# clocks propagated so that every clock pin sees its real slew.
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# SDF
write_sdf -no_timestamp -digits 4 $::env(SDF_OUTPUT)

# BENCH TIMING
# The bench drives core inputs after the mean clk_core arrival and judges the
# outputs that a core reset clears (from release 2.2 also reg_ack and
# reg_rdata) only once the reset can have reached them.
# The reset's arrival keeps the constraints' late derate, which covers the
# SDF's own delays.
set reset_delay 0.0
foreach path_end [find_timing_paths -from [get_ports rst_core_n] \
    -to [get_ports {anc_out_valid out0_valid out1_valid reg_ack reg_rdata*}] -path_delay max \
    -group_path_count 40 -endpoint_path_count 1] {
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  puts "core reset to [get_full_name [$path_end pin]]: [format %.3f $arrival] ns"
  set reset_delay [expr {max($reset_delay, $arrival)}]
}
set latency [mean_clock_arrival clk_core]
puts "clk_core mean arrival: [format %.3f $latency] ns"

set facts [open $::env(SDF_FACTS) w]
puts $facts "core_latency_ns [format %.3f $latency]"
puts $facts "reset_delay_ns [format %.3f $reset_delay]"
close $facts
