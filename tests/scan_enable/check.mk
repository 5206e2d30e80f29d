# scan_en's change against both clocks, on the routed netlists of both levels

SCAN_ENABLE_DIR := build/checks/scan_enable
SCAN_ENABLE_THREADS ?= 2

# The tester's procedure: scan_en changes in a cycle without a pulse, at
# least half a tester period after the last rising edge and a whole one
# before the next
SCAN_ENABLE_AFTER_NS ?= 20.0
SCAN_ENABLE_BEFORE_NS ?= 40.0

# Every flop of the four tiles and the top, spares left out (their scan
# enables are tied), and every gate
SCAN_ENABLE_FLOPS ?= 14857
SCAN_ENABLE_GATES ?= 1211

scan_enable_inputs = TILE_NETLIST=build/pnr/mce_tile/final.v TOP_NETLIST=build/pnr/mce_top/final.v \
	TILE_SPEF_SLOW=build/pnr/mce_tile/final_slow.spef TILE_SPEF_FAST=build/pnr/mce_tile/final_fast.spef \
	TOP_SPEF_SLOW=build/pnr/mce_top/final_slow.spef TOP_SPEF_FAST=build/pnr/mce_top/final_fast.spef \
	EXPECTED_FLOPS=$(SCAN_ENABLE_FLOPS) EXPECTED_GATES=$(SCAN_ENABLE_GATES) \
	TIMER="$(PNR) $(PNR_FLAGS)" THREADS=$(SCAN_ENABLE_THREADS)

.PHONY: scan-enable scan-enable-fault

scan-enable:
	@$(scan_enable_inputs) CHANGE_AFTER_NS=$(SCAN_ENABLE_AFTER_NS) CHANGE_BEFORE_NS=$(SCAN_ENABLE_BEFORE_NS) \
	  tests/scan_enable/run.sh $(SCAN_ENABLE_DIR)/design

# scan_en changed on the clock edge itself races the edge down the trees, so
# the check must fail on hold
scan-enable-fault:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@$(scan_enable_inputs) CHANGE_AFTER_NS=0.0 CHANGE_BEFORE_NS=$(SCAN_ENABLE_BEFORE_NS) \
	  tests/scan_enable/run.sh $(SCAN_ENABLE_DIR)/fault | tee $(SCAN_ENABLE_DIR)/fault.txt; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q '^  hold .* -[0-9.]* ns at' $(SCAN_ENABLE_DIR)/fault.txt; then \
	  echo "scan enable fault: PASS, a change on the clock edge fails hold as it must"; \
	else echo "scan enable fault: FAIL, exit $$status with scan_en changed on the clock edge"; exit 1; fi
