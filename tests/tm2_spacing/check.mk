# TopMetal2 space beside wide lines (the kit's TM2.bR) on the top's layout

TM2_DIR := build/checks/tm2_spacing
TM2_LAYOUT ?= $(firstword $(wildcard build/pnr/mce_top/final.gds) build/pnr/mce_top/5_dplace.def)
TM2_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TM2_LEFS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/lef/sg13g2_tech.lef \
	sg13g2_stdcell/lef/sg13g2_stdcell.lef sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
	sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef) build/pnr/mce_tile/mce_tile.lef
TM2_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call tm2_run,LAYOUT,REPORT,CELL)
tm2_run = $(TM2_PYTHON) tests/tm2_spacing/tm2_spacing.py --layout $(1) --map $(TM2_MAP) \
	$(if $(filter %.def,$(1)),--lef $(TM2_LEFS)) --cell $(3) --report $(2)

.PHONY: tm2_spacing tm2_spacing-fault

tm2_spacing:
	@mkdir -p $(TM2_DIR)
	@for file in $(TM2_LAYOUT) $(TM2_MAP) $(if $(filter %.def,$(TM2_LAYOUT)),$(TM2_LEFS)); do \
	  [ -s $$file ] || { echo "tm2_spacing: FAIL, missing $$file"; exit 1; }; done
	$(call tm2_run,$(TM2_LAYOUT),$(TM2_DIR)/mce_top.txt,mce_top)

# Two 10 um lines 3 um apart over 60 um must give exactly one pair, and the
# three near misses beside them none.
tm2_spacing-fault:
	@mkdir -p $(TM2_DIR)/fault
	cd tests/tm2_spacing && $(TM2_PYTHON) fault_layout.py --map $(TM2_MAP) --out $(CURDIR)/$(TM2_DIR)/fault/two_lines.gds
	@if $(call tm2_run,$(TM2_DIR)/fault/two_lines.gds,$(TM2_DIR)/fault/two_lines.txt,tm2_fault); then \
	  echo "tm2_spacing fault: FAIL, the check passed two wide lines 3 um apart"; exit 1; \
	elif grep -q 'over more than 50 um: 1$$' $(TM2_DIR)/fault/two_lines.txt; then \
	  echo "tm2_spacing fault: PASS, the check failed on the one pair that breaks the rule"; \
	else echo "tm2_spacing fault: FAIL, the check did not report exactly one pair"; exit 1; fi
