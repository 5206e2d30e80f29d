# Top global placement, scan stitching by location, design repair

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 3_scan
read_sdc $::env(SDC)
wire_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_*_16}

global_placement -density 0.6 -timing_driven -routability_driven

# seven chains in the clk domain, one in clk_reg
set scan_chains {{12 clk} {13 clk} {14 clk} {15 clk} {16 clk} {17 clk} {18 clk} {19 clk_reg}}
source $::env(FLOW_DIR)/common/scan_stitch.tcl

estimate_parasitics -placement
repair_design
global_connect
report_design_area
source $::env(FLOW_DIR)/common/stage_gate.tcl

save_stage 4_gplace
write_verilog $flow_results/4_gplace.v
