# PLACE AND ROUTE
# The router and placer is laypnr, which runs the OpenROAD flow scripts and
# takes OpenROAD's Tcl. It cannot read a database that openroad wrote, or the
# reverse, so layouts pass between them as DEF.
export OPENROAD_EXE := /usr/local/bin/laypnr

PNR_FLOW = cd $(FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk FLOW_WORK=$(FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
	WORK_HOME=$(FLOW_WORK) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) \
	REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(FLOW_WORK)/objects

# The grid check takes each part of a supply net that has a pin of the block
# as fed. Each SRAM is such a part, fed by the chip from met5.
export GRID_CHECK_ARGS := -fed_at_ports
