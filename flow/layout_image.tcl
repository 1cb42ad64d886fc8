foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# NETS TO SHOW
# An ECO's picture keeps the wires of its rerouted nets alone, drawn over the
# cells, since a highlight needs the graphical session.
if { [info exists ::env(LAYOUT_NETS)] } {
  set names [open $::env(LAYOUT_NETS)]
  set shown [dict create]
  foreach name [split [string trim [read $names]] \n] {
    dict set shown $name 1
  }
  close $names
  foreach net [[ord::get_db_block] getNets] {
    if { ![dict exists $shown [$net getName]] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
}

# The supply pins cover the whole core on met4, so the grid is left out.
set area {}
if { [info exists ::env(LAYOUT_AREA)] } {
  set area [list -area $::env(LAYOUT_AREA)]
}
save_image -width $::env(LAYOUT_WIDTH) {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
