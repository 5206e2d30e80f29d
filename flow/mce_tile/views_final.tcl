# Timing view of the routed tile for one corner, from its extracted parasitics

source $::env(FLOW_DIR)/common/kit_views.tcl
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set tile_folder $::env(RESULTS)

read_lef $tech_lef
read_lef $cell_lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_db $tile_folder/final.odb

# Driving cells would be counted into every arc of the view, so the
# constraints are read without them. Only this corner is loaded, because
# with several the fast view takes the slow clock-to-output.
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $tile_folder/views_final_$role.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $tile_folder/final_$role.spef

# With the arcs from the clear pins on, the view's reset pin carries the
# paths through the flops that it clears, and the top's reset tree is built
# for them. A view takes no exception, so the paths from the reset pin
# through a cleared flop to an output count as well.
set sta_preset_clear_arcs_enabled 1

write_timing_model -library_name mce_tile_$role $tile_folder/mce_tile_$role.lib

# Clock slew, in ns: the register clock pins, which the sign-off holds to its
# limit at typical, and every other input on a clock net
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set slews {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [$iterm getName]]
      set kind [expr {[dict exists $register_pins [get_full_name $pin]] ? "register" : "tree"}]
      lappend slews [list [get_property $pin slew_max] $kind [get_full_name $pin]]
    }
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set report [open $tile_folder/reports/clock_slew_$role.txt w]
foreach kind {register tree} {
  set found [lsearch -all -inline -index 1 $slews $kind]
  set line [format "%s pins at %s: %d, worst slew %.3f ns at %s" $kind $corner [llength $found] \
    [lindex $found 0 0] [lindex $found 0 2]]
  puts $line
  puts $report $line
}
foreach item [lrange $slews 0 19] {
  puts $report [format "%.3f  %-8s %s" {*}$item]
}
close $report
