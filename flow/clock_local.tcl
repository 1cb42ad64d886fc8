source [file join [file dirname [info script]] clock_procs.tcl]

# LOCAL GATES
# The trunk hook parked each local gate's clock pin on a net of its branch.
# The gate's output now drives the root of its leaf tree alone, and takes
# the local gates beside it.
set block [ord::get_db_block]
set branches [clock_branches]
foreach net [$block getNets] {
  if { ![regexp {^clock_local_(\w+)$} [$net getName] -> name] } {
    continue
  }
  lassign [dict get $branches $name] root gated gate
  set count 0
  foreach iterm [clock_sinks $net] {
    $iterm disconnect
    $iterm connect $gated
    incr count
  }
  odb::dbNet_destroy $net
  utl::info FLW 876 "Branch $name: $count local gates on [$gated getName]."
}
