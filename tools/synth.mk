THREADS ?= 4
TAPS ?=

SYNTH_TOP := madang_dfe
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/madang_dfe.sdc

# A trial TAPS count builds beside the netlist that sign-off reads, never over it.
ifeq ($(TAPS),)
SYNTH_DIR := $(abspath build/madang_dfe/synth)
else
SYNTH_DIR := $(abspath build/madang_dfe/synth_taps$(TAPS))
endif

# Releases from 2.0 on synthesize their patched copies of the sources in their own build folders, and the
# equivalence proof reads that copy's files once it exists.
NEW_BUILD := build/madang_dfe_v$(subst .,_,$(patsubst %.0,%,$(RELEASE)))
ifneq ($(filter 2.0 2.1 2.2,$(RELEASE)),)
SYNTH_DIR := $(abspath $(NEW_BUILD)/synth)
SYNTH_DESIGN := $(abspath $(NEW_BUILD)/design.json)
SYNTH_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGN))
endif

SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SYNTH_LIBS := $(SRAM_VIEWS:%=$(SYNTH_DIR)/lib/%.lib)

.PHONY: synth
synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

# SRAM VIEWS
# The kit's views limit address and mask slew to 0.04 ns, which stops buffering, so synthesis reads copies without it.
$(SYNTH_DIR)/lib/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# NETLIST
ifneq ($(filter 2.0 2.1 2.2,$(RELEASE)),)
$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_DESIGN) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_LIBS)
else
$(SYNTH_DIR)/$(SYNTH_TOP).v: design.json $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_LIBS)
endif
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TAPS=$(TAPS) \
	    gatesyn tools/synth.tcl $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# ECO NETLIST
# The patched copy of the sources synthesizes with the same script and views as release 1.0.
ECO_SYNTH_DIR := $(abspath build/madang_dfe_eco1/synth)
ECO_SYNTH_DESIGN := $(abspath build/madang_dfe_eco1/design.json)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v

$(ECO_SYNTH_DIR)/lib/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(ECO_SYNTH_DIR)/$(SYNTH_TOP).v: $(ECO_SYNTH_DESIGN) $(SYNTH_SDC) tools/synth.tcl $(SRAM_VIEWS:%=$(ECO_SYNTH_DIR)/lib/%.lib)
	rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TAPS= \
	    gatesyn tools/synth.tcl $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/summary.txt

# RELEASE 1.2 NETLIST
# Release 1.2's copy of the sources, with 1.1's patches and its own, synthesizes alike.
ECO2_SYNTH_DIR := $(abspath build/madang_dfe_eco2/synth)
ECO2_SYNTH_DESIGN := $(abspath build/madang_dfe_eco2/design.json)

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_DIR)/$(SYNTH_TOP).v

$(ECO2_SYNTH_DIR)/lib/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(ECO2_SYNTH_DIR)/$(SYNTH_TOP).v: $(ECO2_SYNTH_DESIGN) $(SYNTH_SDC) tools/synth.tcl $(SRAM_VIEWS:%=$(ECO2_SYNTH_DIR)/lib/%.lib)
	rm -rf $(ECO2_SYNTH_DIR)/stages
	SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TAPS= \
	    gatesyn tools/synth.tcl $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<) \
	    > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(ECO2_SYNTH_DIR)/synth.log
	cat $(ECO2_SYNTH_DIR)/summary.txt
