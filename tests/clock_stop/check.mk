# Each tile's root clock stopped through the testbench's idle run

CLOCK_STOP_DIR := build/checks/clock_stop
CLOCK_STOP_THREADS ?= 4
CLOCK_STOP_TIMEOUT ?= 600

clock_stop_run = CLOCK_STOP_THREADS=$(CLOCK_STOP_THREADS) CLOCK_STOP_TIMEOUT=$(CLOCK_STOP_TIMEOUT) \
	tests/clock_stop/run.sh

.PHONY: clock-stop clock-stop-fault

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
