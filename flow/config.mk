PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

export DESIGN_NAME = madang_dfe
export DESIGN_NICKNAME = madang_dfe
export PLATFORM = sky130hd

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/madang_dfe/synth/madang_dfe.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/madang_dfe.sdc

# The SRAM LEFs give no antenna area, so nets into them could break the
# antenna rule in the GDS while the router's check passes. Each input pin
# gets one in a run-time copy, which the layout and sign-off both read.
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(FLOW_WORK)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# CORNERS
# The SRAMs have a typical view only, and its 0.04 ns slew limit on address
# and mask pins is met by no cell. Each corner reads a run-time copy without
# the limit, under a library name of its own.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach sram,$(SRAMS),$(FLOW_WORK)/lib/$(sram)_slow.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach sram,$(SRAMS),$(FLOW_WORK)/lib/$(sram)_fast.lib)
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export SLOW_RCX_RULES = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre

# RUN
export NUM_CORES = 8
export OR_SEED = 7

# FLOORPLAN
include $(FLOW_WORK)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
# The macro placer keeps cells off the macros by its halo. A small one leaves
# the coefficient registers room beside the dout1 pins.
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_SCRIPTS)/madang_dfe.pins
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/sram_supply.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
export PLACE_DENSITY = 0.50
# Slew at the slow corner read 0.75 ns on extracted wires where repair had
# left it just under the limit, so every repair keeps a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place_targets.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl

# CLOCK TREE
# The clk_core trunk is placed by hand, and its hook sets CTS_ARGS to the
# leaf nets. Port budgets follow the tree, so timing is repaired after it,
# from the committed constraints read again (CONSTRAINTS_SDC).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/madang_dfe.sdc
export HOLD_SLACK_MARGIN = 0.15

# GLOBAL ROUTE
# Antennas are repaired in the hook after global routing, with a margin.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/routing_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_ARGS = -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 7 -verbose 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# FINISHING
# The final report skips its drop analysis, which would take each SRAM's
# supply as cut off. Sign-off feeds the grid at the chip's met5 crossings.
export USE_FILL = 1
# Metal fill from a copy of the platform rules without met5, where the chip
# runs its straps over the block. The platform sets its own rules after this
# file, hence the override.
override export FILL_CONFIG = $(FLOW_WORK)/tech/fill.json
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
