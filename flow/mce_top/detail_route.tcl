# Top detailed route on the global route's guides

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/top_corners.tcl
set ::clock_tree_built 1
load_scenes 8_global_route
time_clear_paths func
flat_reference_margin
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FLOW_DIR)/mce_top/routing.tcl
read_guides $flow_results/8_global_route.guide

set drc_report $flow_reports/9_detail_route_drc.rpt
proc route_markers {} {
  if {![file exists $::drc_report]} {
    return 0
  }
  set report [open $::drc_report]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $markers
}

file delete $drc_report
set route_options [list -output_drc $drc_report \
  -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 -verbose 1]
detailed_route {*}$route_options

# A route that ends with violations left skips its antenna cure. A second
# call goes on from its wires, and a diode round follows where antennas are
# still open.
for {set round 1} {$round <= 3} {incr round} {
  set markers [route_markers]
  set antennas [check_antennas]
  puts "detailed route round $round: $markers markers, $antennas antenna nets"
  if {$markers == 0 && $antennas == 0} {
    break
  }
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
  }
  detailed_route {*}$route_options
}

# Extracted wires load some long broadcast nets past their drivers' limits,
# which the route's estimate missed. The router's repair on extracted
# parasitics sizes them, routes again and keeps the round only if it gains.
# Sign-off reads the slow corner with 1.12 times the nominal capacitance of
# these rules, so slew and load keep 15% in hand.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

# A bank output is limited to 64 fF, and repair may put its buffer by the
# loads, which leaves the long wire on the bank's pin (66.7 fF at sign-off on
# one bond bank output). A bank output that loads more than 75% of the limit
# once scaled by the slow corner's 1.12 gets a buffer at its pin first. At
# 85% one output that the check passed read 64.5 fF at sign-off.
set bank_pin_limit [expr {0.75 * 0.064 / 1.12}]
set bank_pin_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set net_name [string map {[ \\[ ] \\]} [$net getName]]
    tee -quiet -variable net_report [list report_net -scene func_slow -digits 4 $net_name]
    if {![regexp {Total capacitance: \S+-(\S+)} $net_report -> load] || $load <= $bank_pin_limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location [list [um $x] [um $y]] \
      -buffer_name bank_pin -net_name bank_pin
    incr bank_pin_buffers
  }
}
puts "bank outputs buffered at the pin: $bank_pin_buffers"
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
global_route -start_incremental
global_route -end_incremental
detailed_route {*}$route_options
tool_hook routed_repair
check_antennas -report_file $flow_reports/9_detail_route_antenna.rpt

save_stage 9_detail_route
