include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The revision code's tie cells stay as synthesis left them, one for each bit,
# so that a metal-only release can move a bit to the cell's other output.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/revision_ties.tcl

# PLACEMENT
export STROBE_REGION_DEPTH = 40
export ADC_REGION_SLACK = 10
# Power recovery (runs/r30_power_record.rst): 1.2's layout spent 11.6 mW in
# buffers outside the clock tree, most of them the rebuffer cells that
# timing-driven placement keeps from its trial repairs, made against ideal
# clocks, and 3.06 m of signal wire at a density of 0.50. Placement keeps the
# timing weights but none of its trial repairs (GPL_KEEP_OVERFLOW = 0): the
# repairs after the tree, on real clock arrivals, buffer only what then
# fails. A density of 0.65 took 8% off the wire length in a trial placement
# of this copy, which still met setup at global route. Global routing then
# exceeds the adjusted capacity on about 500 gcell edges in the middle of the
# core and along the south pins, all with free tracks.
export PLACE_DENSITY = 0.65
export GPL_KEEP_OVERFLOW = 0
# Spare groups join the logic after the chains are stitched, with more of
# them around the register port (SPARE_CELLS_REGISTER_PORT).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_CELLS = 1500
export SPARE_CELLS_REGISTER_PORT = 300

# CLOCK TREE
# Each local gate is split into copies of at most LOCAL_GATE_FLOPS registers
# at their centroids, which stand in their regional gate's tree as its leaf
# buffers would and drive their registers through one clock buffer, with no
# tree of their own (flow/clock_trunk.tcl, LOCAL GATES; runs/r35 to r37).
export LOCAL_GATE_FLOPS = 16
export LOCAL_GATE_FEED = 0
export LOCAL_GATE_TREES = 0
# The channel gates' registers and local gates are split by place between
# the gate and a copy of it, each with a tap of its own and a tree half as
# wide (flow/clock_trunk.tcl, REGIONAL GATES).
export REGIONAL_GATE_SPLIT = ch0 ch1
export REGIONAL_GATE_PARTS = 2
# The balance after the tree pads a branch only where it is more than this
# ahead of the latest one, half the plan's skew, as the pads after routing do
# (0.15 ns in release 1.x): fewer pads, which overshoot, and less power.
export CLOCK_BALANCE_SLACK = 0.3
# Taps may be clkbuf_16, and the balance takes no gate past 1.48 ns of
# estimate, which extracted wires read up to 0.21 ns later (runs/r34).
export CLOCK_TAP_STRONG = 1
export CLOCK_GATE_CEILING = 1.48
# The flops that drive an output and clear at reset take their reset from a
# branch of its own, so that the output follows the reset pin within a
# period at the slow corner.
export RESET_BRANCH_FLOPS = u_ch0.u_stream.out_valid* u_ch1.u_stream.out_valid* u_anc.out_valid*

# ROUTING
# The routed repair also mends slew on the scan_en and test_mode trees, which
# case analysis hides from it (flow/route_repair.tcl).
export ROUTED_TEST_PORT_REPAIR = 1
