# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# SRAM KEEP-OUT
# The met4 straps stop short of the edge that each SRAM turns to the logic,
# so that the router can leave the met4 pins there. Straps that ended 0.6 um
# from that edge left spacing faults beside dout1 pins. A met4 obstruction
# along the edge holds the straps off while the grid is built, and the hook
# after the grid removes it. The rails under it still meet straps beside
# the macro rows.
set block [ord::get_db_block]
set met4 [[[ord::get_db] getTech] findLayer met4]
set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] > $middle } {
    set edge [$box yMin]
    set inner [expr {$edge - $margin}]
  } else {
    set edge [$box yMax]
    set inner [expr {$edge + $margin}]
  }
  odb::dbObstruction_create $block $met4 [expr {[$box xMin] - $margin}] [expr {min($edge, $inner)}] \
    [expr {[$box xMax] + $margin}] [expr {max($edge, $inner)}]
}

# CORE GRID
# The met4 straps are the block's supply pins. The chip joins them, and the
# SRAM supply bars, from its own met5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
