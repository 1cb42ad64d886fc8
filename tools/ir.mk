# IR DROP
# OpenROAD's analyze_power_grid stops at PSM-0069 here, because each SRAM
# supply ring joins the grid only through the chip's met5. laypnr's takes
# -fed_at_ports, which accepts a net in parts that each have a port and feeds
# the net at its ports, so flow/ir_analysis.tcl leaves a port at every met5
# crossing and nowhere else.
export IR_EXE := /usr/local/bin/laypnr
export IR_ARGS := -fed_at_ports
IR_DEF ?= $(RESULTS)/final.def
IR_CORNER := tt_025C_1v80
IR_WORK ?= $(ROOT)/build/supply/ir

# The cell loads are those of a full sign-off run, at its power corner.
# the output folder of make signoff
IR_POWER_RUN ?= $(ROOT)/build/signoff/full

.PHONY: ir
ir: $(IR_DEF) $(SRAM_LEFS)
	$(PYTHON) $(ROOT)/scripts/ir_drop.py --tool $(IR_EXE) --def $(IR_DEF) $(addprefix --lef ,$(LEFS)) \
		--sources $(POWER_SOURCES) --limits $(ROOT)/signoff/$(DESIGN).limits.toml \
		--power-report $(IR_POWER_RUN)/report.json --instances $(IR_POWER_RUN)/power/instances.tsv \
		--corner $(IR_CORNER) --work $(IR_WORK)
