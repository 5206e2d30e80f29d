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

# Resets through the clear pins. The compute reset falls just after an edge,
# and the flops that it clears change their outputs before the next one. The
# timer leaves the arcs from a clear pin to the flop's output off, so the
# paths on from there to a clock gate's enable or a bank pin are timed here
# with them on, from each reset synchronizer and from both reset ports.
set synchronizers {u_rst_sync u_regport.u_reg_rst u_regport.u_core_rst_in_reg u_regport.u_reg_rst_in_core}
set sources {}
foreach name $synchronizers {
  set flop [get_cells -quiet "$name.second*"]
  if {[llength $flop] != 1} {
    error "clear paths: [llength $flop] output flops found for $name"
  }
  lappend sources [get_full_name $flop] $flop
}
lappend sources rst_n [get_ports rst_n] rst_reg_n [get_ports rst_reg_n]

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set banks [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set enables [get_pins -of_objects $gates -filter "name == GATE"]
set bank_pins {}
foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
  if {![string match *_CLK [get_name $pin]]} {
    lappend bank_pins $pin
  }
}
set clears [get_pins -hierarchical -filter "name == RESET_B"]
if {[llength $enables] == 0 || [llength $banks] != 14 || [llength $clears] == 0} {
  error "clear paths: [llength $enables] gate enables, [llength $banks] banks, [llength $clears] clear pins"
}
set endpoints [concat $enables $bank_pins]

set sta_preset_clear_arcs_enabled 1
set clear_report [open $::env(REPORT).clear w]
puts $clear_report "clear paths from each source through [llength $clears] clear pins to\
  [llength $enables] gate enables and [llength $bank_pins] bank inputs"
puts $clear_report [format "%-40s %9s %9s %9s %9s" source endpoints setup_ns failing hold_ns]
set worst_setup "-"
set worst_hold "-"
set reached 0
foreach {name source} $sources {
  set worst [dict create max "-" min "-"]
  set failing 0
  set count 0
  foreach side {max min} {
    set paths [find_timing_paths -from $source -through $clears -to $endpoints -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$side eq "max"} {
      set count [llength $paths]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {[dict get $worst $side] eq "-" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
      if {$slack < 0} {
        incr failing
      }
    }
  }
  foreach side {max min} {
    if {[dict get $worst $side] ne "-"} {
      dict set worst $side [format %.3f [dict get $worst $side]]
    }
  }
  puts $clear_report [format "%-40s %9d %9s %9d %9s" $name $count [dict get $worst max] $failing [dict get $worst min]]
  incr reached $count
  if {[dict get $worst max] ne "-" && ($worst_setup eq "-" || [dict get $worst max] < $worst_setup)} {
    set worst_setup [dict get $worst max]
  }
  if {[dict get $worst min] ne "-" && ($worst_hold eq "-" || [dict get $worst min] < $worst_hold)} {
    set worst_hold [dict get $worst min]
  }
}
puts $clear_report ""
close $clear_report
set source_cells [lmap {name source} $sources {set source}]
report_checks -from $source_cells -through $clears -to $endpoints -path_delay max \
  -group_path_count 3 -digits 3 >> $::env(REPORT).clear
report_checks -from $source_cells -through $clears -to $endpoints -path_delay min \
  -group_path_count 3 -digits 3 >> $::env(REPORT).clear
puts "CLEAR setup $worst_setup hold $worst_hold endpoints $reached"
