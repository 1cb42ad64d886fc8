include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The revision code's tie cells stay as synthesis left them, one for each bit,
# so that a metal-only release can move a bit to the cell's other output.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/revision_ties.tcl

# PLACEMENT
export STROBE_REGION_DEPTH = 40
# Spare groups join the logic after the chains are stitched, with more of
# them around the register port (SPARE_CELLS_REGISTER_PORT).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_CELLS = 1500
export SPARE_CELLS_REGISTER_PORT = 300

# CLOCK TREE
# The flops that drive an output and clear at reset take their reset from a
# branch of its own, so that the output follows the reset pin within a
# period at the slow corner.
export RESET_BRANCH_FLOPS = u_ch0.u_stream.out_valid* u_ch1.u_stream.out_valid*
