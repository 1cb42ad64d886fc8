source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb

set mode $::env(TIMING_MODE)
set corner $::env(CORNERS)
set report [open $::env(REPORTS_DIR)/$::env(TIMING_REPORT)_${mode}_${corner}.rpt w]

# PARASITICS
# Extracted wires take the maximum RC rules at the slow corner and the
# minimum ones at the fast corner. They are written out and read back after
# the constraints, as sign-off reads them.
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(TIMING_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    set rules [expr {$corner eq "slow" ? "max" : "min"}]
    extract_parasitics -ext_model_file \
      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    set spef $::env(OBJECTS_DIR)/$::env(TIMING_REPORT)_${mode}_${corner}.spef
    write_spef $spef
  }
}

# CONSTRAINTS
# Once the tree stands, port budgets count from the mean clock arrival, which
# the constraints ask for only when clock_tree_built is set. The flow stops on
# any warning while the SDC is read, so that a constraint that matches
# nothing cannot drop out unseen.
set ::clock_tree_built [expr {[string index $::env(TIMING_STAGE) 0] >= 4}]
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $sdc_log]
puts $report "$mode $corner sdc_warnings $sdc_warnings"
if { $sdc_warnings > 0 } {
  utl::error FLW 751 "The SDC gave $sdc_warnings warnings in mode $mode."
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
if { [info exists spef] } {
  read_spef $spef
  file delete $spef
}

# TIMING
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
foreach {check flag} {setup -max hold -min} {
  set worst [sta::worst_slack $flag]
  puts $report [format "%s %s %s wns %.3f tns %.3f worst %.3f" $mode $corner $check \
    [expr {min($worst, 0.0)}] [sta::total_negative_slack $flag] $worst]
}
close $report

# The slacks above are written first, so that a run that stops here still
# shows them.
# Spare flops have neither clock nor data until a fix uses them.
check_setup -verbose
with_output_to_variable setup_text { set clean [check_setup -verbose -unconstrained_endpoints -no_clock] }
puts $setup_text
set listed [regexp -all -inline -line {^\s+(\S+)$} $setup_text]
set others [lsearch -all -inline -not -regexp [lmap {line pin} $listed { set pin }] {^spare_\d+_}]
if { !$clean && ([llength $listed] == 0 || [llength $others] > 0) } {
  utl::error FLW 752 "Unconstrained endpoints or unclocked registers in mode $mode, such as [lrange $others 0 4]."
}
