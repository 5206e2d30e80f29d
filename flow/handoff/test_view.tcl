# Timing view of a routed level in a test mode (MODE) at one corner

source $::env(FLOW_DIR)/handoff/read_level.tcl
set mode $::env(MODE)

# Driving cells would be counted into every arc of the view, so the mode's
# constraints are read without them, as the functional views read theirs
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $level_dir/views_${mode}_$role.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_sdc

write_timing_model -library_name ${level}_${mode}_$role $level_dir/${level}_${mode}_$role.lib
