# Skowhegan-MCE build

SHELL := /bin/bash
RTL := $(wildcard rtl/*.sv)
TILE_RTL := rtl/mce_pkg.sv rtl/mce_clock_gate.sv rtl/mce_lfg.sv $(wildcard rtl/mce_tile*.sv)
SYNTH_DIR := build/synth

include tools/tools.mk

# A stage reruns when the content of its inputs changes, not their dates, since
# a fresh checkout gets new dates while build/ is kept. $(call stamp,NAME,FILES)
# names a file under build/stamps that is rewritten only when the hash of FILES
# changes; stages depend on that file instead of the sources.
STAMP_DIR := build/stamps
stamp = $(STAMP_DIR)/$(1).sha
define stamp_rule
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@new=$$$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	  if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$new" ]; then echo $$$$new > $$@; fi
endef
.PHONY: FORCE
FORCE:

.PHONY: synth-tile synth-top eq-tile eq-top

# Synthesis
synth-tile: $(SYNTH_DIR)/mce_tile/netlist.v
synth-top: $(SYNTH_DIR)/mce_top/netlist.v

$(eval $(call stamp_rule,synth-mce_tile,$(TILE_RTL) constraints/mce_tile.func.sdc constraints/mce_tile.shift.sdc tools/synth.tcl tools/tools.mk))
$(eval $(call stamp_rule,synth-mce_top,$(RTL) constraints/mce_top.func.sdc constraints/mce_top.shift.sdc tools/synth.tcl tools/tools.mk))

$(SYNTH_DIR)/%/netlist.v: $(STAMP_DIR)/synth-%.sha
	$(call synthesize,$*,$(SYNTH_DIR)/$*,rtl)

# Equivalence of the synthesized netlists with the RTL
eq-tile: $(SYNTH_DIR)/mce_tile/netlist.v
	$(call equivalence,mce_tile,$(SYNTH_DIR)/mce_tile,rtl)

eq-top: $(SYNTH_DIR)/mce_top/netlist.v
	$(call equivalence,mce_top,$(SYNTH_DIR)/mce_top,rtl)

# The project's own checks, one folder each
include $(wildcard tests/*/check.mk)
include flow/bench.mk

# Floorplan to routing
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
ifneq ($(wildcard flow/handoff.mk),)
include flow/handoff.mk
endif
include flow/antenna.mk

# Equivalence of the tile's placed netlist (scan swapped and stitched,
# repaired) with the RTL
eq-tile-placed: $(PNR_DIR)/mce_tile/4_gplace.odb
	$(call equivalence_of,mce_tile,$(SYNTH_DIR)/mce_tile,rtl,$(PNR_DIR)/mce_tile/4_gplace.v,$(PNR_DIR)/mce_tile/eq)
.PHONY: eq-tile-placed

# Continuous integration: function checks of both levels, the tile's flow
# to GDS and hand-off views with the equivalence check of its placed netlist,
# the top's placement and global route, the floorplan, scan shift,
# four-state and TopMetal2 checks, the register port's proofs, the tiles'
# clock stop in idle, the control and datapath unit tests, and the early
# sign-off runs of both levels on their placed layouts. Ends with one line
# of counts.
CI_DIR := build/ci
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	step() { name=$$1; shift; echo "== $$name: $$*"; \
	  if "$$@" > $(CI_DIR)/$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS  $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$name"; tail -40 $(CI_DIR)/$$name.log; fi; }; \
	step tile-function signoff run signoff/mce_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/tile_function; \
	step top-function signoff run signoff/mce_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top_function; \
	step synthesis $(MAKE) synth-tile synth-top; \
	step tile-layout $(MAKE) tile tile-gds tile-handoff; \
	step tile-equivalence $(MAKE) eq-tile-placed; \
	step top-placement $(MAKE) top; \
	step floorplan-check $(MAKE) floorplan-check; \
	step scan-shift $(MAKE) scan_shift; \
	step four-state $(MAKE) fourstate; \
	step bench-revision-fault $(MAKE) bench-revision-fault; \
	step topmetal2-spacing $(MAKE) tm2_spacing; \
	step regport-mutants $(MAKE) regport-mutants; \
	step clock-stop $(MAKE) clock-stop; \
	step control-unit env CONTROL_TEST_DIR=$(CI_DIR)/control sh tests/control/run.sh; \
	step datapath-unit sh tests/datapath/run.sh; \
	step tile-early signoff run signoff/mce_tile.toml --early $(PNR_DIR)/mce_tile/4_gplace.def --out $(CI_DIR)/tile_early; \
	step top-early signoff run signoff/mce_top.toml --early $(PNR_DIR)/mce_top/4_gplace.def --out $(CI_DIR)/top_early; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
.PHONY: ci

# Sign-off of every level from the sources: the layouts to GDS and the
# hand-off views, the sign-off command on the tile and then the top, the ECOs
# of the top and the tile with their own sign-offs, and the project's own
# checks on the routed views. The strict antenna deck on both GDS runs beside
# the sign-off steps, since it takes a core for about a quarter of an hour,
# and its verdicts join the others at the end. Each result is kept under
# build/signoff; the run ends with one line of counts, and a failure does not
# stop the checks after it. Each step's wall time goes to steps.txt. The
# power checks of the routed netlists, idle ratio and capture energy with
# their faults, run beside the sign-off steps as well, on three cores, and so
# does the four-state check of the release's mask lists, on one.
SIGNOFF_DIR := build/signoff
SIGNOFF_THREADS ?= 8
SIGNOFF_LAYOUTS ?= tile-routed top-backend top-handoff handoff
SIGNOFF_ECO_TILE_DIR ?= build/eco_tile

signoff:
	@mkdir -p $(SIGNOFF_DIR); passed=0; failed=0; : > $(SIGNOFF_DIR)/steps.txt; \
	run_step() { name=$$1; shift; start=$$SECONDS; \
	  if "$$@" > $(SIGNOFF_DIR)/$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict  $$name  $$((SECONDS - start)) s" > $(SIGNOFF_DIR)/$$name.verdict; }; \
	count() { name=$$1; tee -a $(SIGNOFF_DIR)/steps.txt < $(SIGNOFF_DIR)/$$name.verdict; \
	  if grep -q '^PASS' $(SIGNOFF_DIR)/$$name.verdict; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); tail -40 $(SIGNOFF_DIR)/$$name.log; fi; }; \
	step() { echo "== $$1: $${*:2}"; run_step "$$@"; count $$1; }; \
	rm -f $(SIGNOFF_DIR)/*.verdict; \
	step layouts $(MAKE) $(SIGNOFF_LAYOUTS); \
	echo "== antenna, antenna-fault: beside the steps below"; \
	( run_step antenna $(MAKE) antenna; run_step antenna-fault $(MAKE) antenna-fault ) & antenna_job=$$!; \
	echo "== capture-masks and its faults: beside the steps below"; \
	( run_step capture-masks $(MAKE) capture-masks; \
	  run_step capture-masks-fault-left-out $(MAKE) capture-masks-fault-left-out; \
	  run_step capture-masks-fault-clock $(MAKE) capture-masks-fault-clock ) & masks_job=$$!; \
	echo "== idle-power, capture-power and their faults: beside the steps below"; \
	( run_step idle-power $(MAKE) idle-power IDLE_POWER_VIEWS=routed; \
	  run_step idle-power-fault $(MAKE) idle-power-fault IDLE_POWER_VIEWS=routed; \
	  run_step capture-power $(MAKE) capture-power; \
	  run_step capture-power-fault $(MAKE) capture-power-fault; \
	  run_step capture-power-gate-fault $(MAKE) capture-power-gate-fault; \
	  run_step capture-power-tree-fault $(MAKE) capture-power-tree-fault ) & power_job=$$!; \
	step mce_tile signoff run signoff/mce_tile.toml -j $(SIGNOFF_THREADS) --record; \
	step mce_top signoff run signoff/mce_top.toml -j $(SIGNOFF_THREADS) --record; \
	step eco $(MAKE) eco; \
	step mce_top_eco signoff run signoff/mce_top_eco.toml -j $(SIGNOFF_THREADS) --record; \
	step eco-tile $(MAKE) eco ECO_LEVEL=mce_tile ECO_DIR=$(SIGNOFF_ECO_TILE_DIR); \
	step mce_tile_eco signoff run signoff/mce_tile_eco.toml -j $(SIGNOFF_THREADS) --record; \
	step capture-masks-eco $(MAKE) capture-masks-eco; \
	step floorplan-check $(MAKE) floorplan-check; \
	step floorplan-check-fault $(MAKE) floorplan-check-fault; \
	step scan-shift $(MAKE) scan_shift SCAN_TILE_NETLIST=$(PNR_DIR)/mce_tile/final.v SCAN_TOP_NETLIST=$(PNR_DIR)/mce_top/final.v; \
	step four-state $(MAKE) fourstate; \
	step topmetal2-spacing $(MAKE) tm2_spacing; \
	step gds-repeat $(MAKE) gds-repeat; \
	step gds-repeat-fault $(MAKE) gds-repeat-fault; \
	step flat-timing $(MAKE) flat-timing; \
	step flat-timing-clear-fault $(MAKE) flat-timing-clear-fault; \
	step scan-enable $(MAKE) scan-enable; \
	step scan-enable-fault $(MAKE) scan-enable-fault; \
	step handoff-check $(MAKE) handoff-check HANDOFF_ECO_DIRS='build/eco $(SIGNOFF_ECO_TILE_DIR)'; \
	step handoff-check-fault $(MAKE) handoff-check-fault; \
	step handoff-check-shift-fault $(MAKE) handoff-check-shift-fault HANDOFF_ECO_DIRS='build/eco $(SIGNOFF_ECO_TILE_DIR)'; \
	step handoff-check-capture-fault $(MAKE) handoff-check-capture-fault; \
	step handoff-check-atspeed-fault $(MAKE) handoff-check-atspeed-fault; \
	step handoff-check-tree-fault $(MAKE) handoff-check-tree-fault; \
	step metal-density $(MAKE) metal-density; \
	step regport-mutants $(MAKE) regport-mutants; \
	step clock-stop $(MAKE) clock-stop; \
	step clock-stop-gate-fault $(MAKE) clock-stop-gate-fault; \
	step bench-revision-fault $(MAKE) bench-revision-fault; \
	wait $$antenna_job $$power_job $$masks_job; \
	for name in capture-masks capture-masks-fault-left-out capture-masks-fault-clock \
	  idle-power idle-power-fault capture-power capture-power-fault capture-power-gate-fault \
	  capture-power-tree-fault antenna antenna-fault; do \
	  [ -f $(SIGNOFF_DIR)/$$name.verdict ] || echo "FAIL  $$name  no verdict" > $(SIGNOFF_DIR)/$$name.verdict; \
	  count $$name; done; \
	echo "$$passed passed, $$failed failed" | tee -a $(SIGNOFF_DIR)/steps.txt; test $$failed -eq 0
.PHONY: signoff

# Metal-only ECO of the routed top
include flow/eco.mk
