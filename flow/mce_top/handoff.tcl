# Hand-off views of the routed top for the node chip: the abstract, and a
# timing view for one corner from its extracted parasitics

source $::env(FLOW_DIR)/common/kit_views.tcl
set results $::env(RESULTS)
set tile_folder $::env(TILE_DIR)
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_lef $tile_folder/mce_tile.lef

# The kit's banks have no -40 C view; their -55 C one stands in at the fast corner.
set bank_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${spin_master}_$bank_corner.lib
read_liberty $kit/sg13g2_sram/lib/${bond_master}_$bank_corner.lib
read_liberty $tile_folder/mce_tile_$role.lib
read_db $results/final.odb

# The abstract is written once, with the slow session
if {$role eq "slow"} {
  write_abstract_lef $results/mce_top.lef
}

# Driving cells would be counted into every arc of the view, so the
# constraints are read without them. Only this corner is loaded, because with
# several the fast view takes the slow clock-to-output.
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $results/views_$role.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $results/final_$role.spef

write_timing_model -library_name mce_top_$role $results/mce_top_$role.lib
