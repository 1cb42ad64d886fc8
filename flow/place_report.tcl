source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set mode $::env(TIMING_MODE)
set corner $::env(CORNERS)
set report [open $::env(REPORTS_DIR)/3_timing_${mode}_${corner}.rpt w]

# CONSTRAINTS
# The flow stops on any warning while the SDC is read, so that a constraint
# that matches nothing cannot drop out unseen.
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $sdc_log]
puts $report "$mode $corner sdc_warnings $sdc_warnings"
if { $sdc_warnings > 0 } {
  utl::error FLW 751 "The SDC gave $sdc_warnings warnings in mode $mode."
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
check_setup -verbose
if { ![check_setup -verbose -unconstrained_endpoints -no_clock] } {
  utl::error FLW 752 "Unconstrained endpoints or unclocked registers in mode $mode."
}
