# PLACE AND ROUTE
# The router and placer is laypnr, which runs the OpenROAD flow scripts and
# takes OpenROAD's Tcl. It cannot read a database that openroad wrote, or the
# reverse, so layouts pass between them as DEF.
export OPENROAD_EXE := /usr/local/bin/laypnr

PNR_FLOW = cd $(FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_WORK=$(FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
	WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) \
	REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(FLOW_WORK)/objects

# The grid check takes each part of a supply net that has a pin of the block
# as fed. Each SRAM is such a part, fed by the chip from met5.
export GRID_CHECK_ARGS := -fed_at_ports

# ECO
# The ECO's stages run in a flow folder of their own, from release 1.0's
# routed database.
ECO_FLOW_WORK = $(ROOT)/build/madang_dfe_eco1/flow
ECO_PNR_FLOW = cd $(ECO_FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk FLOW_WORK=$(ECO_FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
	WORK_HOME=$(ECO_FLOW_WORK) RESULTS_DIR=$(ECO_FLOW_WORK)/results LOG_DIR=$(ECO_FLOW_WORK)/logs \
	REPORTS_DIR=$(ECO_FLOW_WORK)/reports OBJECTS_DIR=$(ECO_FLOW_WORK)/objects

# RELEASE 1.2
# The metal-only change runs in a flow folder of its own, from release 1.1's
# finished database. The router's own flag keeps its antenna cure to metal
# bridges, since a diode would change the base layers.
ECO2_FLOW_WORK = $(ROOT)/build/madang_dfe_eco2/flow
ECO2_PNR_FLOW = cd $(ECO2_FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk FLOW_WORK=$(ECO2_FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
	WORK_HOME=$(ECO2_FLOW_WORK) RESULTS_DIR=$(ECO2_FLOW_WORK)/results LOG_DIR=$(ECO2_FLOW_WORK)/logs \
	REPORTS_DIR=$(ECO2_FLOW_WORK)/reports OBJECTS_DIR=$(ECO2_FLOW_WORK)/objects
export ECO_METAL_ROUTE_ARGS := -bridge_antennas
