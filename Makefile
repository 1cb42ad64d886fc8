ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DESIGN := madang_dfe
BUILD := $(ROOT)/build/$(DESIGN)

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3
OPENROAD ?= openroad

NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC ?= $(ROOT)/constraints/$(DESIGN).sdc
SDC_func ?= $(SDC)
SDC_shift ?= $(ROOT)/constraints/$(DESIGN)_shift.sdc
MODES := func shift
FLOW_WORK ?= $(BUILD)/flow
POWER_SOURCES ?= $(ROOT)/signoff/$(DESIGN).power.toml
RESULTS := $(FLOW_WORK)/results
LOGS := $(FLOW_WORK)/logs
REPORTS := $(FLOW_WORK)/reports
STAMPS := $(FLOW_WORK)/stamps

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_LIBS := $(foreach corner,slow fast,$(foreach sram,$(SRAMS),$(FLOW_WORK)/lib/$(sram)_$(corner).lib))

-include $(ROOT)/tools/synth.mk
-include $(ROOT)/tools/eqcheck.mk
include $(ROOT)/tools/pnr.mk

.PHONY: all synth floorplan place cts route final early check check-scripts ci model-test clean-flow FORCE
.DELETE_ON_ERROR:

all: place

synth: $(NETLIST)

floorplan: $(RESULTS)/2_floorplan.odb $(POWER_SOURCES)

place: $(POWER_SOURCES) $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.odb

# STAGE INPUTS
# A stage reruns when the digest of its inputs changes, never on dates alone.
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) $(ROOT)/flow/config.mk $(ROOT)/flow/outline.py \
	$(ROOT)/flow/scan_replace.tcl $(ROOT)/flow/macros.tcl $(ROOT)/flow/pins.tcl \
	$(ROOT)/flow/madang_dfe.pins $(ROOT)/flow/pdn.tcl $(ROOT)/flow/sram_supply.tcl \
	$(ROOT)/flow/floorplan_checks.tcl $(ROOT)/flow/supply_pins.tcl $(ROOT)/flow/layout.py \
	$(ROOT)/scripts/check_utilization.py $(ROOT)/tools/pnr.mk
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(SDC_func) $(SDC_shift) \
	$(ROOT)/flow/config.mk $(ROOT)/flow/scan_stitch.tcl $(ROOT)/flow/padding.tcl \
	$(ROOT)/flow/place_checks.tcl $(ROOT)/flow/supply_pins.tcl $(ROOT)/flow/place_report.tcl \
	$(ROOT)/flow/layout_image.tcl $(ROOT)/flow/layout.py $(ROOT)/scripts/check_floorplan.py \
	$(ROOT)/doc/interface.rst $(ROOT)/tools/pnr.mk
CTS_INPUTS := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(ROOT)/flow/config.mk $(ROOT)/flow/padding.tcl
ROUTE_INPUTS := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROOT)/flow/config.mk $(ROOT)/flow/routing_setup.tcl
FINAL_INPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ROOT)/flow/config.mk

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($(shell echo $* | tr a-z A-Z)_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha256: $(NETLIST)
$(STAMPS)/place.sha256: $(RESULTS)/2_floorplan.odb
$(STAMPS)/cts.sha256: $(RESULTS)/3_place.odb
$(STAMPS)/route.sha256: $(RESULTS)/4_cts.odb
$(STAMPS)/final.sha256: $(RESULTS)/5_route.odb

# RUN-TIME VIEWS
$(FLOW_WORK)/lib/%_slow.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^\(library *(\)\([^)]*\))/\1\2_slow)/' $< > $@

$(FLOW_WORK)/lib/%_fast.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^\(library *(\)\([^)]*\))/\1\2_fast)/' $< > $@

# FLOORPLAN
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256 $(SRAM_LIBS)
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	$(PYTHON) $(ROOT)/flow/outline.py --netlist $(NETLIST) $(addprefix --lef ,$(LEFS)) \
		--output $(FLOW_WORK)/outline.mk
	$(PNR_FLOW) do-yosys do-1_synth do-floorplan
	$(PYTHON) $(ROOT)/scripts/check_utilization.py --def $(RESULTS)/2_floorplan.def \
		$(addprefix --lef ,$(LEFS)) --target 45 | tee $(REPORTS)/2_utilization.rpt

# The chip feeds the grid where its met5 straps cross the block's met4 pins.
# The file is written again whenever it differs from the floorplan in hand.
$(POWER_SOURCES): $(RESULTS)/2_floorplan.odb FORCE
	@$(PYTHON) $(ROOT)/flow/power_sources.py --def $(RESULTS)/2_floorplan.def --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "wrote $@"; fi

# PLACEMENT
# Timing is reported with one corner loaded at a time, as sign-off judges it.
# Every report and check runs before the stage fails, so that one run shows
# all that is wrong.
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256
	$(PNR_FLOW) do-place
	rm -f $(REPORTS)/3_timing_*.rpt
	status=0; \
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(PNR_FLOW) run \
		RUN_SCRIPT=$(ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_timing_$(mode)_$(corner) \
		TIMING_MODE=$(mode) MODE_SDC=$(SDC_$(mode)) CORNERS=$(corner) > /dev/null || status=1; )) \
	cat $(REPORTS)/3_timing_*.rpt; \
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LEFS)" LAYOUT_DEF=$(RESULTS)/3_place.def \
		LAYOUT_IMAGE=$(REPORTS)/3_place.png $(OPENROAD) -exit -no_init -no_splash \
		$(ROOT)/flow/layout_image.tcl > $(LOGS)/3_7_layout_image.log 2>&1 || status=1; \
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --def $(RESULTS)/3_place.def \
		$(addprefix --lef ,$(LEFS)) --config $(ROOT)/flow/config.mk \
		--pins $(ROOT)/doc/interface.rst | tee $(REPORTS)/3_floorplan_check.rpt || status=1; \
	exit $$status

# LATER STAGES
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(PNR_FLOW) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256
	$(PNR_FLOW) do-route

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha256
	$(PNR_FLOW) do-final

# SIGN-OFF BEFORE ROUTING
early: $(RESULTS)/3_place.odb
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def

# OWN CHECKS
check: $(NETLIST)
	$(PYTHON) $(ROOT)/scripts/check_gating.py --netlist $(NETLIST) \
		$(addprefix --lef ,$(LEFS)) --limit 85

check-scripts:
	$(PYTHON) $(ROOT)/scripts/run_cases.py $(ROOT)/tests/cases

# CONTINUOUS INTEGRATION
# Function first, then the flow through placement, the early constraint run on
# the placed DEF and the proof that the placed netlist equals the RTL.
ci: model-test check-scripts
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
		--out $(ROOT)/build/signoff/ci-function
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile check place
	cd $(ROOT) && signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def \
		--out $(ROOT)/build/signoff/ci-early
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile eqcheck EQ_NETLIST=$(RESULTS)/3_place.v EQ_SCAN=1

model-test:
	cd $(ROOT) && $(PYTHON) model/test_model.py

clean-flow:
	rm -rf $(FLOW_WORK)
