# Center column of mce_top, north to south; the tile takes its height from it

set db [ord::get_db]
set spin [$db findMaster $spin_master]
set bond [$db findMaster $bond_master]

# Both banks have every signal pin on the long edge, which is the bottom in R0.
set spin_long [um [$spin getWidth]]
set spin_short [um [$spin getHeight]]
set bond_long [um [$bond getWidth]]
set bond_short [um [$bond getHeight]]

# across the column: corridor, two turned spin banks facing a pin channel, a
# gap between the pairs, two more, corridor. A pin channel carries about 140
# wires of its two banks to the band; at 50 and 60 um the global route
# overflowed where they leave it, so it is 70 um.
set corridor 90.0
set pin_channel 70.0
set spin_back_gap 10.0
set column_width [expr {2 * $corridor + 4 * $spin_short + 2 * $pin_channel + $spin_back_gap}]

# Down the column. Two bond banks share the 80 um channel between their pin
# edges, about 400 wires that leave it at both ends.
set north_strip 85.0
set bond_pin_channel 80.0
set bond_back_gap 12.0
set bond_spin_channel 50.0
set band 180.0
set south_strip 12.0
set north_half [expr {$north_strip + 3 * $bond_short + $bond_pin_channel + $bond_back_gap + $bond_spin_channel + $spin_long}]
set south_half [expr {$spin_long + $bond_spin_channel + 3 * $bond_short + $bond_pin_channel + $bond_back_gap + $south_strip}]
set column_height [expr {$north_half + $band + $south_half}]

# Two tiles stand on each side of the column with a channel of at most
# tile_channel between them, so a tile is half the column high, in whole rows.
set tile_channel 20.0
set row_height 3.78
set tile_height [expr {ceil(($column_height - $tile_channel) / 2.0 / $row_height) * $row_height}]

puts [format "column %.2f x %.2f um, banks %.2f x %.2f (spin) and %.2f x %.2f (bond), tile height %.2f um" \
  $column_width $column_height $spin_long $spin_short $bond_long $bond_short $tile_height]
