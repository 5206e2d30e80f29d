# Tile boundary diodes, global route and antenna repair

source $::env(FLOW_DIR)/common/tile_scenes.tcl
set ::clock_tree_built 1
load_scenes 6_cts
time_clear_paths func

# The top reads this tile by its abstract, which carries no antenna values,
# so the top's wires into our inputs escape its antenna check. Each input
# gets a diode beside the first gate it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $gates} {
      lappend gates [$iterm getInst]
    }
  }
  foreach gate $gates {
    set cell [odb::dbInst_create $block $diode "port_diode_$diodes"]
    [$cell findITerm A] connect $net
    lassign [$gate getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "port diodes: $diodes"

# Global route, with the congestion report only where there is some. The
# router gets a fixed number of rounds rather than its early end, so that
# it works the last overflow down instead of stopping when rounds gain little.
route_settings
file delete {*}[glob -nocomplain $flow_reports/congestion*.rpt]
global_route -congestion_iterations 100 -congestion_report_file $flow_reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes groute

# antennas on the global routes, with a margin for the detailed route
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $flow_reports/antenna_groute.txt

# Placement buffered nets while its wires were still rough, and some of these
# buffers now sit on paths with time to spare. A buffer goes where every path
# through it has over 2 ns of setup slack, every path through its driver over
# 1 ns, and the driver can take its loads within the kit's fanout limit of 8.
# A net is merged once at most.
set block [ord::get_db_block]
set slack_buffers {}
set merged_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {[dict exists $merged_nets [$input_net getName]] || [dict exists $merged_nets [$output_net getName]]} {
    continue
  }
  set loads [expr {[llength [$output_net getBTerms]] - 1}]
  foreach net [list $input_net $output_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
  }
  if {$loads > 8 || [$input_net getBTerms] ne "" && [$output_net getBTerms] ne ""} {
    continue
  }
  if {[get_property [get_pins [$inst getName]/X] slack_max] <= 2.0} {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects [get_nets [$input_net getName]] -filter "direction == output"] 0]
  if {$driver eq "" || [get_property $driver slack_max] <= 1.0} {
    continue
  }
  lappend slack_buffers [$inst getName]
  dict set merged_nets [$input_net getName] 1
  dict set merged_nets [$output_net getName] 1
}
puts "buffers with slack to spare: [llength $slack_buffers]"
if {[llength $slack_buffers]} {
  remove_buffers {*}$slack_buffers
}

# Repair on the routed estimates, then route the repaired placement afresh,
# which the router does in a second and which ends cleaner than an
# incremental update around 500 resized cells.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $flow_reports/congestion_repaired.rpt
check_antennas -report_file $flow_reports/antenna_groute_repaired.txt
estimate_parasitics -global_routing
report_scenes groute_repaired

save_stage 7_groute
