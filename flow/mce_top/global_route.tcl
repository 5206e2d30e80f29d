# Top global route after the tree, repair on routed wires, antennas

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/top_corners.tcl
source $::env(FLOW_DIR)/common/top_reports.tcl
set ::clock_tree_built 1
load_scenes 7_cts
flat_reference_margin
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_*_16}

# The router sees the antennas of nets into a tile only where the tile's
# abstract states the gate and diffusion areas of its pins
set blind_pins 0
foreach tile [instances_of mce_tile {u_tile([0-9]+)}] {
  foreach iterm [$tile getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && ![llength [$mterm getDiffArea]] && ![$mterm hasDefaultAntennaModel]} {
      incr blind_pins
    }
  }
}
if {$blind_pins} {
  puts "WARNING: $blind_pins tile pins state no antenna areas, so their nets go unchecked"
}

# Global route
source $::env(FLOW_DIR)/mce_top/routing.tcl
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_scenes routed

# Repair on routed wires, then antennas with a margin for the wires that
# detailed routing lengthens. Slew and load keep a margin for the extracted
# wires to come.
repair_design -slew_margin 20 -cap_margin 25
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement

# The repairs add some 900 cells, so the route is made again in full
file delete $flow_reports/congestion_routed.rpt
global_route -congestion_iterations 50 -congestion_report_file $flow_reports/congestion_routed.rpt -verbose
estimate_parasitics -global_routing
report_scenes repaired
report_stage 8_global_route

write_guides $flow_results/8_global_route.guide
save_stage 8_global_route
