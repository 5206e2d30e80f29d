# Layout pictures of the placed tile and top, and the top's routing overflow

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set pnr $::env(PNR_DIR)
set design $::env(DESIGN)

source $::env(FLOW_DIR)/common/kit_views.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_lef $pnr/mce_tile/mce_tile.lef

# One layout a session, so the script runs once for each picture. The supply
# grid is left out, since it would hide the cells.
set layout [dict get {
  mce_tile mce_tile/5_dplace.def
  mce_top mce_top/5_dplace.def
  mce_top_overflow mce_top/6_groute_overflow.def
} $design]
read_def $pnr/$layout

# the longer side of the die is 1200 pixels, and 480 for the run record
set die [[ord::get_db_block] getDieArea]
set reports $pnr/[lindex [split $layout /] 0]/reports
foreach {size suffix} {1200 "" 480 _small} {
  set width [expr {int($size * min(1.0, double([$die dx]) / [$die dy]))}]
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/$design$suffix.png
}
