# Routed level, with the timing views of one corner when CORNER is set

source $::env(FLOW_DIR)/common/kit_views.tcl
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set tile_dir $::env(TILE_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
if {$level eq "mce_top"} {
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_lef $tile_dir/mce_tile.lef
}

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set role [lindex [split $corner _] 0]

  # In scan shift and capture the tiles enter as their views of that mode
  set tile_view $tile_dir/mce_tile_$role.lib
  if {[info exists ::env(MODE)] && $::env(MODE) ne "func"} {
    set tile_view $tile_dir/mce_tile_$::env(MODE)_$role.lib
  }

  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  if {$level eq "mce_top"} {
    # The kit's banks have no -40 C view; their -55 C one stands in at the fast corner.
    set bank_corner [string map {m40C m55C} $corner]
    read_liberty $kit/sg13g2_sram/lib/${spin_master}_$bank_corner.lib
    read_liberty $kit/sg13g2_sram/lib/${bond_master}_$bank_corner.lib
    read_liberty $tile_view
  }
}

read_db $level_dir/final.odb
if {[info exists role]} {
  read_spef $level_dir/final_$role.spef
}
