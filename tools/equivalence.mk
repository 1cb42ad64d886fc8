ifndef SYNTH_TOP
include tools/synth.mk
endif

# EQ_NETLIST defaults to the synthesized netlist. For a layout netlist give EQ_SCAN=1, which holds scan_en low
# and takes scan_out off both designs, since the chains exist only in the layout.
EQ_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQ_SCAN ?= 0
EQ_WALL ?= 3600

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder
# behind build/ with its inputs copied one level down.
EQ_DIR := $(shell readlink -f build)/$(SYNTH_TOP)/eqcheck
EQ_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SYNTH_LIBS)
EQ_TAPS := $(if $(TAPS),-G TAPS=$(TAPS))
EQ_REMOVE := $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out)
EQ_CONSTANTS := $(if $(filter 1,$(EQ_SCAN)),{scan_en: 0},{})
comma := ,
empty :=
space := $(empty) $(empty)
EQ_JOB_LIBS := $(subst $(space),$(comma)$(space),$(patsubst %,'in/%',$(notdir $(EQ_LIBS))))

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_LIBS)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_LIBS) $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages

	gatesyn ref --top $(SYNTH_TOP) --names slang $(EQ_TAPS) $(EQ_LIBS:%=--lib %) $(EQ_REMOVE) \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }

# A layout netlist keeps its scan outputs, so they become plain wires in the copy.
	if [ "$(EQ_SCAN)" = 1 ]; then \
	    perl -0pe 's/(module\s+$(SYNTH_TOP)\s*\([^;]*?),\s*\\?\bscan_out\b(\s*\))/$$1$$2/s or s/(module\s+$(SYNTH_TOP)\s*\([^;]*?)\\?\bscan_out\b\s*,\s*/$$1/s; s/\boutput(\s*\[\d+:\d+\]\s*scan_out\s*;)/wire$$1/' \
	        $(EQ_NETLIST) > $(EQ_DIR)/in/net.v; \
	else \
	    cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v; \
	fi

	sed -e 's|@TOP@|$(SYNTH_TOP)|g' -e "s|@LIBS@|$(EQ_JOB_LIBS)|" \
	    -e 's|@CONSTANTS@|$(EQ_CONSTANTS)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL)|' \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 5 eqcheck.log; exit $$status

