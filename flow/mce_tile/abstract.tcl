# Abstract of the routed tile for the top, supply pins on Metal5

source $::env(FLOW_DIR)/common/kit_views.tcl
read_lef $tech_lef
read_lef $cell_lef
read_db $::env(RESULTS)/final.odb

# The tile routes on every layer up to Metal5, so the abstract closes them
# all over the core, as the placed abstract did. The top's vias still land
# on the Metal5 supply pins, and the signal pins lie in the margin outside.
# The blockages go into this session only, never into the final database.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
write_abstract_lef $::env(RESULTS)/mce_tile.lef
