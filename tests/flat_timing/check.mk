# Flat timing of mce_top with the tile's netlist in u_tile0 to u_tile3

FLAT_TIMING_DIR := build/checks/flat_timing
FLAT_TIMING_THREADS ?= 2
flat_placed := $(FLAT_TIMING_DIR)/placed

# Routed views once the back end has written them for both levels, else the
# placed layouts with estimated wires and ideal clocks
flat_routed := $(and $(wildcard build/pnr/mce_tile/final.v),$(wildcard build/pnr/mce_top/final.v),\
	$(wildcard build/pnr/mce_tile/final_slow.spef),$(wildcard build/pnr/mce_tile/final_fast.spef),\
	$(wildcard build/pnr/mce_top/final_slow.spef),$(wildcard build/pnr/mce_top/final_fast.spef))

ifneq ($(flat_routed),)
FLAT_TIMING_STAGE ?= routed
FLAT_TIMING_CLOCK_TREES ?= 1
FLAT_TIMING_TILE_NETLIST ?= build/pnr/mce_tile/final.v
FLAT_TIMING_TOP_NETLIST ?= build/pnr/mce_top/final.v
FLAT_TIMING_TILE_SPEF_SLOW ?= build/pnr/mce_tile/final_slow.spef
FLAT_TIMING_TILE_SPEF_FAST ?= build/pnr/mce_tile/final_fast.spef
FLAT_TIMING_TOP_SPEF_SLOW ?= build/pnr/mce_top/final_slow.spef
FLAT_TIMING_TOP_SPEF_FAST ?= build/pnr/mce_top/final_fast.spef
else
FLAT_TIMING_STAGE ?= pre-route
FLAT_TIMING_CLOCK_TREES ?= 0
FLAT_TIMING_TILE_DEF ?= build/pnr/mce_tile/4_gplace.def
FLAT_TIMING_TOP_DEF ?= build/pnr/mce_top/4_gplace.def
FLAT_TIMING_TILE_NETLIST ?= $(flat_placed)/mce_tile.v
FLAT_TIMING_TOP_NETLIST ?= $(flat_placed)/mce_top.v
FLAT_TIMING_TILE_SPEF_SLOW ?= $(flat_placed)/mce_tile.spef
FLAT_TIMING_TILE_SPEF_FAST ?= $(flat_placed)/mce_tile.spef
FLAT_TIMING_TOP_SPEF_SLOW ?= $(flat_placed)/mce_top.spef
FLAT_TIMING_TOP_SPEF_FAST ?= $(flat_placed)/mce_top.spef
endif

# The fault cuts the compute period to this, in a copy of the constraints
FLAT_TIMING_FAULT_PERIOD ?= 4.0

flat_inputs = STAGE=$(FLAT_TIMING_STAGE) CLOCK_TREES=$(FLAT_TIMING_CLOCK_TREES) \
	TILE_NETLIST=$(FLAT_TIMING_TILE_NETLIST) TOP_NETLIST=$(FLAT_TIMING_TOP_NETLIST) \
	TILE_SPEF_SLOW=$(FLAT_TIMING_TILE_SPEF_SLOW) TILE_SPEF_FAST=$(FLAT_TIMING_TILE_SPEF_FAST) \
	TOP_SPEF_SLOW=$(FLAT_TIMING_TOP_SPEF_SLOW) TOP_SPEF_FAST=$(FLAT_TIMING_TOP_SPEF_FAST) \
	TIMER="$(PNR) $(PNR_FLAGS)" THREADS=$(FLAT_TIMING_THREADS)

.PHONY: flat-timing flat-timing-fault flat-timing-clear-fault

flat-timing: $(FLAT_TIMING_TILE_NETLIST) $(FLAT_TIMING_TOP_NETLIST)
	@$(flat_inputs) SDC_FUNC=constraints/mce_top.func.sdc SDC_SHIFT=constraints/mce_top.shift.sdc \
	  SDC_CAPTURE=constraints/mce_top.capture.sdc SDC_ATSPEED=constraints/mce_top.atspeed.sdc \
	  tests/flat_timing/run.sh $(FLAT_TIMING_DIR)/design

# The same views with the compute clock at FLAT_TIMING_FAULT_PERIOD in
# functional and at-speed mode must fail on setup at the slow corner in both
flat-timing-fault: $(FLAT_TIMING_TILE_NETLIST) $(FLAT_TIMING_TOP_NETLIST)
	@mkdir -p $(FLAT_TIMING_DIR)/fault
	@for mode in func atspeed; do \
	  sed 's/^set compute_period 8\.5$$/set compute_period $(FLAT_TIMING_FAULT_PERIOD)/' \
	    constraints/mce_top.$$mode.sdc > $(FLAT_TIMING_DIR)/fault/mce_top.$$mode.sdc; \
	  grep -q '^set compute_period $(FLAT_TIMING_FAULT_PERIOD)$$' $(FLAT_TIMING_DIR)/fault/mce_top.$$mode.sdc \
	    || { echo "flat timing fault: FAIL, the compute period was not found in the $$mode constraints"; exit 1; }; done
	@$(flat_inputs) SDC_FUNC=$(FLAT_TIMING_DIR)/fault/mce_top.func.sdc SDC_SHIFT=constraints/mce_top.shift.sdc \
	  SDC_CAPTURE=constraints/mce_top.capture.sdc SDC_ATSPEED=$(FLAT_TIMING_DIR)/fault/mce_top.atspeed.sdc \
	  tests/flat_timing/run.sh $(FLAT_TIMING_DIR)/fault | tee $(FLAT_TIMING_DIR)/fault/result.txt; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q '^func  *slow  *-' $(FLAT_TIMING_DIR)/fault/result.txt \
	  && grep -q '^atspeed  *slow  *-' $(FLAT_TIMING_DIR)/fault/result.txt; then \
	  echo "flat timing fault: PASS, setup fails in func and atspeed at slow with clk at $(FLAT_TIMING_FAULT_PERIOD) ns"; \
	else echo "flat timing fault: FAIL, no setup failure in both func and atspeed with clk at $(FLAT_TIMING_FAULT_PERIOD) ns (exit $$status)"; exit 1; fi

# The functional constraints with one flop's clear arc a period long, in
# tile 0's configuration valid bit, which enables the tile's root gate and
# its generator's gates. The paths through that clear pin must fail in
# functional mode at the slow corner, and the ordinary timing must not.
flat-timing-clear-fault: $(FLAT_TIMING_TILE_NETLIST) $(FLAT_TIMING_TOP_NETLIST)
	@mkdir -p $(FLAT_TIMING_DIR)/clear_fault
	@{ cat constraints/mce_top.func.sdc; \
	  echo 'set late_clear [get_cells {u_tile0/config_valid*}]'; \
	  echo 'if {[llength $$late_clear] != 1} { error "clear fault: [llength $$late_clear] flops match" }'; \
	  echo 'set_assigned_delay -cell -from [get_pins -of_objects $$late_clear -filter "name == RESET_B"]' \
	    '-to [get_pins -of_objects $$late_clear -filter "name == Q"] 8.5'; \
	} > $(FLAT_TIMING_DIR)/clear_fault/mce_top.func.sdc
	@$(flat_inputs) SDC_FUNC=$(FLAT_TIMING_DIR)/clear_fault/mce_top.func.sdc SDC_SHIFT=constraints/mce_top.shift.sdc \
	  SDC_CAPTURE=constraints/mce_top.capture.sdc SDC_ATSPEED=constraints/mce_top.atspeed.sdc \
	  tests/flat_timing/run.sh $(FLAT_TIMING_DIR)/clear_fault/run | tee $(FLAT_TIMING_DIR)/clear_fault/result.txt; \
	status=$${PIPESTATUS[0]}; result=$(FLAT_TIMING_DIR)/clear_fault/result.txt; \
	if [ $$status -eq 1 ] && grep -q '^flat timing: FAIL, a path through a clear pin misses' $$result \
	  && awk '$$1 == "func" && $$2 == "slow" && NF == 5 && $$3 < 0 { found = 1 } END { exit !found }' $$result \
	  && awk '$$1 == "func" && $$2 == "slow" && NF == 4 && $$3 >= 0 { found = 1 } END { exit !found }' $$result; then \
	  echo "flat timing clear fault: PASS, the late clear fails the clear paths in func at slow, and ordinary setup passes"; \
	else echo "flat timing clear fault: FAIL, the late clear was not found by the clear paths alone (exit $$status)"; exit 1; fi

# Netlist and wires of each placed level. The open timer estimates them from
# the DEF, since the router's own estimate leaves the nets of its repair
# buffers without parasitics.
flat_views = @mkdir -p $(flat_placed); \
	FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) DEF=$(2) VIEWS=$(flat_placed) TILE_LEF=build/pnr/mce_tile/mce_tile.lef \
	  $(OPENROAD) -no_init -no_splash -threads $(FLAT_TIMING_THREADS) -exit \
	  -log $(flat_placed)/$(1).log tests/flat_timing/placed_views.tcl > /dev/null \
	  || { echo "flat timing: FAIL, no placed views of $(1) (see $(flat_placed)/$(1).log)"; exit 1; }

$(flat_placed)/mce_tile.v $(flat_placed)/mce_tile.spef &: $(FLAT_TIMING_TILE_DEF)
	$(call flat_views,mce_tile,$<)

$(flat_placed)/mce_top.v $(flat_placed)/mce_top.spef &: $(FLAT_TIMING_TOP_DEF)
	$(call flat_views,mce_top,$<)
