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
XCHECK_ROOT ?= $(SIM_ROOT)                # a patched copy of the sources checks its own RTL

.PHONY: scan-shift xcheck sim-run sdf-run sdf-sim

scan-shift:
	$(PYTHON) $(SIM_ROOT)/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT)

xcheck:
	status=0; \
	$(PYTHON) $(XCHECK_ROOT)/scripts/xcheck.py || status=1; \
	$(PYTHON) $(XCHECK_ROOT)/scripts/xcheck.py --netlist $(XCHECK_NETLIST) || status=1; \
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

# SDF RUNS
# Cells run from the kit's timing models, with every delay from the SDF,
# including the wires into the block's output ports. A run fails when the
# annotation leaves a cell, path, wire, check or macro of the netlist out.
# Timing checks only report, counted by flop in SDF_CHECKS.summary: the first
# stage of every synchroniser sees them by design, and so do flops without
# reset when the core reset falls in mid-cycle.
SDF_SCOPE ?= $(SIM_TOP).dut
SDF_LOG ?= sdf_run.log
SDF_CHECKS ?= $(SDF_LOG:.log=.checks)

sdf-run:
	@test -s "$(SDF_FILE)" || { echo "no SDF at '$(SDF_FILE)'"; exit 1; }
	cd $(SIM_ROOT) && status=0; \
	poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    $(addprefix -v ,$(SIM_LIBRARY)) $(SIM_SOURCES) --top $(SIM_TOP) $(addprefix --top ,$(SIM_MORE_TOPS)) \
	    --seed $(SIM_SEED) -sdf max:$(SDF_SCOPE)=$(SDF_FILE) -sdf_port_wires -tchk_report $(SDF_CHECKS) \
	    $(SIM_PLUSARGS) > $(SDF_LOG) 2>&1 || status=1; \
	cat $(SDF_LOG); \
	annotation=$$(grep '^\[sdf\]' $(SDF_LOG)); \
	for complete in 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
	        'IOPATH ([0-9]+) \(\1 applied\)' 'INTERCONNECT/PORT ([0-9]+) \(\1 applied, 0 unresolved\)' \
	        'TIMINGCHECK ([0-9]+) \(\1 applied\)' 'skipped constructs 0;' 'parse errors 0;' \
	        'macro shells: ([0-9]+)/\1 matched'; do \
	    printf '%s\n' "$$annotation" | grep -Eq "$$complete" || \
	        { printf "SDF ANNOTATION INCOMPLETE: no '%s'\n" "$$complete"; status=1; }; \
	done; \
	if [ -f $(SDF_CHECKS) ]; then \
	    awk -F '\t' 'NR > 1 { gsub(/\[[0-9]+\]/, "", $$2); print $$4, $$2 }' $(SDF_CHECKS) | sort | uniq -c | sort -rn \
	        > $(SDF_CHECKS).summary; \
	fi; \
	exit $$status

# The bench at each corner on the routed netlist, with the SDF that the timer
# writes from the sign-off extraction, in scripts/sdf_sim.py.
SDF_NETLIST ?= $(SIM_ROOT)/build/signoff/full/layout/final.v
SDF_SPEF_DIR ?= $(SIM_ROOT)/build/signoff/full/parasitics
SDF_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
SDF_TESTS ?= reset_core
SDF_PATCH ?=
SDF_WORK ?= $(SIM_ROOT)/build/checks/sdf_sim
SDF_SOURCE ?= $(SIM_ROOT)

sdf-sim:
	$(PYTHON) $(SIM_ROOT)/scripts/sdf_sim.py --netlist $(SDF_NETLIST) --spef-dir $(SDF_SPEF_DIR) \
	    $(addprefix --corner ,$(SDF_CORNERS)) $(addprefix --test ,$(SDF_TESTS)) \
	    $(if $(SDF_PATCH),--patch $(SDF_PATCH)) --source-root $(SDF_SOURCE) --work $(SDF_WORK)

# An include ahead of the first rule of the Makefile must not set its default goal.
.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)
