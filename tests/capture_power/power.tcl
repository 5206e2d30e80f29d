# Standard-cell and bank power of the whole design in each dumped window

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set banks {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Typical corner
set corner typ_1p20V_25C
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach bank $banks {
  read_liberty $kit/sg13g2_sram/lib/${bank}_${corner}.lib
}

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mce_top

# Routed wires of both levels
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# The top's functional constraints, as for the full-load figure, so that
# both are priced with the same clock slews
set ::clock_tree_built 1
read_sdc constraints/mce_top.func.sdc
puts "CORNER $corner"

# Instances by level, for the split of each window
set level_instances {}
foreach instance [sta::network_leaf_instances] {
  if {[get_property $instance ref_name] in $banks} {
    continue
  }
  set level [lindex [split [get_full_name $instance] /] 0]
  if {$level ni $tiles} {
    set level top
  }
  dict lappend level_instances $level $instance
}

# One line of the list a window: index, kind, pattern, begin and end in ns,
# the dump, and the bench's counts of open gates and clocked flops
set list [open $::env(WINDOWS)]
while {[gets $list line] >= 0} {
  lassign $line index kind pattern begin_ns end_ns vcd
  read_vcd -scope capture_power_tb/capture_power_tb/dut \
    -begin_time [expr {round($begin_ns * 1000)}] -end_time [expr {round($end_ns * 1000)}] $vcd

  with_output_to_variable table {report_power -digits 6}
  foreach group {Total Macro Pad} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $table -> watts($group)]} {
      error "window $index: no $group row in the power report"
    }
  }
  set cells_mw [expr {($watts(Total) - $watts(Macro) - $watts(Pad)) * 1e3}]
  set banks_mw [expr {$watts(Macro) * 1e3}]

  # the levels must add up to the standard cells' total
  set split {}
  set levels_mw 0.0
  foreach level [list top {*}$tiles] {
    set level_watts 0.0
    foreach instance [dict get $level_instances $level] {
      set level_watts [expr {$level_watts + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
    }
    set levels_mw [expr {$levels_mw + $level_watts * 1e3}]
    lappend split $level [format %.4f [expr {$level_watts * 1e3}]]
  }
  if {abs($levels_mw - $cells_mw) > 0.001 * $cells_mw} {
    error [format "window %d: the levels add up to %.4f mW, not to %.4f mW" $index $levels_mw $cells_mw]
  }

  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "window $index: no activity annotation"
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "POWER %d %s %d cells_mw %.4f banks_mw %.4f annotated_pct %.1f levels %s" \
    $index $kind $pattern $cells_mw $banks_mw $annotated_pct $split]
}
close $list
