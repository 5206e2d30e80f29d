# Picture of the routed top, from its final DEF

source $::env(FLOW_DIR)/common/kit_views.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(RESULTS)/final.def

# Supplies and fill are left out so that the signal routing shows
set die [[ord::get_db_block] getDieArea]
set reports $::env(RESULTS)/reports
foreach {size suffix} {1200 "" 480 _small} {
  set width [expr {int($size * min(1.0, double([$die dx]) / [$die dy]))}]
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $reports/mce_top_routed$suffix.png
}
