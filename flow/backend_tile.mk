# Tile clock tree, routing, fill, GDS and hand-off views

TILE_SHIFT_SDC ?= constraints/mce_tile.shift.sdc
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
tile_scenes := flow/common/clear_paths.tcl flow/common/setup.tcl flow/common/kit_views.tcl flow/common/tile_scenes.tcl $(wildcard tools/hooks/*.tcl)

# $(call tile_stage,SCRIPT) runs flow/mce_tile/SCRIPT.tcl with both modes' constraints
define tile_stage
	@mkdir -p $(TILE_DIR)/logs
	FLOW_DIR=$(CURDIR)/flow DESIGN=mce_tile RESULTS=$(CURDIR)/$(TILE_DIR) PNR_THREADS=$(PNR_THREADS) \
	SDC=$(abspath $(TILE_SDC)) SHIFT_SDC=$(abspath $(TILE_SHIFT_SDC)) \
	$(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(PNR_THREADS) -exit \
	  -log $(TILE_DIR)/logs/$(1).log flow/mce_tile/$(1).tcl
endef

.PHONY: tile-cts tile-groute tile-droute tile-final tile-gds tile-handoff tile-picture tile-routed

tile-cts: $(TILE_DIR)/6_cts.odb
tile-groute: $(TILE_DIR)/7_groute.odb
tile-droute: $(TILE_DIR)/8_droute.odb
tile-final: $(TILE_DIR)/final.odb
tile-gds: $(TILE_DIR)/final.gds
tile-handoff: $(TILE_DIR)/handoff.done
tile-picture: $(TILE_DIR)/reports/mce_tile_routed.png
tile-routed: tile-gds tile-handoff tile-picture

$(eval $(call stamp_rule,mce_tile-6_cts,$(tile_scenes) $(TILE_SDC) $(TILE_SHIFT_SDC) flow/mce_tile/cts.tcl))
$(TILE_DIR)/6_cts.odb : $(TILE_DIR)/5_dplace.odb $(STAMP_DIR)/mce_tile-6_cts.sha
	$(call tile_stage,cts)

$(eval $(call stamp_rule,mce_tile-7_groute,$(tile_scenes) flow/mce_tile/groute.tcl))
$(TILE_DIR)/7_groute.odb : $(TILE_DIR)/6_cts.odb $(STAMP_DIR)/mce_tile-7_groute.sha
	$(call tile_stage,groute)

$(eval $(call stamp_rule,mce_tile-8_droute,$(tile_scenes) flow/mce_tile/droute.tcl))
$(TILE_DIR)/8_droute.odb : $(TILE_DIR)/7_groute.odb $(STAMP_DIR)/mce_tile-8_droute.sha
	$(call tile_stage,droute)

tile_spefs := $(foreach corner,slow typ fast,$(TILE_DIR)/final_$(corner).spef)
$(eval $(call stamp_rule,mce_tile-final,$(tile_scenes) flow/mce_tile/finish.tcl))
$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(tile_spefs) &: $(TILE_DIR)/8_droute.odb $(STAMP_DIR)/mce_tile-final.sha
	$(call tile_stage,finish)

# GDS: the routed DEF with the kit's cell layouts
$(eval $(call stamp_rule,mce_tile-gds,flow/mce_tile/gds.py))
$(TILE_DIR)/final.gds : $(TILE_DIR)/final.def $(STAMP_DIR)/mce_tile-gds.sha
	RESULTS=$(CURDIR)/$(TILE_DIR) $(GDS_PYTHON) flow/mce_tile/gds.py

# Hand-off views from the routed tile: the abstract, and a timing view for
# each corner in a session of its own. The top is built on these.
$(eval $(call stamp_rule,mce_tile-handoff,$(TILE_SDC) flow/common/kit_views.tcl flow/mce_tile/abstract.tcl flow/mce_tile/views_final.tcl))
$(TILE_DIR)/handoff.done : $(TILE_DIR)/final.odb $(tile_spefs) $(STAMP_DIR)/mce_tile-handoff.sha
	FLOW_DIR=$(CURDIR)/flow RESULTS=$(CURDIR)/$(TILE_DIR) \
	$(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(PNR_THREADS) -exit \
	  -log $(TILE_DIR)/logs/abstract.log flow/mce_tile/abstract.tcl
	@for corner in $(tile_corners); do \
	  CORNER=$$corner FLOW_DIR=$(CURDIR)/flow RESULTS=$(CURDIR)/$(TILE_DIR) SDC=$(abspath $(TILE_SDC)) \
	  $(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(PNR_THREADS) -exit \
	    -log $(TILE_DIR)/logs/views_final_$$corner.log flow/mce_tile/views_final.tcl || exit 1; done
	cat $(TILE_DIR)/reports/clock_slew_typ.txt | head -2
	touch $@

# layout picture of the routed tile
$(eval $(call stamp_rule,mce_tile-picture,flow/mce_tile/picture.tcl))
$(TILE_DIR)/reports/mce_tile_routed.png : $(TILE_DIR)/final.def $(STAMP_DIR)/mce_tile-picture.sha
	FLOW_DIR=$(CURDIR)/flow RESULTS=$(CURDIR)/$(TILE_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit \
	  -log $(TILE_DIR)/logs/picture.log flow/mce_tile/picture.tcl

# Sign-off of the routed tile, timing and layout first, then the whole run
.PHONY: tile-signoff-layout tile-signoff
tile-signoff-layout: tile-routed
	signoff run signoff/mce_tile.toml -j $(PNR_THREADS) --only timing,layout --out $(TILE_DIR)/so_layout

tile-signoff: tile-routed
	signoff run signoff/mce_tile.toml -j $(PNR_THREADS) --out $(TILE_DIR)/so_full
