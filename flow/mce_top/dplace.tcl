# Top detailed placement

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 4_gplace

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage 5_dplace
