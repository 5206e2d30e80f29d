# Tile timing after placement at the slow corner, and its timing view for the top

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 5_dplace
read_sdc $::env(SDC)
wire_estimates
estimate_parasitics -placement

set timing $flow_reports/timing_placed.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
report_worst_slack -max -digits 3
report_tns -digits 3

# With the arcs from the clear pins on, the view's reset pin carries the
# paths through the flops that it clears, and the top's reset tree is built
# for them. A view takes no exception, so the paths from the reset pin
# through a cleared flop to an output count as well.
set sta_preset_clear_arcs_enabled 1
write_timing_model -library_name mce_tile_placed_slow $flow_results/mce_tile_placed_slow.lib
