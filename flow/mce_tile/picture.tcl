# Picture of the routed tile, without the supply grid, which would hide the cells

source $::env(FLOW_DIR)/common/kit_views.tcl
read_lef $tech_lef
read_lef $cell_lef
read_def $::env(RESULTS)/final.def

set die [[ord::get_db_block] getDieArea]
set reports $::env(RESULTS)/reports
foreach {size suffix} {1200 "" 480 _small} {
  set width [expr {int($size * min(1.0, double([$die dx]) / [$die dy]))}]
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/mce_tile_routed$suffix.png
}
