# Scan patterns in four states on the routed levels against the mask lists

CAPTURE_MASKS_DIR ?= build/checks/capture_masks
CAPTURE_MASKS_NAME ?= design
CAPTURE_MASKS_TOP_NETLIST ?= build/pnr/mce_top/final.v
CAPTURE_MASKS_TILE_NETLIST ?= build/pnr/mce_tile/final.v
CAPTURE_MASKS_TOP_CHAINS ?= build/pnr/mce_top/reports/scan_chains.txt
CAPTURE_MASKS_TILE_CHAINS ?= build/pnr/mce_tile/reports/scan_chains.txt
CAPTURE_MASKS_TOP_MASKS ?= build/handoff/mce_top/mce_top.masks.txt
CAPTURE_MASKS_TILE_MASKS ?= build/handoff/mce_tile/mce_tile.masks.txt

# The ECO builds keep the release's chains. Their masks files stand beside
# the ECO's own views.
CAPTURE_MASKS_ECO_TOP_NETLIST ?= build/eco/final.v
CAPTURE_MASKS_ECO_TOP_MASKS ?= build/eco/mce_top.masks.txt
CAPTURE_MASKS_ECO_TILE_NETLIST ?= build/eco_tile/final.v
CAPTURE_MASKS_ECO_TILE_MASKS ?= build/eco_tile/mce_tile.masks.txt

# Loads run in rounds of the four patterns (capture and at speed on clk, then
# on clk_reg) until every clock gate has passed an edge, and at least
# CAPTURE_MASKS_MIN_LOADS and at most CAPTURE_MASKS_LOADS of them.
CAPTURE_MASKS_LOADS ?= 4000
CAPTURE_MASKS_MIN_LOADS ?= 400
CAPTURE_MASKS_SEED ?= 1
CAPTURE_MASKS_TIMEOUT ?= 900

# Banks: unknown (every output unknown at all times) or kit (the kit's
# behavioural models, which return what a capture wrote)
CAPTURE_MASKS_BANK_MODEL ?= unknown

capture_masks_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
capture_masks_cells := $(addprefix $(capture_masks_kit)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
capture_masks_banks_unknown := tests/capture_masks/bank_unknown.v
capture_masks_banks_kit := $(addprefix $(capture_masks_kit)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v)
capture_masks_defines_kit := -DFUNCTIONAL
capture_masks_note_unknown := every output unknown at all times (tests/capture_masks/bank_unknown.v), \
	since no pattern sets what a bank holds, and the kit's models return known data once a capture has written a word
capture_masks_note_kit := the kit's behavioural models, unknown until a capture writes a word and reads it back
capture_masks_banks = $(capture_masks_banks_$(CAPTURE_MASKS_BANK_MODEL))

# $(call capture_masks_run,LEVEL,WORK,NETLIST,CHAINS,MASKS,TILE_NETLIST,TILE_CHAINS[,SIM_FROM])
capture_masks_sources = $(capture_masks_cells) $(if $(filter mce_top,$(1)),$(capture_masks_defines_$(CAPTURE_MASKS_BANK_MODEL)) $(capture_masks_banks) \
	$(2)/in/mce_tile.v) $(2)/in/$(1).v tests/capture_masks/capture_masks_tb.sv

define capture_masks_run
	@$(if $(capture_masks_banks),,echo "capture masks $(1): FAIL, no bank model $(CAPTURE_MASKS_BANK_MODEL)"; exit 1;) \
	NETLIST=$(3) CHAINS=$(4) MASKS=$(5) TILE_NETLIST=$(6) TILE_CHAINS=$(7) SIM_FROM=$(8) \
	  LOADS=$(CAPTURE_MASKS_LOADS) MIN_LOADS=$(CAPTURE_MASKS_MIN_LOADS) SEED=$(CAPTURE_MASKS_SEED) \
	  TIMEOUT=$(CAPTURE_MASKS_TIMEOUT) CELLS="$(capture_masks_cells)" \
	  BANKS="$(if $(filter mce_top,$(1)),$(capture_masks_banks))" \
	  BANK_NOTE="$(if $(filter mce_top,$(1)),$(capture_masks_note_$(CAPTURE_MASKS_BANK_MODEL)),none in $(1))" \
	  SIMULATE="$(call simulate4,$(SIM4_NETLIST) -I$(2) $(capture_masks_sources),capture_masks_tb)" \
	  tests/capture_masks/run.sh $(1) $(2)
endef

capture_masks_work = $(CAPTURE_MASKS_DIR)/$(CAPTURE_MASKS_NAME)

.PHONY: capture-masks capture-masks-top capture-masks-tile capture-masks-eco
.PHONY: capture-masks-fault-left-out capture-masks-fault-clock

capture-masks: capture-masks-top capture-masks-tile

capture-masks-top:
	$(call capture_masks_run,mce_top,$(capture_masks_work)/mce_top,$(CAPTURE_MASKS_TOP_NETLIST),$(CAPTURE_MASKS_TOP_CHAINS),$(CAPTURE_MASKS_TOP_MASKS),$(CAPTURE_MASKS_TILE_NETLIST),$(CAPTURE_MASKS_TILE_CHAINS))

capture-masks-tile:
	$(call capture_masks_run,mce_tile,$(capture_masks_work)/mce_tile,$(CAPTURE_MASKS_TILE_NETLIST),$(CAPTURE_MASKS_TILE_CHAINS),$(CAPTURE_MASKS_TILE_MASKS))

# Both ECO builds, the top's with the release's tile
capture-masks-eco:
	@status=0; \
	$(MAKE) --no-print-directory capture-masks-top CAPTURE_MASKS_NAME=eco \
	  CAPTURE_MASKS_TOP_NETLIST=$(CAPTURE_MASKS_ECO_TOP_NETLIST) CAPTURE_MASKS_TOP_MASKS=$(CAPTURE_MASKS_ECO_TOP_MASKS) || status=1; \
	$(MAKE) --no-print-directory capture-masks-tile CAPTURE_MASKS_NAME=eco_tile \
	  CAPTURE_MASKS_TILE_NETLIST=$(CAPTURE_MASKS_ECO_TILE_NETLIST) CAPTURE_MASKS_TILE_MASKS=$(CAPTURE_MASKS_ECO_TILE_MASKS) || status=1; \
	exit $$status

# Faults: the top's masks file with one register left out that the run
# unloaded unknown, and with the clk_reg at-speed list given for the clk
# at-speed pattern. Each reruns the check on the simulation of make
# capture-masks-top and must fail.
capture_masks_fault_work = $(CAPTURE_MASKS_DIR)/fault_$(1)

define capture_masks_fault
	@test -s $(capture_masks_work)/mce_top/unknowns.txt -a -s $(capture_masks_work)/mce_top/sim.stamp \
	  || { echo "capture masks fault $(1): FAIL, no run of make capture-masks-top in $(capture_masks_work)/mce_top"; exit 1; }
	@mkdir -p $(call capture_masks_fault_work,$(1))
	python3 tests/capture_masks/fault_masks.py --fault $(1) --masks $(capture_masks_work)/mce_top/in/mce_top.masks.txt \
	  --unknowns $(capture_masks_work)/mce_top/unknowns.txt --out $(call capture_masks_fault_work,$(1))/mce_top.masks.txt
	@$(MAKE) --no-print-directory capture-masks-fault-run CAPTURE_MASKS_FAULT=$(1) \
	  > $(call capture_masks_fault_work,$(1))/run.log 2>&1; status=$$?; \
	grep -E '^capture masks|^  (capture|atspeed) |^(capture|atspeed) ' $(call capture_masks_fault_work,$(1))/run.log | head -20; \
	if [ $$status -ne 0 ] && grep -q '^capture masks mce_top: FAIL' $(call capture_masks_fault_work,$(1))/run.log; then \
	  echo "capture masks fault $(1): PASS, the check fails on the faulty list as it must"; \
	else echo "capture masks fault $(1): FAIL, the check passed the faulty list (exit $$status)"; exit 1; fi
endef

capture-masks-fault-left-out:
	$(call capture_masks_fault,left-out)

capture-masks-fault-clock:
	$(call capture_masks_fault,clock)

.PHONY: capture-masks-fault-run
capture-masks-fault-run:
	$(call capture_masks_run,mce_top,$(call capture_masks_fault_work,$(CAPTURE_MASKS_FAULT))/mce_top,$(CAPTURE_MASKS_TOP_NETLIST),$(CAPTURE_MASKS_TOP_CHAINS),$(call capture_masks_fault_work,$(CAPTURE_MASKS_FAULT))/mce_top.masks.txt,$(CAPTURE_MASKS_TILE_NETLIST),$(CAPTURE_MASKS_TILE_CHAINS),$(capture_masks_work)/mce_top)
