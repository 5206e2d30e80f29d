# Timing of mce_top in one mode at one corner: flat, with the tile's netlist in
# every tile instance, or with the tiles as their timing views (TILE_LIB)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set flat [expr {![info exists ::env(TILE_LIB)] || $::env(TILE_LIB) eq ""}]

# Libraries of the corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
foreach bank {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${bank}_$::env(SRAM_CORNER).lib
}

# The tile as a block: its abstract marks it a macro, so the budgets' mean
# clock arrival leaves it out, as at the top's sign-off
if {!$flat} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
  read_lef $platform/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $::env(TILE_LEF)
  read_liberty $::env(TILE_LIB)
}

# Both levels, linked
if {$flat} {
  read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design mce_top

# Parasitics of each level, the tile's once for each instance
read_spef $::env(TOP_SPEF)
if {$flat} {
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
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

# Worst slack of each port group, "-" where no timed path runs
proc port_slack {ports side} {
  set direction [get_property [lindex $ports 0] direction]
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst "-"
  foreach path [find_timing_paths $end $ports -path_delay $side -group_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "-"} {
    return $worst
  }
  return [format %.3f $worst]
}

set groups [list \
  host_in [get_ports host_* -filter "direction == input"] \
  host_out [get_ports host_* -filter "direction == output"] \
  reg_in [get_ports reg_* -filter "direction == input"] \
  reg_out [get_ports reg_* -filter "direction == output"] \
  stat_out [get_ports stat_*] \
  scan_in [get_ports scan_in*] \
  scan_out [get_ports scan_out*] \
  rst_n [get_ports rst_n] \
  rst_reg_n [get_ports rst_reg_n]]
set ports_report [open $::env(REPORT).ports w]
foreach {group ports} $groups {
  puts $ports_report [format "%-10s %8s %8s" $group [port_slack $ports max] [port_slack $ports min]]
}
close $ports_report

with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
puts "RESULT setup [lindex $setup end] hold [lindex $hold end] unannotated $unannotated"
