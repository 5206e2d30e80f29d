# Strict antenna check of the GDS of both levels

ANTENNA_DIR ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_KLAYOUT ?= klayout

antenna_kit_decks := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna_deck := $(ANTENNA_DIR)/strict.drc
antenna_cells := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
antenna_tile_lefs := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef)

.PHONY: antenna antenna-tile antenna-top antenna-fault

# The kit's deck lets a diffusion protect a gate as soon as any metal joins
# them, so a tile input whose only diffusion is the top's driver, reached
# through the higher metals, passes it. The strict copy counts each layer's
# charge until a diffusion has joined the gate on that layer or below. The
# derived deck must differ from the kit's in exactly the four edited lines.
$(antenna_deck): $(antenna_kit_decks)/antenna.drc flow/antenna/antenna.py
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(antenna_kit_decks)'|" $< > $@.tmp
	$(ANTENNA_PYTHON) flow/antenna/antenna.py deck $< $@.tmp
	mv $@.tmp $@

# $(call antenna_run,FOLDER,LEVEL,GDS,DEF,LEFS,OPTIONS) runs the strict deck on
# GDS and writes FOLDER/report.txt from its markers. It exits as the report
# does: 0 without markers, 1 with some, 2 where the run cannot be judged.
antenna_run = mkdir -p $(1) && rm -f $(1)/$(2).lyrdb $(1)/report.txt && \
	for file in $(3) $(4) $(5); do [ -s $$file ] || { echo "antenna $(2): FAIL, missing $$file"; exit 2; }; done && \
	echo "antenna $(2): strict deck on $(3) at $(ANTENNA_THREADS) threads" && start=$$SECONDS && \
	{ timeout $(ANTENNA_TIMEOUT) $(ANTENNA_KLAYOUT) -b -r $(antenna_deck) -rd input=$(abspath $(3)) -rd topcell=$(2) \
	    -rd report=$(abspath $(1))/$(2).lyrdb -rd threads=$(ANTENNA_THREADS) > $(1)/deck.log 2>&1; status=$$?; } && \
	$(ANTENNA_PYTHON) flow/antenna/antenna.py report --level $(2) --gds $(3) --def $(4) --lef $(5) \
	  --cells $(antenna_cells) $(6) --deck $(antenna_deck) --rdb $(1)/$(2).lyrdb --log $(1)/deck.log \
	  --deck-status $$status --seconds $$((SECONDS - start)) --threads $(ANTENNA_THREADS) --output $(1)/report.txt

# Both levels, the top judged even when the tile fails
antenna:
	@status=0; \
	$(MAKE) --no-print-directory antenna-tile || status=1; \
	$(MAKE) --no-print-directory antenna-top || status=1; \
	exit $$status

antenna-tile: $(antenna_deck)
	@$(call antenna_run,$(ANTENNA_DIR)/mce_tile,mce_tile,$(TILE_DIR)/final.gds,$(TILE_DIR)/final.def,$(antenna_tile_lefs))

# Markers inside a tile are placed into the tile's DEF by the instance's
# placement and orientation
antenna-top: $(antenna_deck)
	@$(call antenna_run,$(ANTENNA_DIR)/mce_top,mce_top,$(TOP_DIR)/final.gds,$(TOP_DIR)/final.def,$(TOP_LEFS),--block mce_tile=$(TILE_DIR)/final.def)

# The top's GDS without the port diode of one tile input must fail the check
# with a marker on that input's net. In the tile alone no input reaches the
# limit even with every port diode gone, because the port buffers sit beside
# the pins, so the fault is judged in a copy of the top's GDS, under the top's
# wires. The input is the one with the highest ratio without its diode, as
# the deck measures it on a first copy without any port diode, so the case
# follows the top's routing instead of resting on one named net. The second
# run needs the first one's choice, so the two runs go one after the other.
antenna_fault_dir := $(ANTENNA_DIR)/fault
antenna_fault_copy = $(ANTENNA_PYTHON) flow/antenna/antenna.py fault --def $(TILE_DIR)/final.def \
	  --lef $(antenna_tile_lefs) --top-gds $(TOP_DIR)/final.gds --output $(1)/mce_top.gds

antenna-fault: $(antenna_deck)
	@rm -rf $(antenna_fault_dir) && mkdir -p $(antenna_fault_dir)/query $(antenna_fault_dir)/final

	$(call antenna_fault_copy,$(antenna_fault_dir)/query)
	@$(call antenna_run,$(antenna_fault_dir)/query,mce_top,$(antenna_fault_dir)/query/mce_top.gds,$(TOP_DIR)/final.def,$(TOP_LEFS),--block mce_tile=$(TILE_DIR)/final.def) > /dev/null; \
	status=$$?; grep -m1 '^Result:' $(antenna_fault_dir)/query/report.txt; \
	if [ $$status -ne 1 ]; then echo "antenna fault: FAIL, the check exited $$status without any port diode, not 1"; exit 1; fi
	$(ANTENNA_PYTHON) flow/antenna/antenna.py choose --report $(antenna_fault_dir)/query/report.txt \
	  --def $(TILE_DIR)/final.def --lef $(antenna_tile_lefs) --top-def $(TOP_DIR)/final.def \
	  --ranking $(antenna_fault_dir)/ratios.txt --output $(antenna_fault_dir)/chosen.txt

	$(call antenna_fault_copy,$(antenna_fault_dir)/final) --input "$$(sed -n 's/^input //p' $(antenna_fault_dir)/chosen.txt)"
	@$(call antenna_run,$(antenna_fault_dir)/final,mce_top,$(antenna_fault_dir)/final/mce_top.gds,$(TOP_DIR)/final.def,$(TOP_LEFS),--block mce_tile=$(TILE_DIR)/final.def); \
	status=$$?; if [ $$status -eq 2 ]; then echo "antenna fault: FAIL, the check of the fault copy was not judged"; exit 1; fi; \
	$(ANTENNA_PYTHON) flow/antenna/antenna.py confirm --report $(antenna_fault_dir)/final/report.txt \
	  --chosen $(antenna_fault_dir)/chosen.txt
