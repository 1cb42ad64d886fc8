# REVISION TIES
set ties [get_cells -quiet u_regs.u_revision_bit*.u_cell]
if { [llength $ties] > 0 } {
  set_dont_touch $ties
  utl::info FLW 870 "[llength $ties] revision tie cells held."
}
