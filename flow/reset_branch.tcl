# OUTPUT RESET BRANCHES
# Repair grows the core reset into a chain of some twenty buffers, and the
# output valid flops at its far end cleared their port 11.4 ns after the
# reset pin fell at the slow corner, more than a clk_core period. Each flop of
# RESET_BRANCH_FLOPS takes its reset from a buffer beside it instead, fed
# from the root of its reset net, and the repair that follows buffers the
# long wire to it.
set block [ord::get_db_block]
set branch_master sky130_fd_sc_hd__buf_4
set branch_index 0
foreach pattern $::env(RESET_BRANCH_FLOPS) {
  foreach cell [get_cells $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    set reset [$inst findITerm RESET_B]
    if { $reset eq "NULL" || [$reset getNet] eq "NULL" } {
      utl::error FLW 872 "[$inst getName] has no connected reset pin."
    }

    # root: the first driver up the reset net that is no buffer
    set net [$reset getNet]
    while { 1 } {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] eq "OUTPUT" } {
          set driver $iterm
        }
      }
      if { $driver eq "NULL" || ![regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }

    set branch_net [odb::dbNet_create $block reset_branch_${branch_index}_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_master] reset_branch_$branch_index]
    lassign [$reset getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch_net
    $reset disconnect
    $reset connect $branch_net
    utl::info FLW 873 "Reset of [$inst getName] now from [$net getName] through reset_branch_$branch_index."
    incr branch_index
  }
}
if { $branch_index == 0 } {
  utl::error FLW 874 "RESET_BRANCH_FLOPS matched no flop."
}
global_connect
