# One mode's constraints on the routed level at one corner

source $::env(FLOW_DIR)/handoff/read_level.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(RESOLVED_SDC)]} {
  write_sdc -digits 6 $::env(RESOLVED_SDC)
}

# Port paths, which the reference pins move, for comparing the two copies.
# Timing is brought up to date first, so its warnings stay out of the file.
worst_slack -max
set summary $::env(SUMMARY)
report_worst_slack -max -digits 4 > $summary
report_worst_slack -min -digits 4 >> $summary
report_checks -from [all_inputs -no_clocks] -path_delay min_max -group_path_count 40 -format end -digits 4 >> $summary
report_checks -to [all_outputs] -path_delay min_max -group_path_count 40 -format end -digits 4 >> $summary
