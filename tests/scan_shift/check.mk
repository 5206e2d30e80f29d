# Scan shift through every chain of both levels, on the stitched netlists

SCAN_SHIFT_DIR := build/checks/scan_shift
SCAN_TILE_NETLIST ?= build/pnr/mce_tile/4_gplace.v
SCAN_TOP_NETLIST ?= build/pnr/mce_top/4_gplace.v
SCAN_TILE_CHAINS ?= build/pnr/mce_tile/reports/scan_chains.txt
SCAN_TOP_CHAINS ?= build/pnr/mce_top/reports/scan_chains.txt
SCAN_SHIFT_THREADS ?= 2
SCAN_SHIFT_TIMEOUT ?= 1800

scan_shift_run = STDCELL_LIB=$(STDCELL_LIB) SCAN_SHIFT_THREADS=$(SCAN_SHIFT_THREADS) \
	SCAN_SHIFT_TIMEOUT=$(SCAN_SHIFT_TIMEOUT) tests/scan_shift/run.sh

.PHONY: scan_shift scan_shift-tile scan_shift-top scan_shift-fault

scan_shift: scan_shift-tile scan_shift-top

scan_shift-tile:
	$(scan_shift_run) mce_tile $(SCAN_SHIFT_DIR)/mce_tile $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS)

# The tiles are black boxes in the top's netlist, so the tile's netlist goes in
# with it and chains 0 to 11 run through all four tiles.
scan_shift-top:
	$(scan_shift_run) mce_top $(SCAN_SHIFT_DIR)/mce_top $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	  $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS)

# A copy of the tile's netlist with the links into flop 100 of chains 0 and 1
# swapped (or, with SCAN_FAULT=cut, chain 0 cut there) must fail both the
# trace and the shift.
SCAN_FAULT ?= swap

scan_shift-fault: scan_shift-tile
	mkdir -p $(SCAN_SHIFT_DIR)/fault
	python3 tests/scan_shift/break_chain.py --mode $(SCAN_FAULT) --netlist $(SCAN_SHIFT_DIR)/mce_tile/in/mce_tile.v \
	  --chains $(SCAN_SHIFT_DIR)/mce_tile/chains.json --out $(SCAN_SHIFT_DIR)/fault/mce_tile_$(SCAN_FAULT).v
	@if $(scan_shift_run) mce_tile $(SCAN_SHIFT_DIR)/fault/mce_tile $(SCAN_SHIFT_DIR)/fault/mce_tile_$(SCAN_FAULT).v \
	  $(SCAN_SHIFT_DIR)/mce_tile/in/mce_tile.chains.txt; then \
	  echo "scan_shift fault: FAIL, the check passed a netlist with a broken chain ($(SCAN_FAULT))"; exit 1; \
	else echo "scan_shift fault: PASS, the check failed on the broken chain ($(SCAN_FAULT)) as it must"; fi
