# Tile power grid, with the supply pins on Metal5 for the top to join, and the abstract

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, Metal4 straps across them, Metal5 straps as the pins
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.6 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid tile -layer Metal5 -width 2.4 -pitch 40.32 -offset 10.08
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

save_stage 2_pdn

# The tile routes on every layer up to Metal5, so the abstract closes them all
# over the core. The top's vias still land on the Metal5 supply pins, which
# its grid joins by pin, and the signal pins lie in the margin outside.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
write_abstract_lef $flow_results/mce_tile_placed.lef
