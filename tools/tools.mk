# Tools of the flow and their options, included by the top-level Makefile

THREADS ?= 3
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis: $(call synthesize,LEVEL,FOLDER,SOURCES)
# The top reads the tile's timing view once TILE_LIB names it.
SYNTH := gatesyn
TILE_LIB ?=

define synthesize
	mkdir -p $(2)
	$(SYNTH) tools/synth.tcl $(1) $(2) $(THREADS) $(3) $(if $(filter mce_top,$(1)),$(TILE_LIB)) \
	  > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(2)/synth.log || true
	cat $(2)/cells.txt
endef

# Equivalence: $(call equivalence,LEVEL,FOLDER,SOURCES)
# The check refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. The scan outputs come off
# both sides, since the chains are stitched after synthesis.
EQCHECK := eqcheck
EQ_WALL_S ?= 3600

define equivalence
	$(call equivalence_of,$(1),$(2),$(3),$(2)/netlist.v,$(2)/eq)
endef

# $(call equivalence_of,LEVEL,SYNTH_FOLDER,SOURCES,NETLIST,WORK): a later netlist
# of the flow (scan swapped, repaired) against the RTL, with the synthesis
# stages as hints
define equivalence_of
	rm -rf $(5)
	mkdir -p $(5)/in
	$(SYNTH) ref --top $(1) --threads $(THREADS) --lib $(STDCELL_LIB) \
	  $(if $(filter mce_top,$(1)),$(addprefix --lib ,$(SRAM_LIBS)) --blackbox mce_tile) \
	  -y $(3) --remove-port scan_out --findings $(5)/in/ref.findings \
	  -o $(5)/in/ref.v $(3)/mce_pkg.sv $(3)/$(1).sv > $(5)/ref.log 2>&1 \
	  || { cat $(5)/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_port.tcl scan_out $(4) $(5)/in/netlist.v
	cp -r $(2)/stages $(5)/in/stages
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(STDCELL_LIB) $(if $(filter mce_top,$(1)),$(SRAM_LIBS))))|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL_S)|' \
	    tools/eqcheck/$(1).yaml > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -20 eqcheck.out; echo "equivalence check of $(1): exit $$status"; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)

# Place and route: the router runs the project's OpenROAD Tcl from flow/
PNR := laypnr
PNR_FLAGS :=

# Simulation in four states and at gate level
SIM4 := poppy

.PHONY: check-tools
check-tools:
	@status=0; for tool in $(SYNTH) $(PNR) $(EQCHECK) $(SIM4); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; status=1; }; done; exit $$status

# Four-state run: $(call simulate4,FILES,TOP) compiles and runs at once from an
# unknown start, and exits 1 on $error or a failed assertion. Netlists add
# SIM4_NETLIST, which leaves the cells' timing out.
SIM4_FLAGS := --threads 1 --build-threads 2 --seed 1
SIM4_NETLIST := -nospecify
simulate4 = $(SIM4) sim $(SIM4_FLAGS) $(1) --top $(2)

# Router-only commands, sourced by name from the flow's stages
export PNR_HOOKS := $(CURDIR)/tools/hooks
