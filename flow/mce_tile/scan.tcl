# Tile scan swap

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 2_pdn
source $::env(FLOW_DIR)/common/scan_swap.tcl
save_stage 3_scan
