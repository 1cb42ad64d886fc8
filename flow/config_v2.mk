include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The revision code's tie cells stay as synthesis left them, one for each bit,
# so that a metal-only release can move a bit to the cell's other output.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/revision_ties.tcl

# PLACEMENT
export STROBE_REGION_DEPTH = 40
# Power recovery (runs/r30_power_record.rst): 1.2's layout spent 11.6 mW in
# buffers outside the clock tree, most of them the rebuffer cells that
# timing-driven placement keeps from its trial repairs, made against ideal
# clocks, and 3.06 m of signal wire at a density of 0.50. Placement keeps the
# timing weights but none of its trial repairs (GPL_KEEP_OVERFLOW = 0): the
# repairs after the tree, on real clock arrivals, buffer only what then
# fails. A density of 0.65 took 8% off the wire length in a trial placement
# of this copy, which still met setup at global route.
export PLACE_DENSITY = 0.65
export GPL_KEEP_OVERFLOW = 0
# Spare groups join the logic after the chains are stitched, with more of
# them around the register port (SPARE_CELLS_REGISTER_PORT).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_CELLS = 1500
export SPARE_CELLS_REGISTER_PORT = 300

# GLOBAL ROUTE
# After the repairs on global routes, the slack beyond what the paths need
# goes to smaller cells (repair_timing -recover_power). The routed repair
# restores any path that the extracted wires then find short.
export RECOVER_POWER = 100

# CLOCK TREE
# The flops that drive an output and clear at reset take their reset from a
# branch of its own, so that the output follows the reset pin within a
# period at the slow corner.
export RESET_BRANCH_FLOPS = u_ch0.u_stream.out_valid* u_ch1.u_stream.out_valid*
