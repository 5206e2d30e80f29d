# Floorplan, power grid, scan and placement of mce_tile and mce_top

PNR ?= openroad
PNR_FLAGS ?=
PNR_THREADS ?= $(or $(THREADS),3)
OPENROAD ?= openroad

PNR_DIR ?= build/pnr
TILE_DIR := $(PNR_DIR)/mce_tile
TOP_DIR := $(PNR_DIR)/mce_top

TILE_NETLIST ?= build/synth/mce_tile/netlist.v
TOP_NETLIST ?= build/synth/mce_top/netlist.v
TILE_SDC ?= constraints/mce_tile.func.sdc
TOP_SDC ?= constraints/mce_top.func.sdc

# $(call pnr,LEVEL,STAGE) runs flow/LEVEL/STAGE.tcl with its log in the level's folder
define pnr
	@mkdir -p $(PNR_DIR)/$(1)/logs
	FLOW_DIR=$(CURDIR)/flow DESIGN=$(1) RESULTS=$(CURDIR)/$(PNR_DIR)/$(1) \
	PNR_THREADS=$(PNR_THREADS) NETLIST=$(abspath $(2)) SDC=$(abspath $(3)) \
	TILE_LEF=$(CURDIR)/$(TILE_DIR)/mce_tile.lef TILE_LIB=$(CURDIR)/$(TILE_DIR)/mce_tile_slow.lib \
	$(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(PNR_THREADS) -exit \
	  -log $(PNR_DIR)/$(1)/logs/$(4).log flow/$(1)/$(4).tcl
endef

.PHONY: tile-floorplan tile-pdn tile-abstract tile-scan tile-place tile-timing tile
.PHONY: top-floorplan top-pdn top-scan top-place top-groute top-timing top
.PHONY: pictures floorplan-check pnr-clean

tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-pdn: $(TILE_DIR)/2_pdn.odb
tile-abstract: $(TILE_DIR)/mce_tile_placed.lef
tile-scan: $(TILE_DIR)/3_scan.odb
tile-place: $(TILE_DIR)/5_dplace.odb
tile-timing: $(TILE_DIR)/reports/timing_placed.rpt
tile: tile-timing

$(eval $(call stamp_rule,mce_tile-1_floorplan,flow/mce_tile/floorplan.tcl flow/common/setup.tcl flow/common/kit_views.tcl flow/common/column.tcl flow/common/tracks.tcl flow/handoff/release_1.0/mce_tile.pins))
$(TILE_DIR)/1_floorplan.odb : $(TILE_NETLIST) $(STAMP_DIR)/mce_tile-1_floorplan.sha
	$(call pnr,mce_tile,$(TILE_NETLIST),$(TILE_SDC),floorplan)

$(eval $(call stamp_rule,mce_tile-2_pdn,flow/mce_tile/pdn.tcl))
$(TILE_DIR)/2_pdn.odb $(TILE_DIR)/mce_tile_placed.lef &: $(TILE_DIR)/1_floorplan.odb $(STAMP_DIR)/mce_tile-2_pdn.sha
	$(call pnr,mce_tile,$(TILE_NETLIST),$(TILE_SDC),pdn)

$(eval $(call stamp_rule,mce_tile-3_scan,flow/mce_tile/scan.tcl flow/common/scan_swap.tcl))
$(TILE_DIR)/3_scan.odb : $(TILE_DIR)/2_pdn.odb $(STAMP_DIR)/mce_tile-3_scan.sha
	$(call pnr,mce_tile,$(TILE_NETLIST),$(TILE_SDC),scan)

$(eval $(call stamp_rule,mce_tile-4_gplace,$(TILE_SDC) flow/mce_tile/gplace.tcl flow/common/scan_stitch.tcl flow/common/scan_enable_tree.tcl flow/common/spares.tcl flow/common/stage_gate.tcl tools/hooks/placement_groups.tcl))
$(TILE_DIR)/4_gplace.odb : $(TILE_DIR)/3_scan.odb $(STAMP_DIR)/mce_tile-4_gplace.sha
	$(call pnr,mce_tile,$(TILE_NETLIST),$(TILE_SDC),gplace)
	$(call no_unmatched,mce_tile,gplace)

$(eval $(call stamp_rule,mce_tile-5_dplace,flow/mce_tile/dplace.tcl))
$(TILE_DIR)/5_dplace.odb : $(TILE_DIR)/4_gplace.odb $(STAMP_DIR)/mce_tile-5_dplace.sha
	$(call pnr,mce_tile,$(TILE_NETLIST),$(TILE_SDC),dplace)

$(eval $(call stamp_rule,mce_tile-reports-timing_placed,$(TILE_SDC) flow/mce_tile/timing.tcl))
$(TILE_DIR)/reports/timing_placed.rpt $(TILE_DIR)/mce_tile_placed_slow.lib &: $(TILE_DIR)/5_dplace.odb $(STAMP_DIR)/mce_tile-reports-timing_placed.sha
	$(call pnr,mce_tile,$(TILE_NETLIST),$(TILE_SDC),timing)

# Timing views of the placed tile, one session a corner
tile_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
$(eval $(call stamp_rule,mce_tile-views,$(TILE_SDC) flow/mce_tile/views.tcl flow/common/kit_views.tcl))
$(TILE_DIR)/mce_tile_placed_typ.lib $(TILE_DIR)/mce_tile_placed_fast.lib &: $(TILE_DIR)/5_dplace.odb $(STAMP_DIR)/mce_tile-views.sha
	@for corner in typ_1p20V_25C fast_1p32V_m40C; do \
	  CORNER=$$corner FLOW_DIR=$(CURDIR)/flow RESULTS=$(CURDIR)/$(TILE_DIR) SDC=$(abspath $(TILE_SDC)) \
	  $(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(PNR_THREADS) -exit \
	    -log $(TILE_DIR)/logs/views_$$corner.log flow/mce_tile/views.tcl || exit 1; done

tile-views: $(TILE_DIR)/mce_tile_placed_slow.lib $(TILE_DIR)/mce_tile_placed_typ.lib $(TILE_DIR)/mce_tile_placed_fast.lib
.PHONY: tile-views

top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-place: $(TOP_DIR)/5_dplace.odb
top-groute: $(TOP_DIR)/6_groute.odb
top-timing: $(TOP_DIR)/reports/timing_placed.rpt
top: top-groute top-timing

$(eval $(call stamp_rule,mce_top-1_floorplan,flow/mce_top/floorplan.tcl flow/handoff/release_1.0/mce_top.pins flow/common/setup.tcl flow/common/kit_views.tcl flow/common/column.tcl flow/common/tracks.tcl))
$(TOP_DIR)/1_floorplan.odb : $(TOP_NETLIST) $(TILE_DIR)/handoff.done $(STAMP_DIR)/mce_top-1_floorplan.sha
	$(call pnr,mce_top,$(TOP_NETLIST),$(TOP_SDC),floorplan)

$(eval $(call stamp_rule,mce_top-2_pdn,flow/mce_top/pdn.tcl))
$(TOP_DIR)/2_pdn.odb : $(TOP_DIR)/1_floorplan.odb $(STAMP_DIR)/mce_top-2_pdn.sha
	$(call pnr,mce_top,$(TOP_NETLIST),$(TOP_SDC),pdn)

$(eval $(call stamp_rule,mce_top-3_scan,flow/mce_top/scan.tcl flow/common/scan_swap.tcl))
$(TOP_DIR)/3_scan.odb : $(TOP_DIR)/2_pdn.odb $(STAMP_DIR)/mce_top-3_scan.sha
	$(call pnr,mce_top,$(TOP_NETLIST),$(TOP_SDC),scan)

$(eval $(call stamp_rule,mce_top-4_gplace,$(TOP_SDC) flow/mce_top/gplace.tcl flow/common/scan_stitch.tcl flow/common/scan_enable_tree.tcl flow/common/spares.tcl flow/common/stage_gate.tcl tools/hooks/placement_groups.tcl))
$(TOP_DIR)/4_gplace.odb : $(TOP_DIR)/3_scan.odb $(TILE_DIR)/handoff.done $(STAMP_DIR)/mce_top-4_gplace.sha
	$(call pnr,mce_top,$(TOP_NETLIST),$(TOP_SDC),gplace)
	$(call no_unmatched,mce_top,gplace)

$(eval $(call stamp_rule,mce_top-5_dplace,flow/mce_top/dplace.tcl))
$(TOP_DIR)/5_dplace.odb : $(TOP_DIR)/4_gplace.odb $(STAMP_DIR)/mce_top-5_dplace.sha
	$(call pnr,mce_top,$(TOP_NETLIST),$(TOP_SDC),dplace)

$(eval $(call stamp_rule,mce_top-6_groute,flow/mce_top/groute.tcl flow/mce_top/routing.tcl))
$(TOP_DIR)/6_groute.odb : $(TOP_DIR)/5_dplace.odb $(STAMP_DIR)/mce_top-6_groute.sha
	$(call pnr,mce_top,$(TOP_NETLIST),$(TOP_SDC),groute)

$(eval $(call stamp_rule,mce_top-reports-timing_placed,$(TOP_SDC) flow/mce_top/timing.tcl))
$(TOP_DIR)/reports/timing_placed.rpt : $(TOP_DIR)/5_dplace.odb $(TILE_DIR)/handoff.done $(STAMP_DIR)/mce_top-reports-timing_placed.sha
	$(call pnr,mce_top,$(TOP_NETLIST),$(TOP_SDC),timing)

# layout pictures for the run record, from the DEFs
picture = FLOW_DIR=$(CURDIR)/flow PNR_DIR=$(CURDIR)/$(PNR_DIR) DESIGN=$(1) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(PNR_DIR)/$(1).picture.log flow/pictures.tcl

$(eval $(call stamp_rule,pictures,flow/pictures.tcl))
pictures : $(TILE_DIR)/5_dplace.odb $(TOP_DIR)/6_groute.odb $(STAMP_DIR)/pictures.sha
	$(call picture,mce_tile)
	$(call picture,mce_top)
	$(call picture,mce_top_overflow)

floorplan-check : $(TILE_DIR)/5_dplace.odb $(TOP_DIR)/5_dplace.odb
	tests/floorplan_check/run.sh mce_tile $(TILE_DIR)/5_dplace.def
	tests/floorplan_check/run.sh mce_top $(TOP_DIR)/5_dplace.def

# The same check on the placed tile read without one of its spare clusters
# must fail on the spares' reach
floorplan-check-fault : $(TILE_DIR)/5_dplace.odb
	@if SPARE_DROP=spare04 tests/floorplan_check/run.sh mce_tile $(TILE_DIR)/5_dplace.def > $(TILE_DIR)/floorplan_fault.log 2>&1; then \
	  echo "floorplan check passed without cluster spare04"; exit 1; fi
	@grep "^FAIL  spares:" $(TILE_DIR)/floorplan_fault.log || { echo "floorplan check failed, but not on the spares"; exit 1; }
.PHONY: floorplan-check-fault

# placed levels with their spare clusters marked, for the run records
$(eval $(call stamp_rule,spare-pictures,flow/common/spares_picture.tcl flow/common/spares_picture.py))
spare-pictures : $(TILE_DIR)/5_dplace.odb $(TOP_DIR)/5_dplace.odb $(STAMP_DIR)/spare-pictures.sha
	@for level in mce_tile mce_top; do \
	  DEF=$(PNR_DIR)/$$level/5_dplace.def TILE_LEF=$(TILE_DIR)/mce_tile.lef BOXES=$(PNR_DIR)/$$level/reports/spares.boxes FLOW_DIR=flow \
	    $(OPENROAD) -no_init -no_splash -exit -log $(PNR_DIR)/$$level/logs/spares_picture.log flow/common/spares_picture.tcl > /dev/null || exit 1; \
	  $(or $(PYTHON_EXE),python3) flow/common/spares_picture.py $(PNR_DIR)/$$level/reports/spares.boxes $(PNR_DIR)/$$level/reports/$${level}_spares.png || exit 1; \
	done
.PHONY: spare-pictures

pnr-clean:
	rm -rf $(PNR_DIR)/mce_tile $(PNR_DIR)/mce_top

# Clock tree, routing, fill, GDS and hand-off views of each level
ifneq ($(wildcard flow/backend_tile.mk),)
include flow/backend_tile.mk
endif
ifneq ($(wildcard flow/backend_top.mk),)
include flow/backend_top.mk
endif
