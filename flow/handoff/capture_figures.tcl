# Registers that capture a bank's output, and the spread of scan_en, on a
# routed level in scan capture or at-speed capture (MODE)
#
# Run in the router with the hand-off's settings (FLOW_DIR, LEVEL, LEVEL_DIR,
# TILE_DIR, THREADS, CORNER) and REPORT, the file to write. Arrivals are at
# CORNER, the slow one in the hand-off.

source $::env(FLOW_DIR)/handoff/read_level.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/$level.$mode.sdc
set report [open $::env(REPORT) w]

# Bank outputs
# No pattern sets what a bank drives at the capture edge, so every register
# whose data input it reaches captures an unknown. The at-speed masks take
# two edges and the tiles' netlists, and are written by atspeed_masks.tcl.
if {$level eq "mce_top" && $mode eq "capture"} {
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
# with the constant taken off and the port switching at time zero. Flops
# count as "register" and clock gates under their cell's name, since the
# gates' test enables may come from scan_en or from test_mode.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set gate_cell sg13g2_slgcp_1
set latest [dict create]
set untimed [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set kind [get_property $cell ref_name]
  if {$kind ne $gate_cell && [get_property $cell is_sequential]} {
    set kind register
  }
  set pin_name [lindex [split [get_full_name $pin] /] end]
  if {$kind in [list register $gate_cell] && $pin_name ne "SCE"} {
    append kind _$pin_name
  }
  if {![dict exists $latest $kind]} {
    dict set latest $kind [list 0 0.0 ""]
  }
  lassign [dict get $latest $kind] count worst worst_pin
  incr count
  set timed 0
  foreach property {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if {$arrival eq ""} {
      continue
    }
    set timed 1
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin [get_full_name $pin]
    }
  }
  if {!$timed} {
    dict lappend untimed $kind [get_full_name $pin]
  }
  dict set latest $kind [list $count $worst $worst_pin]
}
dict for {kind figures} $latest {
  lassign $figures count worst worst_pin
  puts $report [format "scan_en to %s: %d pins, latest arrival %.3f ns at %s" $kind $count $worst $worst_pin]
}
dict for {kind pins} $untimed {
  puts $report "scan_en to $kind: [llength $pins] pins without an arrival, such as [lindex $pins 0]"
}

# Test enables of the clock gates
# A gate whose test enable comes from scan_en follows its functional enable
# in capture and at speed, while one on test_mode is held open in test.
set gates [get_cells -hierarchical * -filter "ref_name == $gate_cell"]
unset_case_analysis [get_ports test_mode]
set from_test_mode 0
foreach pin [get_fanout -from [get_ports test_mode] -endpoints_only -flat] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $gate_cell && [string match */SCE [get_full_name $pin]]} {
    incr from_test_mode
  }
}
set from_scan_en [expr {[dict exists $latest $gate_cell] ? [lindex [dict get $latest $gate_cell] 0] : 0}]
puts $report "clock gates ($gate_cell): [llength $gates], test enable (SCE) from scan_en $from_scan_en, from test_mode $from_test_mode"

if {$level eq "mce_tile" && $mode eq "atspeed"} {
  puts $report "registers to mask after an at-speed pattern: in mce_top.atspeed.txt, for each tile instance"
}
# The tester's lists also count the flops off the chains, which an ECO may
# wire in, so they are written by atspeed_masks.tcl alone
if {[info exists mask_list]} {
  puts $report "registers to mask: in $level.masks.txt, by pattern and clock, with the flops off the chains as sources too"
  puts $report "\nregisters that capture a bank output:"
  puts $report [join $mask_list "\n"]
}
close $report
