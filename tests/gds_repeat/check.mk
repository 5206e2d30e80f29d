# Both levels streamed to GDS a second time, which must give the same bytes

GDS_REPEAT_DIR := build/checks/gds_repeat
gds_records = $(GDS_PYTHON) flow/reports/gds_records.py

.PHONY: gds-repeat gds-repeat-fault

gds-repeat: build/pnr/mce_tile/final.gds build/pnr/mce_top/final.gds
	@rm -rf $(GDS_REPEAT_DIR) && mkdir -p $(GDS_REPEAT_DIR)/mce_tile $(GDS_REPEAT_DIR)/mce_top
	cp $(TILE_DIR)/final.def $(GDS_REPEAT_DIR)/mce_tile/final.def
	RESULTS=$(CURDIR)/$(GDS_REPEAT_DIR)/mce_tile $(GDS_PYTHON) flow/mce_tile/gds.py
	$(PYTHON_EXE) flow/mce_top/gds.py $(TOP_DIR)/final.def $(GDS_REPEAT_DIR)/mce_top/final.gds $(TOP_LEFS) -- \
	  $(TOP_CELL_GDS) $(GDS_REPEAT_DIR)/mce_tile/final.gds > $(GDS_REPEAT_DIR)/mce_top/gds.log 2>&1 \
	  || { tail -20 $(GDS_REPEAT_DIR)/mce_top/gds.log; exit 1; }
	$(gds_records) --exact $(TILE_DIR)/final.gds $(GDS_REPEAT_DIR)/mce_tile/final.gds
	$(gds_records) --exact $(TOP_DIR)/final.gds $(GDS_REPEAT_DIR)/mce_top/final.gds
	@echo "gds repeat: PASS, both levels stream to the same bytes twice"

# A copy of the tile's GDS with a time stamp in one cell must not pass
gds-repeat-fault: build/pnr/mce_tile/final.gds
	@mkdir -p $(GDS_REPEAT_DIR)/fault
	$(GDS_PYTHON) tests/gds_repeat/stamp.py $< $(GDS_REPEAT_DIR)/fault/stamped.gds
	@if $(gds_records) --exact $< $(GDS_REPEAT_DIR)/fault/stamped.gds; then \
	  echo "gds repeat fault: FAIL, a time stamp in one cell was not seen"; exit 1; fi
	@echo "gds repeat fault: PASS, the comparison fails on a time stamp in one cell"
