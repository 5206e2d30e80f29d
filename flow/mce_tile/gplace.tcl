# Tile global placement, scan stitching by location, design repair

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 3_scan
read_sdc $::env(SDC)
wire_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_*_16}

global_placement -density 0.62 -timing_driven -routability_driven

set scan_chains {{0 clk} {1 clk} {2 clk}}
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# scan_en reaches every flop, so repair gives it a buffer tree with the rest
estimate_parasitics -placement
repair_design
global_connect
report_design_area
source $::env(FLOW_DIR)/common/stage_gate.tcl

save_stage 4_gplace
write_verilog $flow_results/4_gplace.v
