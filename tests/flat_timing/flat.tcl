# Flat timing of mce_top with the tile's netlist in every tile instance, for
# one mode at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# Libraries of the corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
foreach bank {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${bank}_$::env(SRAM_CORNER).lib
}

# Both levels, linked flat
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mce_top

# Parasitics of each level, the tile's once for each instance
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# A driver that the files missed would be timed without its wire. Outputs
# that drive no net need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}

# The mode's constraints. Clocks are propagated once the netlists carry
# their trees.
set ::clock_tree_built $::env(CLOCK_TREES)
read_sdc $::env(SDC)

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
puts "RESULT setup [lindex $setup end] hold [lindex $hold end] unannotated $unannotated"
