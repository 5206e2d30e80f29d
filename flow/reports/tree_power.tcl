# Clock tree power and slew of a stage database, with the testbench's activity
#
# Run in the router: DB names a stage database, ACTIVITY the sign-off's
# activity file of the same level, SDC the functional constraints, CORNER
# one of slow, typ or fast, and REPORT the file to write.

source $::env(FLOW_DIR)/common/kit_views.tcl

# The kit's fast bank views are at -55 C, the cells' at -40 C.
set corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set bank_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set corner [dict get $corners $::env(CORNER)]
read_lef $tech_lef
read_lef $cell_lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
if {[info exists ::env(TILE_LEF)]} {
  read_lef $::env(TILE_LEF)
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_liberty $::env(TILE_LIB)
  foreach master [list $spin_master $bond_master] {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $bank_corners $::env(CORNER)].lib
  }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Placement estimates, or the extraction of a routed database if SPEF names it
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  estimate_parasitics -placement
}

# Activity of the pins that the sign-off's run knew by name
# (rates per second there, per nanosecond here)
namespace eval ::so {}
proc sta::set_power_pin_activity {pin rate duty} {
  set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
}
proc sta::set_power_input_port_activity {port rate duty} {
  set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
}
source $::env(ACTIVITY)

# The file must name this netlist's registers: with other names the gated
# branches would take no activity and the tree would read far too low.
set register_count 0
set unknown {}
foreach pin [all_registers -clock_pins] {
  incr register_count
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($name)]} {
    lappend unknown $name
  }
}
if {$register_count == 0 || [llength $unknown] > 0.01 * $register_count} {
  puts "tree_power: FAIL, [llength $unknown] of $register_count register clock pins have no activity in $::env(ACTIVITY), such as [lrange $unknown 0 2]"
  exit 1
}

# Every tree cell takes the activity of the first register clock pin below
# it, since the tree builder gives the same names to other branches in each
# build, and a gated branch must not be priced at the free clock's rate.
proc sink_activity {inst depth} {
  if {$depth > 20} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set below [$load getInst]
      set name [string map {\\ {} / .} [$load getName]]
      if {[string match "clkbuf_*" [$below getName]]} {
        set found [sink_activity $below [expr {$depth + 1}]]
      } elseif {[info exists ::so::activity($name)]} {
        set found $::so::activity($name)
      } else {
        set found [sink_activity $below [expr {$depth + 1}]]
      }
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}
set priced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "clkbuf_*" [$inst getName]]} {
    continue
  }
  set activity [sink_activity $inst 0]
  if {$activity eq {}} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    sta::set_power_pin_activity $pin {*}$activity
  }
  incr priced
}

# Power by group, in mW
set groups [dict create]
foreach group {{clock tree} {clock gates} {generator state flops} {other flops} {other logic} {banks and blocks}} {
  dict set groups $group {0.0 0}
}
set masters [dict create]
set table [open [file rootname $::env(REPORT)].tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match "sg13g2_fill*" $cell] || [string match "sg13g2_decap*" $cell] || [string match "sg13g2_antenna*" $cell]} {
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} $name] $cell {*}$power] \t]
  set mw [expr {1e3 * [lindex $power 3]}]
  if {[string match "clkbuf_*" $name]} {
    set group {clock tree}
    dict incr masters $cell
  } elseif {[string match "sg13g2_*lgcp_*" $cell]} {
    set group {clock gates}
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
    set group [expr {[regexp {^u_lfg\.g_word\[\d+\]\.(word|g_byte\[\d+\]\.byte_q)\[\d+\]} $name] ? {generator state flops} : {other flops}}]
  } elseif {![string match "sg13g2_*" $cell]} {
    set group {banks and blocks}
  } else {
    set group {other logic}
  }
  lassign [dict get $groups $group] sum count
  dict set groups $group [list [expr {$sum + $mw}] [expr {$count + 1}]]
}

close $table
set report [open $::env(REPORT) w]
puts $report "corner $corner, [file tail $::env(DB)], $priced tree cells priced from their registers"
dict for {group entry} $groups {
  puts $report [format "%-22s %8.3f mW %6d cells" $group {*}$entry]
}
puts $report "tree cells: [lsort -stride 2 -index 0 $masters]"

# Worst clock slew at the flops' clock pins, at bank and block clock pins,
# and at the tree's own inputs
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[string match "sg13g2_*" [get_property [get_cells -of_objects $pin] ref_name]] ? "register" : "macro"}]
  dict set register_pins [get_full_name $pin] $kind
}
set worst [dict create register {0 none} macro {0 none} tree {0 none}]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set kind [expr {[dict exists $register_pins [get_full_name $pin]] ? [dict get $register_pins [get_full_name $pin]] : "tree"}]
    set slew [get_property $pin slew_max]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
  }
}
dict for {kind entry} $worst {
  puts $report [format "worst slew at %s pins: %.3f ns at %s" $kind {*}$entry]
}
close $report
report_clock_skew -digits 3 >> $::env(REPORT)
report_clock_latency -digits 3 >> $::env(REPORT)
puts [exec cat $::env(REPORT)]
