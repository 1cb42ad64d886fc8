PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

export DESIGN_NAME = madang_dfe
export DESIGN_NICKNAME = madang_dfe
export PLATFORM = sky130hd

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/madang_dfe/synth/madang_dfe.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/madang_dfe.sdc

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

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
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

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
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl

# CLOCK TREE AND ROUTING
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/routing_setup.tcl
export HOLD_SLACK_MARGIN = 0.15
