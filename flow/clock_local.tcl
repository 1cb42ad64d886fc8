source [file join [file dirname [info script]] clock_procs.tcl]

# LOCAL GATES
# The trunk hook fed each branch's local gates from a buffer beside its
# regional gate, whose input waited on the gate's own clock, so that the tree
# builder could build the local gates' feed tree. The root of that tree now
# takes the gate's output in place of the buffer, which goes: one level less
# ahead of every local gate.
set block [ord::get_db_block]
set branches [clock_branches]
foreach inst [$block getInsts] {
  if { ![regexp {^clock_drive_(\w+)_local$} [$inst getName] -> name] } {
    continue
  }
  lassign [dict get $branches $name] root gated gate
  set feed [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$feed getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $feed
  utl::info FLW 876 "Branch $name: [llength $loads] roots of the local gates' feed tree on [$gated getName]."
}

