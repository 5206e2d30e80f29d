# Top global route after the tree, repair on routed wires, antennas

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/top_corners.tcl
source $::env(FLOW_DIR)/common/top_reports.tcl
set ::clock_tree_built 1
load_scenes 7_cts
time_clear_paths func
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

# A bank's input pin carries the macro's own metal (the spin bank's address
# pins 65 times their gate area on Metal2), which the router's antenna check
# leaves out and the sign-off's counts. A long net into a bank input can then
# break the rule at sign-off while the router sees it pass (234 against 200
# in the first 1.2 build), so each bank input whose net spans more than
# 50 um gets a diode beside the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set bank_diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach member [$net getITerms] {
      lassign [$member getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= 50.0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "bank_diode_$bank_diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr bank_diodes
  }
}
global_connect
detailed_placement
check_placement
puts "bank input diodes: $bank_diodes"

# Global route
source $::env(FLOW_DIR)/mce_top/routing.tcl
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_scenes routed

# Repair on routed wires, then antennas with a margin for the wires that
# detailed routing lengthens. Slew and load keep a margin for the extracted
# wires to come. The setup margin covers the long hauls from the north strip
# to the far banks, whose extracted delay came out up to 0.36 ns above this
# estimate (run 032).
repair_design -slew_margin 20 -cap_margin 25
repair_timing -setup -setup_margin 0.4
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
