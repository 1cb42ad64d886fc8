# Every supply pin must sit on a net of its own kind. The grid check cannot
# see a pin that is on no net at all, such as a well pin without a shape.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] > 0 } {
  utl::error FLW 725 "[llength $unconnected] supply pins are on no net of their kind,\
 such as [lrange $unconnected 0 4]."
}
