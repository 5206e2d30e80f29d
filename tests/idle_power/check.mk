# Idle power ratio of the whole design from gate-level runs of the testbench

IDLE_POWER_DIR := build/checks/idle_power
IDLE_POWER_THREADS ?= 2

# Netlists of both levels: synthesized, without clock trees or wires, or
# routed, with the clock trees and the typical parasitics of each level
IDLE_POWER_VIEWS ?= synthesized
ifeq ($(IDLE_POWER_VIEWS),routed)
IDLE_POWER_TILE_NETLIST ?= build/pnr/mce_tile/final.v
IDLE_POWER_TOP_NETLIST ?= build/pnr/mce_top/final.v
IDLE_POWER_TILE_SPEF ?= build/pnr/mce_tile/final_typ.spef
IDLE_POWER_TOP_SPEF ?= build/pnr/mce_top/final_typ.spef
IDLE_POWER_CLOCK_TREES ?= 1
else
IDLE_POWER_TILE_NETLIST ?= build/synth/mce_tile/netlist.v
IDLE_POWER_TOP_NETLIST ?= build/synth/mce_top/netlist.v
IDLE_POWER_TILE_SPEF ?=
IDLE_POWER_TOP_SPEF ?=
IDLE_POWER_CLOCK_TREES ?= 0
endif

# The specification's limit on idle over full-load standard-cell power
IDLE_POWER_LIMIT := 0.15

# The fault holds open the clock gates whose instance names match these
# patterns, in the tile's netlist and in the top's, and gives their flops
# the enables instead, so the function stays and only the gating is lost.
# An empty pattern leaves that level as it is.
IDLE_POWER_FAULT_TILE_GATES ?= *
IDLE_POWER_FAULT_TOP_GATES ?= *

idle_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
idle_banks := $(addprefix $(idle_kit)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v)
idle_bench := tb/mce_model_pkg.sv tb/mce_tb.sv

idle_inputs = TILE_SPEF=$(IDLE_POWER_TILE_SPEF) TOP_SPEF=$(IDLE_POWER_TOP_SPEF) \
	CLOCK_TREES=$(IDLE_POWER_CLOCK_TREES) LIMIT=$(IDLE_POWER_LIMIT) \
	TIMER="$(PNR) $(PNR_FLAGS)" THREADS=$(IDLE_POWER_THREADS)

.PHONY: idle-power idle-power-fault

idle-power: $(IDLE_POWER_DIR)/design/obj/Vmce_tb
	@$(idle_inputs) tests/idle_power/measure.sh $(IDLE_POWER_DIR)/design

# Without clock gating the whole design clocks while the engine is stopped,
# and the ratio must break the limit. The tile's root gate alone is not
# enough, because the gates of the threshold words and the generator below
# it stay closed.
idle_fault_gates := tile '$(IDLE_POWER_FAULT_TILE_GATES)', top '$(IDLE_POWER_FAULT_TOP_GATES)'

idle-power-fault: $(IDLE_POWER_DIR)/fault/obj/Vmce_tb
	@$(idle_inputs) tests/idle_power/measure.sh $(IDLE_POWER_DIR)/fault; status=$$?; \
	if [ $$status -eq 1 ]; then echo "idle power fault: PASS, the check fails without the clock gates ($(idle_fault_gates), $(IDLE_POWER_VIEWS) netlists)"; \
	else echo "idle power fault: FAIL, exit $$status without the clock gates ($(idle_fault_gates), $(IDLE_POWER_VIEWS) netlists)"; exit 1; fi

# Cell models from the functions in the Liberty. The clock gate has none, so
# the testbench's own model stands in for it.
idle_liberty := $(idle_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(IDLE_POWER_DIR)/cells.v: $(idle_liberty)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; opt_clean -purge; write_verilog -noattr $@"

# Netlists of each variant
$(IDLE_POWER_DIR)/design/tile.v: $(IDLE_POWER_TILE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(IDLE_POWER_DIR)/design/top.v: $(IDLE_POWER_TOP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

idle_ungate = $(if $(1),tclsh tests/idle_power/ungate.tcl $(idle_liberty) '$(1)' $< $@,cp $< $@)

# Only a change of the patterns or of the views remakes the fault's netlists
idle_fault_inputs := $(idle_fault_gates), $(IDLE_POWER_TILE_NETLIST) and $(IDLE_POWER_TOP_NETLIST)

$(IDLE_POWER_DIR)/fault/gates.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(idle_fault_inputs)" | cmp -s - $@ || echo "$(idle_fault_inputs)" > $@

$(IDLE_POWER_DIR)/fault/tile.v: $(IDLE_POWER_TILE_NETLIST) tests/idle_power/ungate.tcl $(IDLE_POWER_DIR)/fault/gates.txt
	@mkdir -p $(@D)
	$(call idle_ungate,$(IDLE_POWER_FAULT_TILE_GATES))

$(IDLE_POWER_DIR)/fault/top.v: $(IDLE_POWER_TOP_NETLIST) tests/idle_power/ungate.tcl $(IDLE_POWER_DIR)/fault/gates.txt
	@mkdir -p $(@D)
	$(call idle_ungate,$(IDLE_POWER_FAULT_TOP_GATES))

# The testbench around the netlists, with the tile built once for its four
# instances
$(IDLE_POWER_DIR)/%/obj/Vmce_tb: $(IDLE_POWER_DIR)/%/tile.v $(IDLE_POWER_DIR)/%/top.v $(IDLE_POWER_DIR)/cells.v \
		tests/idle_power/tile_block.vlt tests/idle_power/bench_trace.vlt tests/idle_power/window_main.cpp \
		tb/cells/sg13g2_slgcp_1.v $(idle_bench)
	verilator --cc --exe --build --timing --hierarchical -j $(IDLE_POWER_THREADS) --threads 1 \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module mce_tb -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --trace-vcd --trace-underscore \
	  -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $(@D) \
	  tests/idle_power/tile_block.vlt tests/idle_power/bench_trace.vlt $(IDLE_POWER_DIR)/cells.v tb/cells/sg13g2_slgcp_1.v $(idle_banks) \
	  $(IDLE_POWER_DIR)/$*/tile.v $(IDLE_POWER_DIR)/$*/top.v $(idle_bench) tests/idle_power/window_main.cpp \
	  > $(IDLE_POWER_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(IDLE_POWER_DIR)/$*/build.log; echo "idle power: FAIL, the gate-level bench did not build"; exit 1; }
