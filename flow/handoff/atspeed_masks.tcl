# Registers to mask after a capture pulse and after an at-speed pattern, on
# the flat netlists of a level (the top with the tile's netlist in every tile
# instance)
#
# Run in the router with the hand-off's settings (FLOW_DIR, LEVEL, LEVEL_DIR,
# TILE_DIR, THREADS) and MASKS, the list file to write. At the top, REPORT
# holds the scan_en arrivals of capture_figures.tcl, and it is written again
# with the masks around those lines.

source $::env(FLOW_DIR)/common/kit_views.tcl
set_thread_count $::env(THREADS)
set gate_cell sg13g2_slgcp_1
set level $::env(LEVEL)

# Flat netlist
read_liberty $cell_lib
if {$level eq "mce_top"} {
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_verilog $::env(TILE_DIR)/final.v
  set level_clocks {clk clk_reg}
} else {
  set level_clocks {clk}
}
read_verilog $::env(LEVEL_DIR)/final.v
link_design $level
set ::clock_tree_built 0
read_sdc $::env(FLOW_DIR)/../constraints/$level.atspeed.sdc

# Tile pins
# A walk of the fanout stops at a tile's pin, and goes on only from the pin
# itself. Each pin is kept with the leaf pins of the net that drives it: the
# top's net for an input, the tile's own for an output.
set tiles [get_cells * -filter "ref_name == mce_tile"]
set crossings {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet [get_full_name $pin]]
    }
    if {![llength $net]} {
      continue
    }
    set driving_side [lmap leaf [get_pins -of_objects $net] {get_full_name $leaf}]
    lappend crossings $pin $driving_side
  }
}

# Pins reached from SOURCES over ARCS, with the tile pins crossed
proc walk {sources arcs} {
  set reached [dict create]
  set crossed [dict create]
  set frontier $sources
  while {[llength $frontier]} {
    foreach pin [get_fanout -from $frontier -trace_arcs $arcs] {
      dict set reached [get_full_name $pin] 1
    }
    set frontier {}
    foreach {pin driving_side} $::crossings {
      set name [get_full_name $pin]
      if {[dict exists $crossed $name]} {
        continue
      }
      foreach leaf $driving_side {
        if {[dict exists $reached $leaf]} {
          dict set crossed $name 1
          lappend frontier $pin
          break
        }
      }
    }
  }
  return [list $reached [dict keys $crossed]]
}

# A cell's pin by the port's name, found without a pattern, since the
# instance names hold brackets
proc cell_pin {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */$port [get_full_name $pin]]} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $port"
}

# Registers and gates
set flops [dict create]
foreach cell [all_registers -cells] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    dict set flops [get_full_name $cell] $cell
  }
}
set clocked [dict create]
foreach clock $level_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked $clock [get_full_name $cell] 1
  }
}

# A gate whose test enable is held at 1 is open whatever its enable does
set gates [get_cells -hierarchical * -filter "ref_name == $gate_cell"]
set following {}
foreach gate $gates {
  if {[sta::pin_sim_logic_value [cell_pin $gate SCE]] ne "1"} {
    lappend following $gate
  }
}

# Registers clocked through each gate that follows its enable, through any
# gates behind it
set behind [dict create]
foreach gate $following {
  lassign [walk [cell_pin $gate GCLK] all] reached
  dict set behind [get_full_name $gate] {}
  foreach name [dict keys $reached] {
    if {[string match */CLK $name] && ![string match */GCLK $name]} {
      dict lappend behind [get_full_name $gate] [string range $name 0 end-4]
    }
  }
}

# Sources of unknowns
# The banks are not on the chains, so their outputs are unknown after a load
# and stay so. Flops that scan_en does not reach are off the chains and hold
# what they held before the load.
set banks [get_cells -quiet -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
set bank_outputs {}
if {[llength $banks]} {
  set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]
}
lassign [walk [get_ports scan_en] all] scan_reached
set unscanned {}
set unscanned_outputs {}
dict for {name flop} $flops {
  if {![dict exists $scan_reached $name/SCE]} {
    lappend unscanned $name
    lappend unscanned_outputs [cell_pin $flop Q]
  }
}

# Registers of CLOCK that capture an unknown from what REACHED holds
proc unknown_registers {reached clock} {
  set names {}
  foreach name [dict keys $::flops] {
    if {[dict exists $::clocked $clock $name] && [dict exists $reached $name/D]} {
      lappend names $name
    }
  }
  dict for {gate registers} $::behind {
    if {[dict exists $reached $gate/GATE]} {
      foreach name $registers {
        if {[dict exists $::clocked $clock $name]} {
          lappend names $name
        }
      }
    }
  }
  lsort -unique $names
}

# Both edges of a pattern on each clock
set sources [concat $bank_outputs $unscanned_outputs]
lassign [walk $sources timing] launch_reached
set patterns [dict create]
foreach clock $level_clocks {
  set launched [unknown_registers $launch_reached $clock]

  set launched_outputs [lmap name $launched {cell_pin [dict get $flops $name] Q}]
  lassign [walk [concat $sources $launched_outputs] timing] reached crossed
  set captured [unknown_registers $reached $clock]
  dict set patterns $clock [list $launched $captured $crossed]
}

# List file for the tester: a capture pulse leaves unknown the registers
# that take one at the first edge, an at-speed pair those of the second
set masks_out [open $::env(MASKS) w]
puts $masks_out "# Registers of $level to mask on unload, by pattern and pulsed clock; written by flow/handoff/atspeed_masks.tcl"
puts $masks_out "# Unknown sources: [llength $bank_outputs] bank outputs, [llength $unscanned] flops off the chains"
foreach kind {capture atspeed} index {0 1} {
  foreach clock $level_clocks {
    puts $masks_out "pattern $kind $clock [llength [lindex [dict get $patterns $clock] $index]]"
  }
}
foreach kind {capture atspeed} index {0 1} {
  foreach clock $level_clocks {
    foreach name [lindex [dict get $patterns $clock] $index] {
      puts $masks_out "mask $kind $clock $name"
    }
  }
}
# A spare flop that an ECO has taken drives logic and stays unknown until
# it is on a chain
foreach name $unscanned output $unscanned_outputs {
  set loads [llength [get_fanout -from $output -endpoints_only -flat]]
  puts $masks_out "# off the chains: $name, [expr {$loads ? "driving $loads endpoints" : "driving nothing"}]"
}
close $masks_out
foreach clock $level_clocks {
  lassign [dict get $patterns $clock] launched captured
  puts "atspeed masks: pattern on $clock, [llength $launched] unknown after launch, [llength $captured] to mask"
}
if {$level ne "mce_top"} {
  if {![dict size [dict get $clocked clk]]} {
    puts "atspeed masks: FAIL, the flat $level has no registers on clk"
    exit 1
  }
  exit 0
}

# Report
proc instance_of {name} {
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    return $tile
  }
  return mce_top
}

proc count_by_instance {names} {
  set counts [dict create mce_top 0]
  foreach tile $::tiles {
    dict set counts [get_full_name $tile] 0
  }
  foreach name $names {
    dict incr counts [instance_of $name]
  }
  return $counts
}

set arrivals_in [open $::env(REPORT)]
set arrivals [string trim [read $arrivals_in]]
close $arrivals_in

set lines {}
lappend lines "Registers to mask after an at-speed pattern, mce_top with [llength $tiles] tiles (flat netlists)" ""
lappend lines \
  "A pattern loads the chains, lowers scan_en and gives a launch and a capture pulse on one clock." \
  "The banks are not on the chains, so their outputs are unknown throughout. A register of the" \
  "pulsed clock takes an unknown at an edge when a bank output, or the output of a register that" \
  "holds an unknown, reaches its data input (D) or the enable (GATE) of a clock gate that clocks it" \
  "and follows its enable. The launch edge gives the registers that hold an unknown after launch" \
  "(from the bank outputs), and the capture edge, from the bank outputs and those registers, the" \
  "registers to mask. Paths are traced through the tiles' pins into their netlists and out again," \
  "with the constants of the at-speed constraints (scan_en 0, test_mode 1, resets released)." \
  "Flops off the chains count as unknown from the start. Registers of the other clock keep what" \
  "was loaded." ""
lappend lines "banks: [llength $banks], bank outputs: [llength $bank_outputs]"
lappend lines "flops off the chains: [llength $unscanned]"
lappend lines "clock gates ($gate_cell): [llength $gates], following their enables: [llength $following]"
foreach clock {clk clk_reg} {
  lassign [dict get $patterns $clock] launched captured crossed
  lappend lines "" "pattern on $clock ([dict size [dict get $clocked $clock]] registers)"
  lappend lines "  unknown after launch: [llength $launched]"
  lappend lines "  to mask after capture: [llength $captured]"
  dict for {instance count} [count_by_instance $captured] {
    lappend lines [format "    %-8s %5d" $instance $count]
  }
  if {![llength $captured]} {
    lappend lines "  Nothing is masked: no path from a bank output or an unscanned flop reaches the data input" \
      "  or a followed gate enable of a register on $clock."
  }
  set groups [dict create]
  foreach name $captured {
    regsub {^u_tile\d+/} $name {} local
    regsub -all {\[\d+\]|\$_\w+$|_\d+_$} $local {} group
    dict incr groups "[instance_of $name] $group"
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key instance group
    lappend lines [format "    %5d  %-8s %s" [dict get $groups $key] $instance $group]
  }
  if {[llength $crossed]} {
    lappend lines "  tile pins that carry an unknown at the capture edge: [llength $crossed]"
    set pin_groups [dict create]
    foreach pin $crossed {
      regsub -all {\[\d+\]} $pin {} group
      dict incr pin_groups $group
    }
    foreach group [lsort [dict keys $pin_groups]] {
      lappend lines [format "    %5d  %s" [dict get $pin_groups $group] $group]
    }
  }
}

lappend lines "" "scan_en at the slow corner, from the routed top with the tiles' views" $arrivals

foreach clock {clk clk_reg} {
  lassign [dict get $patterns $clock] launched captured
  foreach instance [dict keys [count_by_instance $captured]] {
    set names [lmap name $captured {expr {[instance_of $name] eq $instance ? $name : [continue]}}]
    if {[llength $names]} {
      lappend lines "" "registers to mask after a pattern on $clock, $instance:" {*}$names
    }
  }
}

# A flat read that found no banks, tiles or registers has failed
if {![llength $banks] || ![llength $tiles] || ![dict size [dict get $clocked clk]] || $arrivals eq ""} {
  puts "atspeed masks: FAIL, the flat design has [llength $banks] banks, [llength $tiles] tiles and\
    [dict size [dict get $clocked clk]] registers on clk, and the report held [string length $arrivals] characters"
  exit 1
}

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
