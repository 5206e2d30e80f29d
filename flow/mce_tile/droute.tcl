# Tile filler cells and detailed route

source $::env(FLOW_DIR)/common/tile_scenes.tcl
set ::clock_tree_built 1
load_scenes 7_groute
time_clear_paths func

# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b) next
# to some cells. They go in before the route, which then sees them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

route_settings
global_route
detailed_route -output_drc $flow_reports/drc_route.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas -report_file $flow_reports/antenna_route.txt

save_stage 8_droute
