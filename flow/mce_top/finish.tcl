# Top fill, the hand-over database, extracted timing

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/top_corners.tcl
source $::env(FLOW_DIR)/common/top_reports.tcl
set ::clock_tree_built 1
load_scenes 9_detail_route
time_clear_paths func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Plain fill cells only: the kit's decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
drt::check_drc -output_file $flow_reports/final_drc.rpt
check_antennas -report_file $flow_reports/final_antenna.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db $flow_results/final.odb
write_def $flow_results/final.def
write_verilog $flow_results/final.v

extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_stage final

# Parasitics of each corner for the views and flat timing. The kit's rules
# are nominal. Like the sign-off, and as in the tile, we scale their
# capacitance by 1.12 for the slow corner and 0.88 for the fast one.
write_spef $flow_results/final.spef
set spef_in [open $flow_results/final.spef]
set spef_text [read $spef_in]
close $spef_in
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set spef_out [open $flow_results/final_$corner.spef w]
  puts -nonewline $spef_out [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $spef_out
}
file delete $flow_results/final.spef
report_wire_length -summary
