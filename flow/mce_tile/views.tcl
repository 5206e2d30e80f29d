# Timing view of the placed tile for one corner, for the top. Each corner is
# written in a session of its own, because with several corners loaded the fast
# view takes the slow clock-to-output. The constraints are read without their
# driving cells, which would otherwise be counted into every arc.

set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $::env(FLOW_DIR)/common/kit_views.tcl
read_lef $tech_lef
read_lef $cell_lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_db $::env(RESULTS)/5_dplace.odb

set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $::env(RESULTS)/views_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $view_sdc

set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

# With the arcs from the clear pins on, the view's reset pin carries the
# paths through the flops that it clears, and the top's reset tree is built
# for them. A view takes no exception, so the paths from the reset pin
# through a cleared flop to an output count as well.
set sta_preset_clear_arcs_enabled 1

set role [lindex [split $corner _] 0]
write_timing_model -library_name mce_tile_placed_$role $::env(RESULTS)/mce_tile_placed_$role.lib
