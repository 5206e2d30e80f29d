# Metal-only ECO of a routed level, the top unless ECO_LEVEL=mce_tile

ECO_LEVEL ?= mce_top
ECO_SOURCE ?= .
ECO_TILE_DIR ?= $(TILE_DIR)
ECO_THREADS ?= 4
ECO_REACH_UM ?= 300
ECO_LAYERS ?= Metal2-Metal3
ECO_PYTHON ?= python3 -B

# level
ifeq ($(ECO_LEVEL),mce_tile)
ECO_DIR ?= build/eco_tile
ECO_PATCH ?= eco/tile_example.patch
ECO_START ?= $(TILE_DIR)
ECO_DESIGN := designs/mce_tile.json
ECO_LIBS := $(STDCELL_LIB)
ECO_ROUTED := 8_droute
ECO_TIMING := reports/timing_routed.txt
ECO_LEVEL_ENV := SDC=$(abspath $(TILE_SDC)) SHIFT_SDC=$(abspath $(TILE_SHIFT_SDC))
else ifeq ($(ECO_LEVEL),mce_top)
ECO_DIR ?= build/eco
ECO_PATCH ?= eco/rehearsal.patch
ECO_START ?= $(TOP_DIR)
ECO_DESIGN := design.json
ECO_LIBS := $(STDCELL_LIB) $(SRAM_LIBS) $(ECO_TILE_DIR)/mce_tile_slow.lib
ECO_ROUTED := 9_detail_route
ECO_TIMING := reports/final.rpt
ECO_LEVEL_ENV := TILE_LEF=$(abspath $(ECO_TILE_DIR))/mce_tile.lef TILE_LIB=$(abspath $(ECO_TILE_DIR))/mce_tile_slow.lib
else
$(error ECO_LEVEL is mce_top or mce_tile, not $(ECO_LEVEL))
endif

ECO_REPORTS := $(ECO_DIR)/reports

# Wall time of each step, in reports/steps.txt
eco_begin = @mkdir -p $(ECO_REPORTS) && date +%s > $(ECO_REPORTS)/$(1).started
eco_end = @seconds=$$(( $$(date +%s) - $$(cat $(ECO_REPORTS)/$(1).started) )); rm $(ECO_REPORTS)/$(1).started; \
	{ grep -v '^$(1) ' $(ECO_REPORTS)/steps.txt 2>/dev/null; echo "$(1) $$seconds s"; } > $(ECO_REPORTS)/steps.new; \
	mv $(ECO_REPORTS)/steps.new $(ECO_REPORTS)/steps.txt; echo "$(1) $$seconds s"

.PHONY: eco eco-clean

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/views.done $(ECO_DIR)/$(ECO_LEVEL).masks.txt $(ECO_REPORTS)/layers.rpt \
  $(ECO_REPORTS)/summary.rpt

# Patched copy of the sources. The level's design file is patched under its
# own name and kept as design.start.json, and design.json then names the
# copies, relative to the project root, as the sign-off reads them. Each
# level has its own stamp, so that a run of the other level does not redo
# this one.
$(eval $(call stamp_rule,eco-source-$(ECO_LEVEL),$(ECO_PATCH) $(wildcard $(ECO_SOURCE)/rtl/*.sv) $(wildcard $(ECO_SOURCE)/tb/*.sv) $(ECO_SOURCE)/$(ECO_DESIGN)))
$(ECO_DIR)/design.json: $(STAMP_DIR)/eco-source-$(ECO_LEVEL).sha flow/eco/design_json.py
	$(call eco_begin,patch)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/design.json $(ECO_REPORTS)/steps.txt
	mkdir -p $(ECO_DIR)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_DIR)/
	mkdir -p $(dir $(ECO_DIR)/$(ECO_DESIGN))
	cp $(ECO_SOURCE)/$(ECO_DESIGN) $(ECO_DIR)/$(ECO_DESIGN)
	cd $(ECO_DIR) && patch -p1 --batch --forward --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	mv $(ECO_DIR)/$(ECO_DESIGN) $(ECO_DIR)/design.start.json
	$(ECO_PYTHON) flow/eco/design_json.py $(ECO_DIR)/design.start.json $(ECO_DIR) > $@
	$(call eco_end,patch)

# Synthesis of the patched level, as synth-tile and synth-top do it
$(ECO_DIR)/synth/netlist.v: $(ECO_DIR)/design.json tools/synth.tcl tools/tools.mk constraints/$(ECO_LEVEL).func.sdc
	$(call eco_begin,synthesis)
	$(call synthesize,$(ECO_LEVEL),$(ECO_DIR)/synth,$(ECO_DIR)/rtl)
	$(call eco_end,synthesis)

# Functional patch against the routed start, and its spare cells
$(ECO_DIR)/patch.json: $(ECO_DIR)/synth/netlist.v $(ECO_START)/final.v flow/eco/eco_diff.py flow/eco/netlist.py
	$(call eco_begin,patch-logic)
	$(ECO_PYTHON) flow/eco/eco_diff.py --old $(ECO_START)/final.v --new $(ECO_DIR)/synth/netlist.v \
	  $(addprefix --liberty ,$(ECO_LIBS)) --hold scan_en=0 --hold test_mode=0 \
	  --skip-port 'scan_out*' --out $@.tmp
	mv $@.tmp $@
	$(call eco_end,patch-logic)

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/patch.json $(ECO_START)/final.def flow/eco/eco_map.py
	$(call eco_begin,spares)
	$(ECO_PYTHON) flow/eco/eco_map.py --patch $(ECO_DIR)/patch.json --def $(ECO_START)/final.def \
	  --reach $(ECO_REACH_UM) --edits $@.tmp --report $(ECO_REPORTS)/patch.rpt
	mv $@.tmp $@
	$(call eco_end,spares)

# The router's stage on the start database, saved under the name of the
# level's last route stage, then the level's own finish stage on it: checks,
# the database, DEF and netlist, timing and the parasitics of each corner
eco_stage = FLOW_DIR=$(CURDIR)/flow DESIGN=$(ECO_LEVEL) RESULTS=$(CURDIR)/$(ECO_DIR) PNR_THREADS=$(ECO_THREADS) \
	ECO_EDITS=$(CURDIR)/$(ECO_DIR)/edits.tcl ECO_LAYERS=$(ECO_LAYERS) ECO_ROUTED=$(ECO_ROUTED) $(ECO_LEVEL_ENV) \
	$(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(ECO_THREADS) -exit -log $(ECO_DIR)/logs/$(2).log $(1) \
	> /dev/null || { tail -30 $(ECO_DIR)/logs/$(2).log; exit 1; }

$(ECO_DIR)/$(ECO_ROUTED).odb: $(ECO_DIR)/edits.tcl $(ECO_START)/final.odb flow/eco/eco.tcl
	$(call eco_begin,route)
	mkdir -p $(ECO_DIR)/logs
	ln -sf $(abspath $(ECO_START))/final.odb $(ECO_DIR)/start.odb
	$(call eco_stage,flow/eco/eco.tcl,eco)
	grep '^eco:' $(ECO_DIR)/logs/eco.log
	$(call eco_end,route)

$(ECO_DIR)/final.def: $(ECO_DIR)/$(ECO_ROUTED).odb flow/$(ECO_LEVEL)/finish.tcl
	$(call eco_begin,finish)
	$(call eco_stage,flow/$(ECO_LEVEL)/finish.tcl,finish)
	$(call eco_end,finish)

ifeq ($(ECO_LEVEL),mce_tile)
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/mce_tile/gds.py
	$(call eco_begin,gds)
	RESULTS=$(CURDIR)/$(ECO_DIR) $(GDS_PYTHON) flow/mce_tile/gds.py \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	tail -1 $(ECO_DIR)/logs/gds.log
	$(call eco_end,gds)
else
ECO_LEFS := $(filter-out $(TILE_DIR)/mce_tile.lef,$(TOP_LEFS)) $(ECO_TILE_DIR)/mce_tile.lef
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/mce_top/gds.py
	$(call eco_begin,gds)
	$(PYTHON_EXE) flow/mce_top/gds.py $< $@ $(ECO_LEFS) -- $(TOP_CELL_GDS) $(ECO_TILE_DIR)/final.gds \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	tail -1 $(ECO_DIR)/logs/gds.log
	$(call eco_end,gds)
endif

# The level's abstract and a timing view for each mode and corner, written by
# the level's own hand-off scripts from the ECO's database and parasitics. The
# abstract must still match the pins and outline of the release it mends. The
# top's shift, capture and at-speed views read those of the tiles it was built
# on. The views stamp names the level, so that handoff-check knows what to
# hold them to.
ECO_RELEASE ?= 1.0
eco_test_views := $(call test_view_files,$(ECO_LEVEL),$(ECO_DIR))
eco_tile_test_views := $(if $(filter mce_top,$(ECO_LEVEL)),$(call test_view_files,mce_tile,$(ECO_TILE_DIR)))

$(eco_test_views) &: $(ECO_DIR)/final.def $(eco_tile_test_views) $(STAMP_DIR)/test-views.sha
	$(call eco_begin,test-views)
	$(call test_views,$(ECO_LEVEL),$(ECO_DIR),$(ECO_TILE_DIR),$(ECO_DIR)/logs)
	$(call eco_end,test-views)

ifeq ($(ECO_LEVEL),mce_tile)
$(ECO_DIR)/views.done: $(ECO_DIR)/final.def $(eco_test_views) flow/mce_tile/abstract.tcl flow/mce_tile/views_final.tcl
	$(call eco_begin,views)
	FLOW_DIR=$(CURDIR)/flow RESULTS=$(abspath $(ECO_DIR)) \
	$(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(ECO_THREADS) -exit \
	  -log $(ECO_DIR)/logs/abstract.log flow/mce_tile/abstract.tcl > /dev/null
	@for corner in $(tile_corners); do \
	  CORNER=$$corner FLOW_DIR=$(CURDIR)/flow RESULTS=$(abspath $(ECO_DIR)) SDC=$(abspath $(TILE_SDC)) \
	  $(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(ECO_THREADS) -exit \
	    -log $(ECO_DIR)/logs/views_final_$$corner.log flow/mce_tile/views_final.tcl > /dev/null || exit 1; done
	$(ECO_PYTHON) flow/handoff/compare_pins.py flow/handoff/release_$(ECO_RELEASE)/mce_tile.pins $(ECO_DIR)/mce_tile.lef
	echo $(ECO_LEVEL) > $@
	$(call eco_end,views)
else
$(ECO_DIR)/views.done: $(ECO_DIR)/final.def $(eco_test_views) flow/mce_top/handoff.tcl
	$(call eco_begin,views)
	@for corner in $(top_corners); do \
	  CORNER=$$corner FLOW_DIR=$(CURDIR)/flow RESULTS=$(abspath $(ECO_DIR)) TILE_DIR=$(abspath $(ECO_TILE_DIR)) \
	  SDC=$(abspath $(TOP_SDC)) \
	  $(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(ECO_THREADS) -exit \
	    -log $(ECO_DIR)/logs/handoff_$$corner.log flow/mce_top/handoff.tcl > /dev/null || exit 1; done
	$(ECO_PYTHON) flow/handoff/compare_pins.py flow/handoff/release_$(ECO_RELEASE)/mce_top.pins $(ECO_DIR)/mce_top.lef
	echo $(ECO_LEVEL) > $@
	$(call eco_end,views)
endif

# Registers to mask on the tester, traced on the ECO's routed netlist as the
# hand-off traces the release's, with the scan_en arrivals of its layout. A
# spare flop that the ECO takes is on no chain, so it counts as an unknown
# source from the start.
$(ECO_DIR)/$(ECO_LEVEL).masks.txt: $(ECO_DIR)/final.def $(eco_test_views) flow/handoff/capture_figures.tcl \
  flow/handoff/atspeed_masks.tcl
	$(call eco_begin,masks)
	$(call handoff_session,$(ECO_LEVEL),$(ECO_DIR),capture_figures,capture_figures,MODE=capture \
	  CORNER=slow_1p08V_125C REPORT=$(abspath $(ECO_DIR))/$(ECO_LEVEL).capture.txt,$(ECO_TILE_DIR),$(ECO_DIR)/logs)
	$(call handoff_session,$(ECO_LEVEL),$(ECO_DIR),capture_figures,atspeed_figures,MODE=atspeed \
	  CORNER=slow_1p08V_125C REPORT=$(abspath $(ECO_DIR))/$(ECO_LEVEL).atspeed.txt,$(ECO_TILE_DIR),$(ECO_DIR)/logs)
	$(call handoff_session,$(ECO_LEVEL),$(ECO_DIR),atspeed_masks,atspeed_masks,MASKS=$(abspath $@).tmp \
	  REPORT=$(abspath $(ECO_DIR))/$(ECO_LEVEL).atspeed.txt,$(ECO_TILE_DIR),$(ECO_DIR)/logs)
	grep '^atspeed masks:' $(ECO_DIR)/logs/atspeed_masks.log
	grep 'driving [0-9]' $@.tmp || echo "no flop off the chains drives logic"
	mv $@.tmp $@
	$(call eco_end,masks)

# The masks that the ECO costs: wires and vias of the start and the ECO
# compared layer by layer
$(ECO_REPORTS)/layers.rpt: $(ECO_DIR)/final.def $(ECO_START)/final.def flow/eco/eco_layers.py
	$(call eco_begin,layers)
	$(ECO_PYTHON) flow/eco/eco_layers.py $(ECO_START)/final.def $(ECO_DIR)/final.def \
	  $(firstword $(TOP_LEFS)) > $@.tmp
	mv $@.tmp $@
	cat $@
	$(call eco_end,layers)

$(ECO_REPORTS)/summary.rpt: $(ECO_DIR)/final.def $(ECO_REPORTS)/layers.rpt flow/eco/eco_report.py
	$(ECO_PYTHON) flow/eco/eco_report.py $(ECO_START)/$(ECO_TIMING) $(ECO_DIR)/$(ECO_TIMING) \
	  $(ECO_REPORTS)/steps.txt > $@
	cat $@

eco-clean:
	rm -rf $(ECO_DIR)
