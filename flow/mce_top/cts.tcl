# Top clock trees, bank clock skew, timing repair in both modes

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/top_corners.tcl
source $::env(FLOW_DIR)/common/top_reports.tcl
load_scenes 5_dplace
wire_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_*_16}
estimate_parasitics -placement
report_scenes placed

# Bank clock pins run ahead of the registers that capture their read data.
# The banks' input hold is 1.0 to 1.16 ns at slow for clock slews of 0.19 to
# 0.35 ns, which the skew covers together with the address register's own
# delay. The tree builds the latency set here as skew and then removes it.
set bank_skew 0.8
set bank_clock_pins [bank_clock_pins]
set_mode func
set_clock_latency -$bank_skew [get_pins $bank_clock_pins]

# Liberty's fanout limit of 8 binds the tree too
tool_hook cts_options
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_size 8 -max_skew 0.25 -apply_ndr root_only {*}$::cts_tool_options

# From here the clocks are propagated in both modes
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
flat_reference_margin
time_clear_paths func
estimate_parasitics -placement
report_scenes tree

# Every switching port gets a buffer of its own, which later repairs keep
tool_hook port_buffers
buffer_ports -inputs -outputs

# Repair. The hold margin of 0.1 ns keeps the banks' input hold met once the
# wires are extracted.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes repaired
report_stage 7_cts

save_stage 7_cts
