# Each tile's root clock stopped through the testbench's idle run

CLOCK_STOP_DIR := build/checks/clock_stop
CLOCK_STOP_THREADS ?= 4
CLOCK_STOP_TIMEOUT ?= 600

clock_stop_run = CLOCK_STOP_THREADS=$(CLOCK_STOP_THREADS) CLOCK_STOP_TIMEOUT=$(CLOCK_STOP_TIMEOUT) \
	tests/clock_stop/run.sh

.PHONY: clock-stop clock-stop-fault clock-stop-gate-fault

clock-stop:
	@$(clock_stop_run) $(CLOCK_STOP_DIR)/rtl

# A copy of the tile with the registered configuration write stuck at 1 in the
# root gate's enable holds the gate open while the engine is stopped. The
# testbench cannot see this at the ports, and the check must fail on it.
clock-stop-fault:
	rm -rf $(CLOCK_STOP_DIR)/fault
	mkdir -p $(CLOCK_STOP_DIR)/fault
	sed "s/(run || config_wake || config_valid)/(run || config_wake || 1'b1)/" rtl/mce_tile.sv \
	  > $(CLOCK_STOP_DIR)/fault/mce_tile.sv
	test "$$(grep -c "(run || config_wake || 1'b1)" $(CLOCK_STOP_DIR)/fault/mce_tile.sv)" = 1
	@$(clock_stop_run) $(CLOCK_STOP_DIR)/fault $(CLOCK_STOP_DIR)/fault/mce_tile.sv; status=$$?; \
	if [ $$status -eq 1 ]; then echo "clock stop fault: PASS, the check fails with the root gate held open"; \
	else echo "clock stop fault: FAIL, exit $$status with the root gate held open"; exit 1; fi

# A copy of the tile whose root gate has its test enable held high, as
# the sign-off's tile mutant of that pin has it, passes every edge while the
# engine is stopped. The testbench cannot see this at the ports. The check
# must fail on it, and its gate probe must count the edges that the gate
# passed without its enable.
clock-stop-gate-fault:
	rm -rf $(CLOCK_STOP_DIR)/gate_fault
	mkdir -p $(CLOCK_STOP_DIR)/gate_fault
	awk '/u_root_gate \(/ { root = 1 } root && /\.test_enable\(scan_en\)/ { sub(/scan_en/, "1'"'"'b1"); root = 0 } { print }' \
	  rtl/mce_tile.sv > $(CLOCK_STOP_DIR)/gate_fault/mce_tile.sv
	test "$$(diff rtl/mce_tile.sv $(CLOCK_STOP_DIR)/gate_fault/mce_tile.sv | grep -c "test_enable(1'b1)")" = 1
	@$(clock_stop_run) $(CLOCK_STOP_DIR)/gate_fault $(CLOCK_STOP_DIR)/gate_fault/mce_tile.sv > $(CLOCK_STOP_DIR)/gate_fault/verdict.txt; \
	status=$$?; cat $(CLOCK_STOP_DIR)/gate_fault/verdict.txt; \
	if [ $$status -eq 1 ] && grep -qE "clock gates, [1-9][0-9]* edges passed without enable" $(CLOCK_STOP_DIR)/gate_fault/verdict.txt; then \
	  echo "clock stop gate fault: PASS, the check and its gate probe fail with the root gate's test enable held high"; \
	else echo "clock stop gate fault: FAIL, exit $$status with the root gate's test enable held high"; exit 1; fi
