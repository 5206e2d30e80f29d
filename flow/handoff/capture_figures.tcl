# Registers that capture a bank's output, and the spread of scan_en, on a
# routed level in scan capture
#
# Run in the router with the hand-off's settings (FLOW_DIR, LEVEL, LEVEL_DIR,
# TILE_DIR, THREADS, CORNER) and REPORT, the file to write. Arrivals are at
# CORNER, the slow one in the hand-off.

set ::env(MODE) capture
source $::env(FLOW_DIR)/handoff/read_level.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/$level.capture.sdc
set report [open $::env(REPORT) w]

# Bank outputs
# No pattern sets what a bank drives at the capture edge, so every register
# whose data input it reaches captures an unknown
if {$level eq "mce_top"} {
  set banks [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
  puts $report "banks: [llength $banks]"
  set outputs [get_pins -of_objects $banks -filter "direction == output"]
  set groups [dict create]
  set names {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential]} {
      continue
    }
    lappend names [get_full_name $cell]
    regsub -all {\[\d+\]|\$_\w+$|_\d+_$} [get_full_name $cell] {} group
    dict incr groups $group
  }
  set names [lsort -unique $names]
  puts $report "registers that capture a bank output: [llength $names]"
  dict for {group registers} $groups {
    puts $report [format "  %5d  %s" $registers $group]
  }
  set mask_list $names
}

# scan_en
# Case analysis holds scan_en in every mode, so its own delay is read here
# with the constant taken off and the port switching at time zero
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set latest [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set kind [get_property $cell ref_name]
  if {[get_property $cell is_sequential]} {
    set kind register
  }
  if {![dict exists $latest $kind]} {
    dict set latest $kind [list 0 0.0 ""]
  }
  lassign [dict get $latest $kind] count worst worst_pin
  incr count
  foreach property {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if {$arrival ne "" && $arrival > $worst} {
      set worst $arrival
      set worst_pin [get_full_name $pin]
    }
  }
  dict set latest $kind [list $count $worst $worst_pin]
}
dict for {kind figures} $latest {
  lassign $figures count worst worst_pin
  puts $report [format "scan_en to %s: %d pins, latest arrival %.3f ns at %s" $kind $count $worst $worst_pin]
}

if {[info exists mask_list]} {
  puts $report "\nregisters to mask after a capture pulse on clk:"
  puts $report [join $mask_list "\n"]
}
close $report
