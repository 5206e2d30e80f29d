# Top global placement, scan stitching by location, design repair

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 3_scan

# The revision code's tie cells stay, the twin that nothing reads too, so
# that a later revision is a change of metal alone
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_revision.u_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
read_sdc $::env(SDC)
wire_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_*_16}

# A build may set TOP_PLACE_DENSITY to move the placement and nothing else,
# which is how the spread of the top's slack over placements is measured
set place_density 0.6
if {[info exists ::env(TOP_PLACE_DENSITY)]} {
  set place_density $::env(TOP_PLACE_DENSITY)
}
# A gate that clocks a slice of at most 16 registers (a tile's share of a
# bond word, a direction of a tile's operands, a plane's window, a tile's
# results, the port registers) is placed as one group with them, so that its
# leaf stays short. Larger groups lengthened the data wires by more than
# the tree gained (run 028).
set placement_groups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set group [list [$inst getName]]
  set registers_only 1
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {![string match "sg13g2_*" [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
    lappend group [[$iterm getInst] getName]
  }
  if {$registers_only && [llength $group] <= 17} {
    lappend placement_groups $group
  }
}
puts "placement groups: [llength $placement_groups]"
tool_hook placement_groups

global_placement -density $place_density -timing_driven -routability_driven

# seven chains in the clk domain, one in clk_reg
set scan_chains {{12 clk} {13 clk} {14 clk} {15 clk} {16 clk} {17 clk} {18 clk} {19 clk_reg}}
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/scan_enable_tree.tcl

estimate_parasitics -placement
repair_design
global_connect
report_design_area
source $::env(FLOW_DIR)/common/stage_gate.tcl

# Spares where the top's own logic is: the die is cut into squares of 250 um,
# and each square that holds 16 registers or more gets a cluster at the
# register nearest their centre. That puts clusters in the control and
# register-port strip, the host path, the feeders and row windows in the
# banks' pin channels, the network band and beside the status outputs. They
# come after the checks, because their flops have no clock on purpose.
set spare_square 250.0
set spare_least 16
set squares [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {int([um $x] / $spare_square)}] [expr {int([um $y] / $spare_square)}]]
  dict lappend squares $key [list [um $x] [um $y]]
}
set spare_sites {}
foreach key [lsort [dict keys $squares]] {
  set places [dict get $squares $key]
  if {[llength $places] < $spare_least} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set centre_x [expr {$sum_x / [llength $places]}]
  set centre_y [expr {$sum_y / [llength $places]}]
  set best {}
  set best_distance 1e9
  foreach place $places {
    set distance [expr {hypot([lindex $place 0] - $centre_x, [lindex $place 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  lappend spare_sites $best
}

# The banks' pin channels hold only a few registers each, such as the bank
# address registers. While a register lies more than 150 um from every site,
# the farthest one gets a cluster at the register nearest the centre of those
# within 150 um of it. That leaves room for legalization under the 200 um
# that the ECOs are planned with.
set registers [concat {*}[dict values $squares]]
while {1} {
  set farthest {}
  set farthest_distance 0.0
  foreach place $registers {
    set nearest 1e9
    foreach site $spare_sites {
      set nearest [expr {min($nearest, hypot([lindex $place 0] - [lindex $site 0], [lindex $place 1] - [lindex $site 1]))}]
    }
    if {$nearest > $farthest_distance} {
      set farthest $place
      set farthest_distance $nearest
    }
  }
  if {$farthest_distance <= 150.0} {
    break
  }
  set group {}
  set sum_x 0.0
  set sum_y 0.0
  foreach place $registers {
    if {hypot([lindex $place 0] - [lindex $farthest 0], [lindex $place 1] - [lindex $farthest 1]) <= 150.0} {
      lappend group $place
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set best $farthest
  set best_distance 1e9
  foreach place $group {
    set distance [expr {hypot([lindex $place 0] - $centre_x, [lindex $place 1] - $centre_y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  lappend spare_sites $best
}
source $::env(FLOW_DIR)/common/spares.tcl

# Each revision bit's two tie cells side by side, the open one moved beside
# the one in use, which placement has put near its reader. A change of the
# code then moves a short wire from one to the other.
foreach high [[ord::get_db_block] getInsts] {
  if {![regexp {^(u_revision\.u_)high_([0-9])$} [$high getName] -> stem bit]} {
    continue
  }
  set low [[ord::get_db_block] findInst ${stem}low_$bit]
  set used $high
  set open $low
  set high_net [[$high findITerm L_HI] getNet]
  if {$high_net eq "NULL" || [llength [$high_net getITerms]] < 2} {
    set used $low
    set open $high
  }
  lassign [$used getLocation] x y
  $open setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $open setPlacementStatus PLACED
}
global_connect
report_design_area

save_stage 4_gplace
write_verilog $flow_results/4_gplace.v
