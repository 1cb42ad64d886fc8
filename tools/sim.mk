SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

# OWN CHECKS
# Both checks take the placed netlist unless told otherwise. The routed one
# (6_final.v) keeps the chains of placement, so it is held to the same report.
SCAN_NETLIST ?= $(SIM_ROOT)/build/madang_dfe/flow/results/3_place.v
SCAN_REPORT ?= $(SIM_ROOT)/build/madang_dfe/flow/reports/3_scan_chains.rpt
XCHECK_NETLIST ?= $(SCAN_NETLIST)

.PHONY: scan-shift xcheck sim-run

scan-shift:
	$(PYTHON) $(SIM_ROOT)/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT)

xcheck:
	status=0; \
	$(PYTHON) $(SIM_ROOT)/scripts/xcheck.py || status=1; \
	$(PYTHON) $(SIM_ROOT)/scripts/xcheck.py --netlist $(XCHECK_NETLIST) || status=1; \
	exit $$status

# SIMULATOR
# The checks call sim-run once for each simulation. Cells run from the kit's
# functional models, read in place. UNIT_DELAY gives every flop and latch
# 1 ns from clock to output while the clock tree has none, so a flop behind a
# clock gate never races the ungated flop that feeds it.
SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SIM_LIBRARY := $(SIM_CELLS)/primitives.v $(SIM_CELLS)/sky130_fd_sc_hd.v \
	$(SIM_SRAMS)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(SIM_SRAMS)/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_SEED ?= 1
SIM_THREADS ?= 4

sim-run:
	cd $(SIM_ROOT) && poppy sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL '-DUNIT_DELAY=#1' \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    $(addprefix -v ,$(SIM_LIBRARY)) $(SIM_SOURCES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_PLUSARGS)

# An include ahead of the first rule of the Makefile must not set its default goal.
.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)
