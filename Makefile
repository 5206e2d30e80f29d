# Skowhegan-MCE build

SHELL := /bin/bash
RTL := $(wildcard rtl/*.sv)
SYNTH_DIR := build/synth

include tools/tools.mk

.PHONY: synth-tile synth-top eq-tile eq-top

# Synthesis
synth-tile: $(SYNTH_DIR)/mce_tile/netlist.v
synth-top: $(SYNTH_DIR)/mce_top/netlist.v

$(SYNTH_DIR)/%/netlist.v: $(RTL) constraints/%.func.sdc constraints/%.shift.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$*,$(SYNTH_DIR)/$*,rtl)

# Equivalence of the synthesized netlists with the RTL
eq-tile: $(SYNTH_DIR)/mce_tile/netlist.v
	$(call equivalence,mce_tile,$(SYNTH_DIR)/mce_tile,rtl)

eq-top: $(SYNTH_DIR)/mce_top/netlist.v
	$(call equivalence,mce_top,$(SYNTH_DIR)/mce_top,rtl)

# Floorplan to routing
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
