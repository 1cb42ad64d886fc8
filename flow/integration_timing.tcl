foreach lef $::env(INTEGRATION_LEFS) {
  read_lef $lef
}
foreach lib $::env(INTEGRATION_LIBS) {
  read_liberty $lib
}
read_verilog $::env(INTEGRATION_NETLIST)
link_design $::env(INTEGRATION_TOP)
read_sdc $::env(INTEGRATION_SDC)

# CONSTRAINTS
check_setup -verbose

# SLACK
# One line a check kind for the driving script, then the worst paths.
foreach {kind flag} {setup -max hold -min} {
  puts [format "SLACK %s %.4f" $kind [sta::worst_slack $flag]]
}
report_check_types -violators -digits 3
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3
foreach {kind flag} {setup max hold min} {
  with_output_to_variable ends { report_checks -path_delay $flag -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 }
  puts "ENDS $kind"
  puts $ends
}
