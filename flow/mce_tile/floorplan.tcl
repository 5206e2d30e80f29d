# Tile outline, rows, tracks and pins

source $::env(FLOW_DIR)/common/setup.tcl
read_views
read_verilog $::env(NETLIST)
link_design mce_tile
source $::env(FLOW_DIR)/common/column.tcl

# cell area once every flop is a scan flop
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The outline was fixed at RTL freeze. Its core was sized then for 58% once
# the clock tree, port buffers and timing repair had added 7% to the cells
# with scan (run 003), which gave a core 462.24 um wide. Later netlists keep
# it, so the height comes from the column and the width is fixed.
set margin_x 7.68
set margin_y 7.56
set core_width 462.24
set core_height [expr {$tile_height - 2 * $margin_y}]
set tile_width [expr {$core_width + 2 * $margin_x}]
puts [format "tile: cells %.0f um2 with scan, core %.2f x %.2f um, outline %.2f x %.2f um, %.1f%% before the tree and repair" \
  $cell_area $core_width $core_height $tile_width $tile_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $margin_x $margin_y [expr {$tile_width - $margin_x}] [expr {$tile_height - $margin_y}]]
source $::env(FLOW_DIR)/common/tracks.tcl

# Metal1 holds the rails and cell pins, Metal5 the supply pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Every signal pin goes on the east edge, in a window at the south end, which
# faces the network band once the top has mirrored the tile into place.
set pin_window_low 4.0
set pin_window_high 244.0
set clock_y [expr {($pin_window_low + $pin_window_high) / 2.0}]
place_pin -pin_name clk -layer Metal3 -location [list $tile_width $clock_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list $tile_width [expr {$clock_y + 6.72}]] -force_to_die_boundary
set window_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {clk rst_n}} {
    lappend window_pins [$bterm getName]
  }
}
set_io_pin_constraint -region right:$pin_window_low-$pin_window_high -pin_names $window_pins
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Pins frozen at release 1.0. The pin placer follows the netlist, which moved
# most pins once the generator's gates changed, and a later release must
# drop into the top in the tile's place, so every signal pin takes the layer
# and shape that the 1.0 abstract gives it, and a pin that the table lacks
# stops the flow.
set pin_table [open $::env(FLOW_DIR)/handoff/release_1.0/mce_tile.pins]
set pin_name {}
set frozen_pins {}
foreach line [split [read $pin_table] "\n"] {
  if {[regexp {^pin (\S+) \S+ SIGNAL$} $line -> name]} {
    set pin_name $name
  } elseif {$pin_name ne "" && [regexp {^  (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> layer x1 y1 x2 y2]} {
    place_pin -pin_name $pin_name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    lappend frozen_pins $pin_name
    set pin_name {}
  }
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $frozen_pins} {
    error "pin [$bterm getName] has no place in the release 1.0 pin table"
  }
}
puts "pins frozen at release 1.0: [llength $frozen_pins]"

save_stage 1_floorplan
