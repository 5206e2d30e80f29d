# Tile final database, netlist, parasitics of each corner and routed timing

source $::env(FLOW_DIR)/common/tile_scenes.tcl
set ::clock_tree_built 1
load_scenes 8_droute
time_clear_paths func

# checks of the routed layout
check_placement -verbose
set route_markers [detailed_route -check_only -output_drc $flow_reports/drc_final.rpt]
set antennas [check_antennas -report_file $flow_reports/antenna_final.txt]
puts "final checks: $route_markers route markers, $antennas antenna violations"

# Extraction drops the router's patches, so the database and DEF are
# written first.
save_stage final
write_verilog $flow_results/final.v

# The kit's rules are nominal. Like the sign-off, we scale their
# capacitance by 1.12 for the slow corner and 0.88 for the fast one.
extract_parasitics -ext_model_file $extraction_rules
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

foreach scene [get_scenes] {
  set name [get_name $scene]
  set corner [lindex [split $name _] 0]
  read_spef -corner $name $flow_results/final_$corner.spef
}
report_clock_skew -digits 3
report_scenes routed
