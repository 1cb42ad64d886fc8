foreach lef $::env(INTEGRATION_LEFS) {
  read_lef $lef
}
foreach lib $::env(INTEGRATION_LIBS) {
  read_liberty $lib
}
read_verilog $::env(INTEGRATION_NETLIST)
link_design $::env(INTEGRATION_TOP)

# TOP DIE
# The block sits on a multiple of the strap pitch from the die's base, so the
# chip's straps cross it where the block's own plan puts them.
set margin $::env(INTEGRATION_MARGIN)
set block_width $::env(INTEGRATION_BLOCK_WIDTH)
set block_height $::env(INTEGRATION_BLOCK_HEIGHT)
set die [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site $::env(INTEGRATION_SITE)
place_inst -name $::env(INTEGRATION_INSTANCE) -location [list $margin $margin] -status FIRM

# CHIP STRAPS
# met5 only, joined to the block's met4 pins by vias alone. The place-and-route
# tool counts the offset to a strap's centre line; scripts/integration.py
# reads every strap back from the DEF and fails on one off its place.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

set width $::env(INTEGRATION_STRAP_WIDTH)
set pitch $::env(INTEGRATION_STRAP_PITCH)
set power_centre $::env(INTEGRATION_POWER_OFFSET)
set ground_centre $::env(INTEGRATION_GROUND_OFFSET)
define_pdn_grid -name chip -starts_with POWER
add_pdn_stripe -grid chip -layer met5 -width $width -pitch $pitch \
  -offset $power_centre -spacing [expr {$ground_centre - $power_centre - $width}] \
  -starts_with POWER -extend_to_boundary
define_pdn_grid -macro -name block -instances $::env(INTEGRATION_INSTANCE) -starts_with POWER -halo 0
add_pdn_connect -grid block -layers {met4 met5}
pdngen

write_def $::env(INTEGRATION_DEF)
