set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SRAM SUPPLY PINS
# The SRAM supply bars are met4 inside a met3 and met4 ring of obstructions,
# so no met1 to met4 grid can reach them. Each bar becomes a pin of the block,
# which the chip feeds from its met5 straps.
set met4 [$tech findLayer met4]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 721 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
    }
    set bterm [$block findBTerm [$net getName]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { $layer ne $met4 } {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $met4 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# KEEP-OUT REMOVAL
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] eq $met4 } {
    odb::dbObstruction_destroy $obstruction
  }
}

source [file join [file dirname [info script]] floorplan_checks.tcl]
