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
	rm -rf $(2)/eq
	mkdir -p $(2)/eq/in
	$(SYNTH) ref --top $(1) --threads $(THREADS) --lib $(STDCELL_LIB) \
	  $(if $(filter mce_top,$(1)),$(addprefix --lib ,$(SRAM_LIBS)) --blackbox mce_tile) \
	  -y $(3) --remove-port scan_out --findings $(2)/eq/in/ref.findings \
	  -o $(2)/eq/in/ref.v $(3)/mce_pkg.sv $(3)/$(1).sv > $(2)/eq/ref.log 2>&1 \
	  || { cat $(2)/eq/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_port.tcl scan_out $(2)/netlist.v $(2)/eq/in/netlist.v
	cp -r $(2)/stages $(2)/eq/in/stages
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(STDCELL_LIB) $(if $(filter mce_top,$(1)),$(SRAM_LIBS))))|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL_S)|' \
	    tools/eqcheck/$(1).yaml > $(2)/eq/job.yaml
	cd $$(realpath $(2)/eq) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -20 eqcheck.out; echo "equivalence check of $(1): exit $$status"; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)
