# Energy of scan capture pulses, from gate-level runs of the routed netlists

CAPTURE_POWER_DIR ?= build/checks/capture_power
CAPTURE_POWER_TILE_NETLIST ?= build/pnr/mce_tile/final.v
CAPTURE_POWER_TOP_NETLIST ?= build/pnr/mce_top/final.v
CAPTURE_POWER_TILE_SPEF ?= build/pnr/mce_tile/final_typ.spef
CAPTURE_POWER_TOP_SPEF ?= build/pnr/mce_top/final_typ.spef
CAPTURE_POWER_TILE_CHAINS ?= build/pnr/mce_tile/reports/scan_chains.txt
CAPTURE_POWER_TOP_CHAINS ?= build/pnr/mce_top/reports/scan_chains.txt
CAPTURE_POWER_THREADS ?= 3
CAPTURE_POWER_TIMEOUT ?= 3600

# Patterns with one capture pulse each, and patterns with a launch and a
# capture pulse a functional period apart
CAPTURE_POWER_PATTERNS ?= 40
CAPTURE_POWER_ATSPEED_PATTERNS ?= 10
CAPTURE_POWER_SEED ?= 1

# Clock gates in capture: follow (test enable on scan_en, so a gate passes
# the pulse only when its enable is high) or open (test enable on
# test_mode, as in release 1.5)
CAPTURE_POWER_GATES ?= follow

# The idle power check's routed run on the same netlists gives the full-load
# power
CAPTURE_POWER_FULL_LOAD_DIR ?= build/checks/idle_power/design

capture_power_inputs = TILE_NETLIST=$(CAPTURE_POWER_TILE_NETLIST) TOP_NETLIST=$(CAPTURE_POWER_TOP_NETLIST) \
	TILE_SPEF=$(CAPTURE_POWER_TILE_SPEF) TOP_SPEF=$(CAPTURE_POWER_TOP_SPEF) \
	TILE_CHAINS=$(CAPTURE_POWER_TILE_CHAINS) TOP_CHAINS=$(CAPTURE_POWER_TOP_CHAINS) \
	THREADS=$(CAPTURE_POWER_THREADS) TIMEOUT=$(CAPTURE_POWER_TIMEOUT) SEED=$(CAPTURE_POWER_SEED) \
	FULL_LOAD_DIR=$(CAPTURE_POWER_FULL_LOAD_DIR) TIMER="$(PNR) $(PNR_FLAGS)"

.PHONY: capture-power capture-power-fault capture-power-gate-fault capture-power-tree-fault

capture-power:
	@$(capture_power_inputs) PATTERNS=$(CAPTURE_POWER_PATTERNS) ATSPEED_PATTERNS=$(CAPTURE_POWER_ATSPEED_PATTERNS) \
	  GATES=$(CAPTURE_POWER_GATES) tests/capture_power/run.sh $(CAPTURE_POWER_DIR)/design

# A copy of the top's netlist with chain 12 cut before its flop 100 must
# fail the load check. The patterns are made for the intact netlist, as a
# tester's would be.
capture-power-fault:
	@test -s $(CAPTURE_POWER_DIR)/design/in/top.v -a -s $(CAPTURE_POWER_DIR)/design/chains.json \
	  || { echo "capture power fault: FAIL, no run of make capture-power in $(CAPTURE_POWER_DIR)/design"; exit 1; }
	@mkdir -p $(CAPTURE_POWER_DIR)/fault
	python3 tests/scan_shift/break_chain.py --mode cut --netlist $(CAPTURE_POWER_DIR)/design/in/top.v \
	  --chains $(CAPTURE_POWER_DIR)/design/chains.json --out $(CAPTURE_POWER_DIR)/fault/top_cut.v
	@$(capture_power_inputs) PATTERNS=2 ATSPEED_PATTERNS=0 GATES=$(CAPTURE_POWER_GATES) SKIP_POWER=1 \
	  TOP_NETLIST=$(CAPTURE_POWER_DIR)/fault/top_cut.v MAP_TOP_NETLIST=$(CAPTURE_POWER_DIR)/design/in/top.v \
	  tests/capture_power/run.sh $(CAPTURE_POWER_DIR)/fault > $(CAPTURE_POWER_DIR)/fault/run.log 2>&1; status=$$?; \
	cat $(CAPTURE_POWER_DIR)/fault/run.log; \
	if [ $$status -eq 1 ] && grep -q '^LOAD FAIL' $(CAPTURE_POWER_DIR)/fault/run.log; then \
	  echo "capture power fault: PASS, the load check fails on the cut chain"; \
	else echo "capture power fault: FAIL, exit $$status and no failed load on the cut chain"; exit 1; fi

# The same netlists checked against the other gate rule must fail the pulse
# check: open gates clock flops whose enables are low, and gates that follow
# their enables hold flops that open gates would clock.
capture_power_other_gates = $(if $(filter follow,$(CAPTURE_POWER_GATES)),open,follow)

capture-power-gate-fault:
	@mkdir -p $(CAPTURE_POWER_DIR)
	@$(capture_power_inputs) PATTERNS=2 ATSPEED_PATTERNS=1 GATES=$(capture_power_other_gates) SKIP_POWER=1 \
	  MODEL_FROM=$(CAPTURE_POWER_DIR)/design tests/capture_power/run.sh $(CAPTURE_POWER_DIR)/gate_fault \
	  > $(CAPTURE_POWER_DIR)/gate_fault.log 2>&1; status=$$?; \
	cat $(CAPTURE_POWER_DIR)/gate_fault.log; \
	if [ $$status -eq 1 ] && grep -q '^PULSE FAIL' $(CAPTURE_POWER_DIR)/gate_fault.log; then \
	  echo "capture power gate fault: PASS, the pulse check fails with gates taken as $(capture_power_other_gates)"; \
	else echo "capture power gate fault: FAIL, exit $$status and no failed pulse with gates taken as $(capture_power_other_gates)"; exit 1; fi

# A copy of the top's netlist in which the bond capture gates take their
# clock from the sweep count's gate must fail the gate rule. The map is that
# of the intact netlist, so a capture gate whose enable is high must pulse,
# and it stays low while the sweep count's gate is closed. The flops below
# follow their gates, so the flop check alone would not see it.
CAPTURE_POWER_MOVED_GATES ?= u_feeder.g_bond*.u_capture_gate.u_cell
CAPTURE_POWER_MOVED_UNDER ?= u_control.u_sweeps_gate.u_cell

capture-power-tree-fault:
	@test -s $(CAPTURE_POWER_DIR)/design/in/top.v \
	  || { echo "capture power tree fault: FAIL, no run of make capture-power in $(CAPTURE_POWER_DIR)/design"; exit 1; }
	@mkdir -p $(CAPTURE_POWER_DIR)/tree_fault
	python3 tests/capture_power/move_gates.py --netlist $(CAPTURE_POWER_DIR)/design/in/top.v \
	  --gates '$(CAPTURE_POWER_MOVED_GATES)' --under '$(CAPTURE_POWER_MOVED_UNDER)' --out $(CAPTURE_POWER_DIR)/tree_fault/top_moved.v
	@$(capture_power_inputs) PATTERNS=4 ATSPEED_PATTERNS=0 GATES=$(CAPTURE_POWER_GATES) SKIP_POWER=1 \
	  TOP_NETLIST=$(CAPTURE_POWER_DIR)/tree_fault/top_moved.v MAP_TOP_NETLIST=$(CAPTURE_POWER_DIR)/design/in/top.v \
	  tests/capture_power/run.sh $(CAPTURE_POWER_DIR)/tree_fault > $(CAPTURE_POWER_DIR)/tree_fault.log 2>&1; status=$$?; \
	cat $(CAPTURE_POWER_DIR)/tree_fault.log; \
	if [ $$status -eq 1 ] && grep -q '^LOAD PASS' $(CAPTURE_POWER_DIR)/tree_fault.log \
	  && grep -q '^PULSE FAIL 0 flop values wrong after the pulses, [1-9]' $(CAPTURE_POWER_DIR)/tree_fault.log \
	  && grep -q 'u_capture_gate.u_cell) stayed low' $(CAPTURE_POWER_DIR)/tree_fault.log; then \
	  echo "capture power tree fault: PASS, the gate rule fails on the moved gates and the flops follow them"; \
	else echo "capture power tree fault: FAIL, exit $$status and no capture gate seen low against its enable"; exit 1; fi
