source [file join [file dirname [info script]] clock_procs.tcl]

# LOCAL GATES
# The trunk hook fed each branch's local gates from a buffer beside its
# regional gate, whose input waited on the gate's own clock. The buffer now
# takes the gate's output, beside the root of its leaf tree.
set block [ord::get_db_block]
set branches [clock_branches]
foreach inst [$block getInsts] {
  if { ![regexp {^clock_drive_(\w+)_local$} [$inst getName] -> name] } {
    continue
  }
  lassign [dict get $branches $name] root gated gate
  set input [$inst findITerm A]
  $input disconnect
  $input connect $gated
  utl::info FLW 876 "Branch $name: local gates fed from [$gated getName] through [$inst getName]."
}
