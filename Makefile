ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DESIGN := madang_dfe

# RELEASES
# Release 1.0 is the first layout, 1.1 its routed database changed by an ECO,
# 1.2 1.1's changed in metal and via layers alone, and 2.0 a new layout from
# a copy of the sources with the patches of 1.1, 1.2 and eco/2.0. Release 2.1
# is a new layout of 2.0's sources with eco/2.1 on top and a new clock tree,
# and 2.2 a new layout of 2.1's sources with eco/2.2 on top and 2.1's tree.
# The flow's stages below build 1.0 in build/madang_dfe, 2.0 in
# build/madang_dfe_v2, 2.1 in build/madang_dfe_v2_1 or 2.2, the default, in
# build/madang_dfe_v2_2. The checks, the views and the integration check take
# the release given.
RELEASE ?= 2.2
NEW_LAYOUTS := 2.0 2.1 2.2
# Releases from 2.1 on take 2.1's clock tree and its stage budgets.
TREE_RELEASES := 2.1 2.2
# Release 2.0 keeps the outline of 1.x, 3052.00 x 1526.00 um, so that it drops
# into the chip's top in place of 1.2; outline.py would size its own from the
# netlist (3044.00 x 1522.00 um).
V1_DIE_HEIGHT := 1526
ifeq ($(RELEASE),2.0)
BUILD := $(ROOT)/build/$(DESIGN)_v2
FLOW_CONFIG ?= $(ROOT)/flow/config_v2.mk
else ifeq ($(RELEASE),2.1)
BUILD := $(ROOT)/build/$(DESIGN)_v2_1
FLOW_CONFIG ?= $(ROOT)/flow/config_v2_1.mk
else ifeq ($(RELEASE),2.2)
BUILD := $(ROOT)/build/$(DESIGN)_v2_2
FLOW_CONFIG ?= $(ROOT)/flow/config_v2_2.mk
else
BUILD := $(ROOT)/build/$(DESIGN)
FLOW_CONFIG ?= $(ROOT)/flow/config.mk
endif

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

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
SRAM_LEFS := $(foreach sram,$(SRAMS),$(FLOW_WORK)/lef/$(sram).lef)
LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
SRAM_LIBS := $(foreach corner,slow fast,$(foreach sram,$(SRAMS),$(FLOW_WORK)/lib/$(sram)_$(corner).lib))
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
CORNER_slow := ss_100C_1v60
CORNER_fast := ff_n40C_1v95
RC_slow := max
RC_fast := min

-include $(ROOT)/tools/synth.mk
-include $(ROOT)/tools/equivalence.mk
-include $(ROOT)/tools/sim.mk
-include $(ROOT)/tools/ir.mk
-include $(ROOT)/tools/present.mk
include $(ROOT)/tools/pnr.mk
.DEFAULT_GOAL := all

# ECO RELEASES
ECO := $(DESIGN)_eco1
ECO_BUILD := $(ROOT)/build/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED := $(shell cd $(ROOT) && find rtl tb model tests scripts tools design.json -type f)
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_PATCH := $(ECO_BUILD)/patch
ECO_RESULTS := $(ECO_FLOW_WORK)/results
ECO_REPORTS := $(ECO_FLOW_WORK)/reports
ECO_LOGS := $(ECO_FLOW_WORK)/logs

# Release 1.2's patches stand in a folder of their own, which the pattern of
# ECO_PATCHES does not reach, and apply after 1.1's.
ECO2 := $(DESIGN)_eco2
ECO2_BUILD := $(ROOT)/build/$(ECO2)
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_PATCHES := $(sort $(wildcard $(ROOT)/eco/1.2/*.patch))
ECO2_NETLIST := $(ECO2_BUILD)/synth/$(DESIGN).v
ECO2_RESULTS := $(ECO2_FLOW_WORK)/results
ECO2_REPORTS := $(ECO2_FLOW_WORK)/reports
ECO2_LOGS := $(ECO2_FLOW_WORK)/logs

# Release 2.0 is a new layout from a copy of the sources with the patches of
# 1.1, 1.2 and its own, in a build folder of its own. Its outline, pins and
# pin order are those of 1.x.
V2 := $(DESIGN)_v2
V2_BUILD := $(ROOT)/build/$(V2)
V2_SOURCE := $(V2_BUILD)/source
V2_PATCHES := $(sort $(wildcard $(ROOT)/eco/2.0/*.patch))

# Release 2.1 takes 2.0's sources with the patches of eco/2.1 on top.
V21 := $(DESIGN)_v2_1
V21_BUILD := $(ROOT)/build/$(V21)
V21_SOURCE := $(V21_BUILD)/source
V21_PATCHES := $(sort $(wildcard $(ROOT)/eco/2.1/*.patch))

# Release 2.2 takes 2.1's sources with the patches of eco/2.2 on top.
V22 := $(DESIGN)_v2_2
V22_BUILD := $(ROOT)/build/$(V22)
V22_SOURCE := $(V22_BUILD)/source
V22_PATCHES := $(sort $(wildcard $(ROOT)/eco/2.2/*.patch))

ifeq ($(RELEASE),1.0)
CHECK_NAME := $(DESIGN)
CHECK_BUILD := $(BUILD)
CHECK_SOURCE := $(ROOT)
CHECK_NETLIST := $(NETLIST)
CHECK_RESULTS := $(RESULTS)
CHECK_REPORTS := $(REPORTS)
CHECK_CHAINS := $(REPORTS)/3_scan_chains.rpt
CHECK_PNR_FLOW = $(PNR_FLOW)
CHECK_LAYOUT := gds image
else ifeq ($(RELEASE),1.1)
CHECK_NAME := $(ECO)
CHECK_BUILD := $(ECO_BUILD)
CHECK_SOURCE := $(ECO_SOURCE)
CHECK_NETLIST := $(ECO_NETLIST)
CHECK_RESULTS := $(ECO_RESULTS)
CHECK_REPORTS := $(ECO_REPORTS)
CHECK_CHAINS := $(ECO_REPORTS)/eco_scan_chains.rpt
CHECK_PNR_FLOW = $(ECO_PNR_FLOW)
CHECK_LAYOUT := gds image eco-source eco-synth eco
else ifeq ($(RELEASE),1.2)
CHECK_NAME := $(ECO2)
CHECK_BUILD := $(ECO2_BUILD)
CHECK_SOURCE := $(ECO2_SOURCE)
CHECK_NETLIST := $(ECO2_NETLIST)
CHECK_RESULTS := $(ECO2_RESULTS)
CHECK_REPORTS := $(ECO2_REPORTS)
CHECK_CHAINS := $(ECO_REPORTS)/eco_scan_chains.rpt
CHECK_PNR_FLOW = $(ECO2_PNR_FLOW)
CHECK_LAYOUT := gds image eco-source eco-synth eco eco2-source eco2-synth eco2
else ifeq ($(RELEASE),2.0)
CHECK_NAME := $(V2)
CHECK_BUILD := $(BUILD)
CHECK_SOURCE := $(V2_SOURCE)
CHECK_NETLIST := $(NETLIST)
CHECK_RESULTS := $(RESULTS)
CHECK_REPORTS := $(REPORTS)
CHECK_CHAINS := $(REPORTS)/3_scan_chains.rpt
CHECK_PNR_FLOW = $(PNR_FLOW)
CHECK_LAYOUT := gds image
else ifeq ($(RELEASE),2.1)
CHECK_NAME := $(V21)
CHECK_BUILD := $(BUILD)
CHECK_SOURCE := $(V21_SOURCE)
CHECK_NETLIST := $(NETLIST)
CHECK_RESULTS := $(RESULTS)
CHECK_REPORTS := $(REPORTS)
CHECK_CHAINS := $(REPORTS)/3_scan_chains.rpt
CHECK_PNR_FLOW = $(PNR_FLOW)
CHECK_LAYOUT := gds image
else ifeq ($(RELEASE),2.2)
CHECK_NAME := $(V22)
CHECK_BUILD := $(BUILD)
CHECK_SOURCE := $(V22_SOURCE)
CHECK_NETLIST := $(NETLIST)
CHECK_RESULTS := $(RESULTS)
CHECK_REPORTS := $(REPORTS)
CHECK_CHAINS := $(REPORTS)/3_scan_chains.rpt
CHECK_PNR_FLOW = $(PNR_FLOW)
CHECK_LAYOUT := gds image
else
$(error RELEASE is 1.0, 1.1, 1.2, 2.0, 2.1 or 2.2)
endif
# The copy of the sources that a new layout starts from, and its target
NEW_SOURCE := $(if $(filter 2.0,$(RELEASE)),$(V2_SOURCE),$(if $(filter 2.1,$(RELEASE)),$(V21_SOURCE),$(V22_SOURCE)))
NEW_SOURCE_TARGET := $(if $(filter 2.0,$(RELEASE)),v2-source,$(if $(filter 2.1,$(RELEASE)),v21-source,v22-source))

.PHONY: signoff-2.0 signoff-2.1 v22-source v22-function v21-source v21-function signoff-1.2 power-record power-loads v2-source v2-function supply reset-delay eco-function eco2-function signoff-1.0 signoff-1.1 eco-frozen eco eco-source eco2 eco2-source all synth floorplan place cts grt route final gds image clock-report handoff integration signoff \
	early check check-scripts bench mutant-proofs ci model-test clean-flow FORCE
.DELETE_ON_ERROR:

all: gds

synth: $(NETLIST)

floorplan: $(RESULTS)/2_floorplan.odb $(POWER_SOURCES)

place: $(POWER_SOURCES) $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb $(REPORTS)/4_timing.rpt

grt: $(RESULTS)/5_1_grt.odb $(REPORTS)/5_1_timing.rpt

route: $(RESULTS)/5_route.odb

final: $(RESULTS)/final.def $(REPORTS)/6_timing.rpt

gds: $(RESULTS)/final.gds

image: $(REPORTS)/final.png $(if $(filter $(TREE_RELEASES),$(RELEASE)),$(REPORTS)/clock_tree.png)

# STAGE INPUTS
# A stage reruns when the digest of its inputs changes, never on dates alone.
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) $(SRAM_LEFS) $(ROOT)/flow/config.mk $(FLOW_CONFIG) $(ROOT)/flow/outline.py \
	$(ROOT)/flow/scan_replace.tcl $(ROOT)/flow/macros.tcl $(ROOT)/flow/pins.tcl \
	$(ROOT)/flow/madang_dfe.pins $(ROOT)/flow/pdn.tcl $(ROOT)/flow/sram_supply.tcl \
	$(ROOT)/flow/floorplan_checks.tcl $(ROOT)/flow/supply_pins.tcl $(ROOT)/flow/revision_ties.tcl $(ROOT)/flow/layout.py \
	$(ROOT)/scripts/check_utilization.py $(ROOT)/tools/pnr.mk
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(SDC_func) $(SDC_shift) \
	$(ROOT)/flow/config.mk $(FLOW_CONFIG) $(ROOT)/flow/place_targets.tcl $(ROOT)/flow/scan_stitch.tcl $(ROOT)/flow/spares.tcl $(ROOT)/flow/padding.tcl \
	$(ROOT)/flow/place_checks.tcl $(ROOT)/flow/supply_pins.tcl $(ROOT)/flow/timing_report.tcl \
	$(ROOT)/flow/layout_image.tcl $(ROOT)/flow/layout.py $(ROOT)/scripts/check_floorplan.py \
	$(ROOT)/doc/interface.rst $(ROOT)/tools/pnr.mk
CTS_INPUTS := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SDC_func) $(ROOT)/flow/config.mk $(FLOW_CONFIG) \
	$(wildcard $(ROOT)/flow/clock_*.tcl) $(ROOT)/flow/cts_repair.tcl $(ROOT)/flow/reset_branch.tcl $(ROOT)/flow/padding.tcl \
	$(ROOT)/flow/shift_hold.tcl $(SDC_shift)
GRT_INPUTS := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROOT)/flow/config.mk $(FLOW_CONFIG) \
	$(ROOT)/flow/routing_setup.tcl $(ROOT)/flow/padding.tcl $(ROOT)/flow/antennas.tcl \
	$(ROOT)/flow/shift_hold.tcl $(SDC_shift)
ROUTE_INPUTS := $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(SDC_func) $(ROOT)/flow/config.mk $(FLOW_CONFIG) \
	$(ROOT)/flow/route_repair.tcl $(ROOT)/flow/clock_eco.tcl $(ROOT)/flow/clock_procs.tcl \
	$(ROOT)/scripts/clock_report.py
FINAL_INPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ROOT)/flow/config.mk $(FLOW_CONFIG) \
	$(ROOT)/flow/final_cleanup.tcl $(FLOW_WORK)/tech/fill.json

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($(shell echo $* | tr a-z A-Z)_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha256: $(NETLIST) $(SRAM_LEFS)
$(STAMPS)/place.sha256: $(RESULTS)/2_floorplan.odb
$(STAMPS)/cts.sha256: $(RESULTS)/3_place.odb
$(STAMPS)/grt.sha256: $(RESULTS)/4_cts.odb
$(STAMPS)/route.sha256: $(RESULTS)/5_1_grt.odb
$(STAMPS)/final.sha256: $(RESULTS)/5_route.odb $(FLOW_WORK)/tech/fill.json

# RUN-TIME VIEWS
$(FLOW_WORK)/lib/%_slow.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^\(library *(\)\([^)]*\))/\1\2_slow)/' $< > $@

$(FLOW_WORK)/lib/%_fast.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^\(library *(\)\([^)]*\))/\1\2_fast)/' $< > $@

# One diode's worth of gate area on every SRAM input, which the kit leaves out.
$(FLOW_WORK)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# The stock technology file streams the router's fill to no layer of the kit.
# The copy maps it to each metal's fill datatype.
$(FLOW_WORK)/tech/sky130hd.lyt: $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(@D)
	sed -e "s|<layer-map>layer_map('areaid|<layer-map>layer_map('met1.FILL : 68/28';'met2.FILL : 69/28';'met3.FILL : 70/28';'met4.FILL : 71/28';'met5.FILL : 72/28';'areaid|" \
		$< > $@
	grep -q "met5.FILL : 72/28" $@

# The chip's met5 straps run over the block, so the fill stops at met4.
$(FLOW_WORK)/tech/fill.json: $(PLATFORM_DIR)/fill.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; \
		json.dump(rules, open(sys.argv[2], "w"), indent=1)' $< $@

# FLOORPLAN
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256 $(SRAM_LIBS)
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	$(PYTHON) $(ROOT)/flow/outline.py --netlist $(NETLIST) $(addprefix --lef ,$(LEFS)) \
		$(if $(filter $(NEW_LAYOUTS),$(RELEASE)),--die-height $(V1_DIE_HEIGHT)) --output $(FLOW_WORK)/outline.mk
	$(PNR_FLOW) do-yosys do-1_synth do-floorplan
	$(PYTHON) $(ROOT)/scripts/check_utilization.py --def $(RESULTS)/2_floorplan.def \
		$(addprefix --lef ,$(LEFS)) --target 45 | tee $(REPORTS)/2_utilization.rpt

# The chip feeds the grid where its met5 straps cross the block's met4 pins.
# The file is written again whenever it differs from the floorplan in hand.
$(POWER_SOURCES): $(RESULTS)/2_floorplan.odb FORCE
	@$(PYTHON) $(ROOT)/flow/power_sources.py --def $(RESULTS)/2_floorplan.def --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "wrote $@"; fi

# CLOCK REPORT
# At one corner per session, on extracted wires, with the functional
# constraints: $(call clock_report,DEF,slow or fast)
clock_report = $(PYTHON) $(ROOT)/scripts/clock_report.py --def $(1) $(addprefix --lef ,$(LEFS)) \
	--liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_$(2)).lib \
	$(addprefix --liberty ,$(filter %_$(2).lib,$(SRAM_LIBS))) --sdc $(SDC_func) \
	--corner $(CORNER_$(2)) $(if $(filter fast,$(2)),--fast) $(if $(filter 2.0,$(RELEASE)),--plan-insertion 3.5) \
	$(if $(filter $(TREE_RELEASES),$(RELEASE)),--stage-budgets) \
	--rc-rules $(RCX_DIR)/rules.openrcx.sky130A.$(RC_$(2)).calibre

# TIMING REPORTS
# Timing is reported with one corner loaded at a time, as sign-off judges it,
# in both modes, from the committed constraints. Every report runs before a
# failure is returned, so that one run shows all that is wrong.
timing_reports = rm -f $(REPORTS)/$(2)_*.rpt; status=0; \
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(PNR_FLOW) run \
		RUN_SCRIPT=$(ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=$(2)_$(mode)_$(corner) \
		TIMING_STAGE=$(1) TIMING_REPORT=$(2) TIMING_PARASITICS=$(3) \
		TIMING_MODE=$(mode) MODE_SDC=$(SDC_$(mode)) CORNERS=$(corner) > /dev/null || status=1; )) \
	cat $(REPORTS)/$(2)_*_*.rpt > $(REPORTS)/$(2).rpt; cat $(REPORTS)/$(2).rpt; exit $$status

# PLACEMENT
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256
	$(PNR_FLOW) do-place
	status=0; \
	( $(call timing_reports,3_place,3_timing,placement) ) || status=1; \
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LEFS)" LAYOUT_DEF=$(RESULTS)/3_place.def \
		LAYOUT_IMAGE=$(REPORTS)/3_place.png LAYOUT_WIDTH=1600 $(OPENROAD) -exit -no_init -no_splash \
		$(ROOT)/flow/layout_image.tcl > $(LOGS)/3_7_layout_image.log 2>&1 || status=1; \
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --def $(RESULTS)/3_place.def \
		$(addprefix --lef ,$(LEFS)) --config $(ROOT)/flow/config.mk \
		--pins $(ROOT)/doc/interface.rst | tee $(REPORTS)/3_floorplan_check.rpt || status=1; \
	exit $$status

# SHIFT HOLD
# The flow repairs the functional mode. A session of its own then repairs
# hold in shift, after the tree and after global routing.
shift_hold = $(PNR_FLOW) run RUN_SCRIPT=$(ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=$(3)_shift_hold \
	SHIFT_HOLD_INPUT=$(1) SHIFT_HOLD_OUTPUT=$(2) SHIFT_HOLD_PARASITICS=$(4) SHIFT_SDC=$(SDC_shift)

# CLOCK TREE
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(PNR_FLOW) do-4_1_cts
	$(call shift_hold,4_1_cts,4_cts,4_2,placement)

$(REPORTS)/4_timing.rpt: $(RESULTS)/4_cts.odb $(ROOT)/flow/timing_report.tcl
	$(call timing_reports,4_cts,4_timing,placement)

# ROUTING
# Global routing is judged before detailed routing starts: the route stage
# refuses a global route with gcell edges short of tracks. Edges over the
# adjusted capacity that still have free tracks are allowed.
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha256
	$(PNR_FLOW) do-5_1_grt
	$(call shift_hold,5_1_grt,5_1_grt,5_1_2,global_routing)

$(REPORTS)/5_1_timing.rpt: $(RESULTS)/5_1_grt.odb $(ROOT)/flow/timing_report.tcl
	$(call timing_reports,5_1_grt,5_1_timing,global_routing)

# The clock trees are balanced once more on the routed design, by the timer
# that sign-off uses: the clock report gives the delay that each branch and
# SRAM clock pin lacks, and a session of the router adds and routes it.
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256
	@short=$$(grep -ho '[0-9]* edges short of tracks' $(LOGS)/5_1_grt.log | tail -n 1 | cut -d ' ' -f 1); \
	if [ "$${short:-0}" != 0 ]; then echo "global route leaves $$short gcell edges short of tracks"; exit 1; fi
	$(PNR_FLOW) do-5_2_route
	$(call clock_report,$(RESULTS)/5_2_route.def,slow) --pad-plan $(RESULTS)/5_2_clock_pads.txt \
		| tee $(LOGS)/5_2_clock_pads.log
	$(PNR_FLOW) run RUN_SCRIPT=$(ROOT)/flow/clock_eco.tcl RUN_LOG_NAME_STEM=5_2_clock_eco \
		CLOCK_PAD_PLAN=$(RESULTS)/5_2_clock_pads.txt > /dev/null
	$(PNR_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# FINISHING
# The final report writes the database, the DEF and the netlist before it
# extracts parasitics, which drop the router's patches.
$(RESULTS)/6_final.odb: $(STAMPS)/final.sha256
	$(PNR_FLOW) do-final PRE_FINAL_REPORT_TCL=$(ROOT)/flow/final_cleanup.tcl

$(RESULTS)/final.def: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.def $@

$(REPORTS)/6_timing.rpt: $(RESULTS)/6_final.odb $(ROOT)/flow/timing_report.tcl
	$(call timing_reports,6_final,6_timing,extraction)

$(RESULTS)/final.gds: $(RESULTS)/final.def $(FLOW_WORK)/tech/sky130hd.lyt $(ROOT)/flow/gds_pins.py
	$(PNR_FLOW) do-gds KLAYOUT_TECH_FILE=$(FLOW_WORK)/tech/sky130hd.lyt
	$(KLAYOUT) -zz -rd input_gds=$(RESULTS)/6_final.gds -rd output_gds=$@ -r $(ROOT)/flow/gds_pins.py

$(REPORTS)/final.png: $(RESULTS)/final.def $(ROOT)/flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LEFS)" LAYOUT_DEF=$(RESULTS)/final.def \
		LAYOUT_IMAGE=$@ LAYOUT_WIDTH=1000 $(OPENROAD) -exit -no_init -no_splash \
		$(ROOT)/flow/layout_image.tcl > $(LOGS)/6_layout_image.log 2>&1

# The clk_core tree alone, with its trunk, gates and local copies marked,
# which only the graphical session draws.
$(REPORTS)/clock_tree.png: $(RESULTS)/final.def $(ROOT)/flow/clock_image.tcl
	QT_QPA_PLATFORM=offscreen CLOCK_IMAGE_LEFS="$(LEFS)" CLOCK_IMAGE_DEF=$(RESULTS)/final.def \
		CLOCK_IMAGE=$@ CLOCK_IMAGE_WIDTH=1600 $(OPENROAD) -gui -exit -no_init -no_splash \
		$(ROOT)/flow/clock_image.tcl > $(LOGS)/6_clock_image.log 2>&1

# CLOCK REPORT
# A miss exits 1 and a report that could not be measured exits 2. Both
# reports are kept whatever they find, and clock-report then fails on any
# miss. The fast corner's gate window is an open item (signoff/pending), so
# that report prints it as open, with its figures.
clock-report: $(CHECK_REPORTS)/clock_report_slow.txt $(CHECK_REPORTS)/clock_report_fast.txt
	@! grep -h '^FAIL' $^

$(CHECK_REPORTS)/clock_report_%.txt: $(CHECK_RESULTS)/final.def $(ROOT)/scripts/clock_report.py $(SDC_func)
	$(call clock_report,$<,$*) $(if $(filter fast,$*),--open-window clock_report_gate_window_ff) > $@.new; \
		status=$$?; cat $@.new; [ $$status -le 1 ] && mv $@.new $@

# HAND-OFF VIEWS
HANDOFF := $(CHECK_BUILD)/handoff
# Each timing view is written in a session with one corner loaded, from a
# copy of the mode's SDC (flow/view_sdc.py) without set_driving_cell and
# without the reset pins' exceptions. The shift views also time scan_en and
# test_mode, which shift holds at 1, so that every port has arcs in some
# mode. The views leave out the fill above met4, where the chip's straps
# cross the block, and scripts/check_views.py reads every view back.
HANDOFF_LIBS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_$(mode)_$(CORNER_$(corner)).lib))
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pins \
	$(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc $(HANDOFF_LIBS) \
	$(HANDOFF)/$(DESIGN)_rcmax.spef $(HANDOFF)/$(DESIGN)_rcmin.spef $(HANDOFF)/clock_report.txt
MET5 := 72
VIEW_TIMED_shift := --timed scan_en test_mode

handoff: $(HANDOFF_VIEWS) $(SRAM_LEFS)
	ls -l $(HANDOFF)
	$(PYTHON) $(ROOT)/scripts/check_views.py --views $(HANDOFF) --design $(DESIGN) \
		--plan $(ROOT)/flow/madang_dfe.pins --interface $(ROOT)/doc/interface.rst \
		--limits $(ROOT)/signoff/$(DESIGN).limits.toml $(addprefix --sram-lef ,$(SRAM_LEFS)) \
		| tee $(CHECK_REPORTS)/7_check_views.rpt

$(HANDOFF)/$(DESIGN).gds: $(CHECK_RESULTS)/final.gds $(ROOT)/flow/handoff_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd input_gds=$< -rd output_gds=$@ -rd drop_layers=$(MET5) -r $(ROOT)/flow/handoff_gds.py

$(HANDOFF)/$(DESIGN).v: $(CHECK_RESULTS)/final.def
	@mkdir -p $(@D)
	cp $(CHECK_RESULTS)/6_final.v $@

$(HANDOFF)/$(DESIGN)_func.sdc: $(SDC_func)
$(HANDOFF)/$(DESIGN)_shift.sdc: $(SDC_shift)
$(HANDOFF)/$(DESIGN)_%.sdc:
	@mkdir -p $(@D)
	cp $(SDC_$*) $@

$(FLOW_WORK)/handoff/%.sdc: $(ROOT)/flow/view_sdc.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) $(ROOT)/flow/view_sdc.py --sdc $(SDC_$*) --output $@.new $(VIEW_TIMED_$*)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/$(DESIGN)_%.lib: $(CHECK_RESULTS)/6_final.odb $(ROOT)/flow/handoff.tcl \
		$(FLOW_WORK)/handoff/func.sdc $(FLOW_WORK)/handoff/shift.sdc
	@mkdir -p $(@D)
	$(eval mode := $(firstword $(subst _, ,$*)))
	$(eval corner := $(if $(findstring ss_,$*),slow,fast))
	$(CHECK_PNR_FLOW) run RUN_SCRIPT=$(ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$(mode)_$(corner) \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(CORNER_$(corner)) CORNERS=$(corner) \
		HANDOFF_SDC=$(FLOW_WORK)/handoff/$(mode).sdc > /dev/null
	test -s $@

# The functional sessions also write the abstract, the pin order, the SPEF
# and the mean clock arrival at their corner.
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).pins $(HANDOFF)/$(DESIGN)_rcmax.spef: $(HANDOFF)/$(DESIGN)_func_$(CORNER_slow).lib
$(HANDOFF)/$(DESIGN)_rcmin.spef: $(HANDOFF)/$(DESIGN)_func_$(CORNER_fast).lib

$(HANDOFF)/clock_report.txt: $(CHECK_REPORTS)/clock_report_slow.txt $(CHECK_REPORTS)/clock_report_fast.txt \
		$(HANDOFF)/$(DESIGN)_func_$(CORNER_slow).lib $(HANDOFF)/$(DESIGN)_func_$(CORNER_fast).lib
	@mkdir -p $(@D)
	cat $(CHECK_REPORTS)/clock_report_slow.txt $(CHECK_REPORTS)/clock_report_fast.txt > $@.new
	printf '\nEarly and late clock arrival at the reference register, nearest the mean, from which the port budgets count (ns)\n' >> $@.new
	cat $(foreach corner,slow fast,$(dir $(CHECK_RESULTS))objects/handoff_arrival_$(CORNER_$(corner)).txt) >> $@.new
	mv $@.new $@

# INTEGRATION CHECK
# The abstract is placed in a top die under the chip's met5 straps, and a top
# of the block alone is timed from its Liberty at each corner of each mode
# with clocks, port budgets, drivers and loads only. The straps' crossings
# with the block's pins then feed the supply check and the IR analysis, with
# the cell loads of a full sign-off run (IR_POWER_RUN). Every part runs before
# a failure is returned.
INTEGRATION_WORK := $(CHECK_BUILD)/integration
# The reset pins' delays to the outputs come from the release's sign-off
# extraction, since the timing views carry no such arc.
RESET_DELAY := $(CHECK_REPORTS)/reset_delay.txt

integration: handoff $(SRAM_LEFS) $(RESET_DELAY)
	@mkdir -p $(INTEGRATION_WORK)
	status=0; \
	$(PYTHON) $(ROOT)/scripts/integration.py --tool $(OPENROAD_EXE) --views $(HANDOFF) --design $(DESIGN) \
		--tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --cell-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		--cell-liberty-dir $(CELL_LIB_DIR) --limits $(ROOT)/signoff/$(DESIGN).limits.toml \
		--sdc func=$(SDC_func) --sdc shift=$(SDC_shift) --plan-sources $(POWER_SOURCES) \
		--reset-delay $(RESET_DELAY) --interface $(ROOT)/doc/interface.rst \
		--work $(INTEGRATION_WORK) | tee $(INTEGRATION_WORK)/integration.rpt || status=1; \
	$(PYTHON) $(ROOT)/scripts/check_supply.py --def $(CHECK_RESULTS)/final.def $(addprefix --lef ,$(LEFS)) \
		--sources $(INTEGRATION_WORK)/power.toml | tee $(INTEGRATION_WORK)/supply.rpt || status=1; \
	$(PYTHON) $(ROOT)/scripts/ir_drop.py --tool $(IR_EXE) --def $(CHECK_RESULTS)/final.def $(addprefix --lef ,$(LEFS)) \
		--sources $(INTEGRATION_WORK)/power.toml --limits $(ROOT)/signoff/$(DESIGN).limits.toml \
		--power-report $(IR_POWER_RUN)/report.json --instances $(IR_POWER_RUN)/power/instances.tsv \
		--corner $(IR_CORNER) --work $(INTEGRATION_WORK)/ir | tee $(INTEGRATION_WORK)/ir.rpt || status=1; \
	exit $$status

# ECO 1
# Release 1.1 is release 1.0's routed database changed by a script. The
# patches in eco/ apply to a copy of the sources, never to the sources.

eco-source: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(ECO_PATCHES) $(addprefix $(ROOT)/,$(ECO_COPIED))
	$(PYTHON) $(ROOT)/scripts/eco_source.py --out $(ECO_SOURCE) --design $@ $(ECO_PATCHES)

# The ECO layouts start from release 1.0's database, which a 2.0 build does
# not hold.
ifeq ($(filter $(NEW_LAYOUTS),$(RELEASE)),)
# The changed registers' fan-in cones are copied from the patched RTL's
# netlist into release 1.0's routed database, and the gates that no longer
# drive anything are swept.
ECO_SPARE_CELLS ?= 1500                 # logic cells for each spare group

$(ECO_PATCH)/edits.tcl: $(ECO_NETLIST) $(RESULTS)/6_final.odb $(ROOT)/eco/pattern_cones.txt $(ROOT)/scripts/eco_patch.py
	mkdir -p $(@D)
	$(PYTHON) $(ROOT)/scripts/eco_patch.py --synth $(ECO_NETLIST) --layout $(RESULTS)/6_final.v \
		--changes $(ROOT)/eco/pattern_cones.txt --tcl $@ --record $(ECO_PATCH)/record.json

$(ECO_RESULTS)/eco_1_place.odb: $(ECO_PATCH)/edits.tcl $(RESULTS)/6_final.odb $(ROOT)/flow/eco_place.tcl \
		$(ROOT)/flow/padding.tcl $(REPORTS)/3_scan_chains.rpt
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_FLOW_WORK)/objects
	cp -r $(FLOW_WORK)/outline.mk $(FLOW_WORK)/lef $(FLOW_WORK)/lib $(FLOW_WORK)/tech $(ECO_FLOW_WORK)/
	$(ECO_PNR_FLOW) run RUN_SCRIPT=$(ROOT)/flow/eco_place.tcl RUN_LOG_NAME_STEM=eco_1_place \
		ECO_START_DB=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc ECO_EDITS=$< \
		ECO_RESULTS=$(ECO_RESULTS) ECO_SPARE_CELLS=$(ECO_SPARE_CELLS) > /dev/null

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_1_place.odb $(ROOT)/flow/eco_route.tcl
	$(ECO_PNR_FLOW) run RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route \
		ECO_RESULTS=$(ECO_RESULTS) ECO_SDC=$(RESULTS)/6_final.sdc > /dev/null

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(ROOT)/flow/final_cleanup.tcl $(FLOW_WORK)/tech/fill.json
	$(ECO_PNR_FLOW) do-final PRE_FINAL_REPORT_TCL=$(ROOT)/flow/final_cleanup.tcl

$(ECO_RESULTS)/final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def $(ROOT)/flow/gds_pins.py
	$(ECO_PNR_FLOW) do-gds KLAYOUT_TECH_FILE=$(ECO_FLOW_WORK)/tech/sky130hd.lyt
	$(KLAYOUT) -zz -rd input_gds=$(ECO_RESULTS)/6_final.gds -rd output_gds=$@ -r $(ROOT)/flow/gds_pins.py

$(ECO_REPORTS)/final.png: $(ECO_RESULTS)/final.def $(ROOT)/flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LEFS)" LAYOUT_DEF=$(ECO_RESULTS)/final.def \
		LAYOUT_IMAGE=$@ LAYOUT_WIDTH=1000 $(OPENROAD) -exit -no_init -no_splash \
		$(ROOT)/flow/layout_image.tcl > $(ECO_LOGS)/6_layout_image.log 2>&1

# The release's chain report with the flops that the ECO adds to each chain.
$(ECO_REPORTS)/eco_scan_chains.rpt: $(ECO_RESULTS)/eco_1_place.odb $(ROOT)/scripts/eco_chains.py
	$(PYTHON) $(ROOT)/scripts/eco_chains.py --netlist $(RESULTS)/6_final.v --report $(REPORTS)/3_scan_chains.rpt \
		--joins $(ECO_REPORTS)/eco_chain_joins.txt --out $@

eco: $(ECO_RESULTS)/final.gds $(ECO_REPORTS)/final.png $(ECO_REPORTS)/eco_scan_chains.rpt

# The [frozen] table lists the gates that the patch sweeps, so it is written
# again whenever the patch changes, and committed.
eco-frozen: $(ECO_PATCH)/edits.tcl $(ROOT)/scripts/eco_frozen.py
	$(PYTHON) $(ROOT)/scripts/eco_frozen.py --record $(ECO_PATCH)/record.json \
		--start build/$(DESIGN)/flow/results/final.def --out $(ROOT)/signoff/$(ECO).frozen.toml

endif

# ECO 2
# Release 1.2 maps its change onto the spare cells that 1.1 placed, as
# eco/1.2/revision.map gives it, and routes only the nets whose pins change.
# Cells, fillers and fill stay.
eco2-source: $(ECO2_BUILD)/design.json

$(ECO2_BUILD)/design.json: $(ECO_PATCHES) $(ECO2_PATCHES) $(addprefix $(ROOT)/,$(ECO_COPIED))
	$(PYTHON) $(ROOT)/scripts/eco_source.py --out $(ECO2_SOURCE) --design $@ $(ECO_PATCHES) $(ECO2_PATCHES)

ifeq ($(filter $(NEW_LAYOUTS),$(RELEASE)),)
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(ROOT)/eco/1.2/revision.map $(ROOT)/flow/eco_metal.tcl \
		$(ROOT)/flow/routing_setup.tcl
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS) $(ECO2_FLOW_WORK)/objects
	cp -r $(ECO_FLOW_WORK)/outline.mk $(ECO_FLOW_WORK)/lef $(ECO_FLOW_WORK)/lib $(ECO_FLOW_WORK)/tech $(ECO2_FLOW_WORK)/
	$(ECO2_PNR_FLOW) run RUN_SCRIPT=$(ROOT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=eco2_1_route \
		ECO_START_DB=$(ECO_RESULTS)/6_final.odb ECO_SDC=$(ECO_RESULTS)/6_final.sdc \
		ECO_MAP=$(ROOT)/eco/1.2/revision.map ECO_RESULTS=$(ECO2_RESULTS) > /dev/null
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc

# The final report's slew, capacitance and fanout slacks, on extracted wires,
# must not be negative, since no repair may follow a metal-only change.
$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_PNR_FLOW) do-6_report
	awk '/^finish max_(slew|capacitance|fanout)_check_slack$$/ { getline; getline; count++; print; if ($$1 < 0) bad = 1 } \
		END { exit (count != 3 || bad) }' $(ECO2_REPORTS)/6_finish.rpt

$(ECO2_RESULTS)/final.def: $(ECO2_RESULTS)/6_final.odb
	cp $(ECO2_RESULTS)/6_final.def $@

$(ECO2_RESULTS)/final.gds: $(ECO2_RESULTS)/final.def $(ROOT)/flow/gds_pins.py
	$(ECO2_PNR_FLOW) do-gds KLAYOUT_TECH_FILE=$(ECO2_FLOW_WORK)/tech/sky130hd.lyt
	$(KLAYOUT) -zz -rd input_gds=$(ECO2_RESULTS)/6_final.gds -rd output_gds=$@ -r $(ROOT)/flow/gds_pins.py

$(ECO2_REPORTS)/final.png: $(ECO2_RESULTS)/final.def $(ROOT)/flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LEFS)" LAYOUT_DEF=$(ECO2_RESULTS)/final.def \
		LAYOUT_IMAGE=$@ LAYOUT_WIDTH=1000 LAYOUT_NETS=$(ECO2_REPORTS)/eco2_nets.txt $(OPENROAD) -exit -no_init -no_splash \
		$(ROOT)/flow/layout_image.tcl > $(ECO2_LOGS)/6_layout_image.log 2>&1

# The spare groups around the register port, closer.
$(ECO2_REPORTS)/final_spares.png: $(ECO2_RESULTS)/final.def $(ROOT)/flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LEFS)" LAYOUT_DEF=$(ECO2_RESULTS)/final.def \
		LAYOUT_IMAGE=$@ LAYOUT_WIDTH=1000 LAYOUT_NETS=$(ECO2_REPORTS)/eco2_nets.txt LAYOUT_AREA="1080 660 1730 1160" \
		$(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/layout_image.tcl > $(ECO2_LOGS)/6_layout_spares.log 2>&1

eco2: $(ECO2_RESULTS)/final.gds $(ECO2_REPORTS)/final.png $(ECO2_REPORTS)/final_spares.png
endif

# SIGN-OFF
# Everything from the RTL to the GDS, then the sign-off command and the
# project's own checks. Release 2.0's frozen check compares its pins and
# outline with release 1.0's routed DEF, which is built first. Every part runs before a failure is returned. The
# sign-off command has a line of its own, so that make -n does not start it.
SIGNOFF_OUT := $(ROOT)/build/signoff/$(if $(filter 2.2,$(RELEASE)),full,full-$(RELEASE))
SIGNOFF_FLAGS ?=                        # --record renews runs/signoff.csv
# The bench's reset runs with the delays of the sign-off extraction, at both
# corners, from release 2.2 with the register handshake's core reset sweep.
# Release 1.0's bench takes the reset sampling fix that 1.1 carries.
SDF_SIGNOFF_TESTS := reset_core reset_adc0 reset_adc1 reset_reg $(if $(filter 2.2,$(RELEASE)),reset_ack)

signoff:
	$(if $(filter $(NEW_LAYOUTS),$(RELEASE)),$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(ROOT)/build/$(DESIGN)/flow/results/final.def RELEASE=1.0)
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile synth
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(CHECK_LAYOUT)
	mkdir -p $(dir $(SIGNOFF_OUT)) && rm -f $(SIGNOFF_OUT).failed
	cd $(ROOT) && signoff run signoff/$(CHECK_NAME).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || touch $(SIGNOFF_OUT).failed
	for target in check clock-report check-scripts scan-shift xcheck supply ir sdf-sim reset-delay; do \
		$(MAKE) --no-print-directory -f $(ROOT)/Makefile $$target RELEASE=$(RELEASE) IR_POWER_RUN=$(SIGNOFF_OUT) \
			SCAN_NETLIST=$(CHECK_RESULTS)/6_final.v SCAN_REPORT=$(CHECK_CHAINS) XCHECK_ROOT=$(CHECK_SOURCE) \
			IR_DEF=$(CHECK_RESULTS)/final.def SDF_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
			SDF_SPEF_DIR=$(SIGNOFF_OUT)/parasitics SDF_SOURCE=$(CHECK_SOURCE) SDF_TESTS="$(SDF_SIGNOFF_TESTS)" \
			SDF_WORK=$(CHECK_BUILD)/checks/sdf_sim \
			$(if $(filter 1.0,$(RELEASE)),SDF_PATCH=$(ROOT)/eco/05_tb_reset_sampling.patch) \
			|| touch $(SIGNOFF_OUT).failed; \
	done
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py $(if $(filter 1.1 1.2,$(RELEASE)),--final --def $(CHECK_RESULTS)/final.def,--def $(RESULTS)/3_place.def) \
		$(addprefix --lef ,$(LEFS)) --config $(ROOT)/flow/config.mk --pins $(ROOT)/doc/interface.rst || touch $(SIGNOFF_OUT).failed
	test ! -e $(SIGNOFF_OUT).failed

# Each earlier release alone, to its own configuration.
signoff-1.0:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff RELEASE=1.0

signoff-1.1:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff RELEASE=1.1

signoff-1.2:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff RELEASE=1.2

signoff-2.0:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff RELEASE=2.0

signoff-2.1:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff RELEASE=2.1

# SIGN-OFF BEFORE ROUTING
early: $(RESULTS)/3_place.odb
	cd $(ROOT) && signoff run signoff/$(CHECK_NAME).toml --early $(RESULTS)/3_place.def

# OWN CHECKS
check: $(CHECK_NETLIST) $(SRAM_LEFS)
	$(PYTHON) $(ROOT)/scripts/check_gating.py --netlist $(CHECK_NETLIST) \
		$(addprefix --lef ,$(LEFS)) --limit 85

# The supply check that stands in for the command's grid, macro and LVS
# supply rows, fed at the met5 crossings of signoff/madang_dfe.power.toml.
supply: $(CHECK_RESULTS)/final.def $(SRAM_LEFS)
	$(PYTHON) $(ROOT)/scripts/check_supply.py --def $(CHECK_RESULTS)/final.def $(addprefix --lef ,$(LEFS)) \
		--sources $(POWER_SOURCES)

# The fall of each reset pin to the outputs that it clears, timed on the
# release's sign-off extraction with one corner a session. From release 2.0
# each output must be cleared within a period of its clock at the slow
# corner (scan outputs in shift, at 40 ns).
RESET_PERIODS := $(if $(filter $(NEW_LAYOUTS),$(RELEASE)),--period 'out*=11.111' --period 'anc_out*=11.111' \
	--period 'reg_*=40' --period 'scan_out*=40')

reset-delay: $(RESET_DELAY)

$(RESET_DELAY): $(SIGNOFF_OUT)/layout/final.v $(SIGNOFF_OUT)/parasitics/$(CORNER_slow).spef \
		$(SIGNOFF_OUT)/parasitics/$(CORNER_fast).spef $(SDC_func) $(SRAM_LIBS) $(SRAM_LEFS) \
		$(ROOT)/scripts/reset_delay.py $(ROOT)/flow/reset_delay.tcl
	$(PYTHON) $(ROOT)/scripts/reset_delay.py --tool $(OPENROAD) $(addprefix --lef ,$(LEFS)) \
		--netlist $(SIGNOFF_OUT)/layout/final.v --spef-dir $(SIGNOFF_OUT)/parasitics --sdc $(SDC_func) \
		--cell-liberty-dir $(CELL_LIB_DIR) --sram-lib-dir $(FLOW_WORK)/lib \
		--work $(CHECK_BUILD)/checks/reset_delay --report $@ $(RESET_PERIODS)

check-scripts:
	$(PYTHON) $(ROOT)/scripts/run_cases.py $(ROOT)/tests/cases

# POWER
# Where a sign-off run's power goes, and how often each large register group
# loads on the workload (RTL of release 1.2 with the probe of tests/power).
POWER_RUN ?= $(ROOT)/build/signoff/full
POWER_BEFORE ?=
POWER_SOURCE ?= $(ECO2_SOURCE)
POWER_REGISTERS ?= $(ECO2_BUILD)/synth/registers.tsv

power-record:
	$(PYTHON) $(ROOT)/scripts/power_record.py $(POWER_BEFORE) $(POWER_RUN)

power-loads:
	$(PYTHON) $(ROOT)/scripts/load_share.py --source $(POWER_SOURCE) --run $(POWER_RUN) \
		--registers $(POWER_REGISTERS) --work $(ROOT)/build/checks/power_loads

# The testbench in the simulator, as design.json gives it and as the probe bench.
bench:
	$(PYTHON) $(ROOT)/scripts/bench.py --work build/checks/bench/rtl
	$(PYTHON) $(ROOT)/scripts/bench.py --probes --work build/checks/bench/probes

# The survivors of the mutant check that no run can catch, proved equivalent at the TAPS counts named in
# tests/mutants/README.rst, and the four faults of release 1.1's pattern logic that change no output, each
# on both channels where it lies in the register port (seven single-thread proofs side by side). Every
# proof runs before a failure is returned.
mutant-proofs:
	status=0; \
	for proof in "101 4" "110 4" "110 5"; do \
		set -- $$proof; $(PYTHON) $(ROOT)/scripts/prove_mutant.py --mutant $$1 --taps $$2 | tail -n 1 || status=1; \
	done; \
	printf '%s\n' "seen_no_reset 0" "wake_every_write 0" "wake_every_write 1" "wake_or 0" "wake_or 1" \
		"wake_no_reset 0" "wake_no_reset 1" | xargs -P 7 -L 1 bash -o pipefail -c \
		'$(PYTHON) $(ROOT)/scripts/prove_pattern_fault.py --fault $$0 --channel $$1 | tail -n 1' || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Release 2.2's function checks on its patched copy, the local gates against
# their load conditions, the proofs of the mutants and pattern faults that no
# run can catch, then 2.2's flow through placement, the early constraint run
# on the placed DEF and the proof that the placed netlist equals the patched
# RTL. Earlier releases' checks left CI as each new one came, to keep it near
# 20 minutes; make signoff-1.0 to signoff-2.1 run them.
ci: tools-present model-test check-scripts mutant-proofs
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile v22-function load-gates RELEASE=2.2
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile check place RELEASE=2.2
	cd $(ROOT) && signoff run signoff/$(V22).toml --early $(ROOT)/build/$(V22)/flow/results/3_place.def \
		--out $(ROOT)/build/signoff/ci-early
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile equivalence RELEASE=2.2 \
		EQ_NETLIST=$(ROOT)/build/$(V22)/flow/results/3_place.v EQ_SCAN=1

# The ECO's function checks on the patched copy of the sources.
eco-function: eco-source
	cd $(ECO_SOURCE) && $(PYTHON) model/test_model.py
	cd $(ROOT) && signoff run signoff/$(ECO).toml --only lock,design,bench,coverage,mutants \
		--out $(ROOT)/build/signoff/ci-eco1-function

# Release 2.0's copy of the sources and its function checks.
v2-source: $(V2_BUILD)/design.json

$(V2_BUILD)/design.json: $(ECO_PATCHES) $(ECO2_PATCHES) $(V2_PATCHES) $(addprefix $(ROOT)/,$(ECO_COPIED))
	$(PYTHON) $(ROOT)/scripts/eco_source.py --out $(V2_SOURCE) --design $@ $(ECO_PATCHES) $(ECO2_PATCHES) $(V2_PATCHES)

v2-function: v2-source
	cd $(V2_SOURCE) && $(PYTHON) model/test_model.py
	cd $(ROOT) && signoff run signoff/$(V2).toml --only lock,design,bench,coverage,mutants \
		--out $(ROOT)/build/signoff/ci-v2-function

# Release 2.1's copy of the sources and its function checks.
v21-source: $(V21_BUILD)/design.json

$(V21_BUILD)/design.json: $(ECO_PATCHES) $(ECO2_PATCHES) $(V2_PATCHES) $(V21_PATCHES) $(addprefix $(ROOT)/,$(ECO_COPIED))
	$(PYTHON) $(ROOT)/scripts/eco_source.py --out $(V21_SOURCE) --design $@ $(ECO_PATCHES) $(ECO2_PATCHES) \
		$(V2_PATCHES) $(V21_PATCHES)

v21-function: v21-source
	cd $(V21_SOURCE) && $(PYTHON) model/test_model.py
	cd $(ROOT) && signoff run signoff/$(V21).toml --only lock,design,bench,coverage,mutants \
		--out $(ROOT)/build/signoff/ci-v21-function

# Release 2.2's copy of the sources and its function checks.
v22-source: $(V22_BUILD)/design.json

$(V22_BUILD)/design.json: $(ECO_PATCHES) $(ECO2_PATCHES) $(V2_PATCHES) $(V21_PATCHES) $(V22_PATCHES) \
		$(addprefix $(ROOT)/,$(ECO_COPIED))
	$(PYTHON) $(ROOT)/scripts/eco_source.py --out $(V22_SOURCE) --design $@ $(ECO_PATCHES) $(ECO2_PATCHES) \
		$(V2_PATCHES) $(V21_PATCHES) $(V22_PATCHES)

# The probe bench's abort_access run sees a repeated LMS access. Its probe is bound to lms_engine, which the
# mutant check's flat netlist lacks, so it runs here and not in the sign-off configuration's extra bench.
v22-function: v22-source
	cd $(V22_SOURCE) && $(PYTHON) model/test_model.py
	cd $(V22_SOURCE) && $(PYTHON) scripts/bench.py --probes --config $(ROOT)/signoff/madang_dfe.toml --run +test=abort_access \
		--work $(V22_BUILD)/checks/bench/probes
	cd $(ROOT) && signoff run signoff/$(V22).toml --only lock,design,bench,coverage,mutants \
		--out $(ROOT)/build/signoff/ci-v22-function

# Release 1.2's function checks on its copy of the sources.
eco2-function: eco2-source
	cd $(ECO2_SOURCE) && $(PYTHON) model/test_model.py
	cd $(ROOT) && signoff run signoff/$(ECO2).toml --only lock,design,bench,coverage,mutants \
		--out $(ROOT)/build/signoff/ci-eco2-function

model-test:
	cd $(ROOT) && $(PYTHON) model/test_model.py

clean-flow:
	rm -rf $(FLOW_WORK)

# LOAD GATES
# The local clock gates of a new layout judged against their groups'
# load conditions on the patched copy, and the faulty copies that must fail.
.PHONY: load-gates load-gates-faults

load-gates: $(NEW_SOURCE_TARGET)
	$(PYTHON) $(ROOT)/scripts/load_gates.py --source $(NEW_SOURCE)

load-gates-faults: $(NEW_SOURCE_TARGET)
	$(PYTHON) $(ROOT)/scripts/load_gates.py --source $(NEW_SOURCE) --faults
