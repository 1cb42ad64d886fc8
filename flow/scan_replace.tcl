set block [ord::get_db_block]
set db [ord::get_db]

# SCAN REPLACEMENT
# Every plain flop becomes its scan twin (dfrtp to sdfrtp, dfxtp to sdfxtp and
# so on), except the first stages of the synchronisers (meta), which must
# never take shift data. The masters differ in their pins, so each flop is
# rebuilt under its own name with its nets. SCD and SCE stay open until the
# chains are stitched after global placement.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base] } {
    continue
  }
  set name [$inst getName]
  if { [string match *meta* $name] } {
    incr kept
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if { $twin eq "NULL" } {
    utl::error FLW 731 "No scan flop for [$master getName] ($name)."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  incr replaced
}
utl::info FLW 732 "Replaced $replaced flops with scan flops, kept $kept synchroniser first stages."

# Rebuilding a flop drops every exception that names it or its pins, so the
# constraints are read again once all flops are in place.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
