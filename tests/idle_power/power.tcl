# Standard-cell power of the whole design over one window of a bench run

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

# Wires where the layout gives them
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {$::env(TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

# The top's constraints alone. The tiles take their clock from the top's
# port, and the tile's own port budgets mean nothing in a flat design.
set ::clock_tree_built $::env(CLOCK_TREES)
read_sdc constraints/mce_top.func.sdc

# Activity of the window, which the dump holds in picoseconds
read_vcd -scope mce_tb/mce_tb/dut -begin_time $::env(BEGIN_PS) -end_time $::env(END_PS) $::env(VCD)

set report $::env(REPORT)
report_activity_annotation > $report
report_power -digits 4 >> $report

# Standard cells alone: the banks and pads come off the total
with_output_to_variable table {report_power -digits 6}
foreach group {Total Macro Pad} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $table -> watts($group)]} {
    error "no $group row in the power report"
  }
}
set cells_mw [expr {($watts(Total) - $watts(Macro) - $watts(Pad)) * 1e3}]

# Standard cells by level, which must add up to the same total
foreach level [list top {*}$tiles] {
  set level_watts($level) 0.0
}
set bank_watts 0.0
foreach instance [sta::network_leaf_instances] {
  set instance_watts [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
  if {[get_property $instance ref_name] in $banks} {
    set bank_watts [expr {$bank_watts + $instance_watts}]
    continue
  }
  set level [lindex [split [get_full_name $instance] /] 0]
  if {$level ni $tiles} {
    set level top
  }
  set level_watts($level) [expr {$level_watts($level) + $instance_watts}]
}
set levels_mw 0.0
set split {}
foreach level [list top {*}$tiles] {
  set levels_mw [expr {$levels_mw + $level_watts($level) * 1e3}]
  lappend split $level [format %.4f [expr {$level_watts($level) * 1e3}]]
}
if {abs($levels_mw - $cells_mw) > 0.001 * $cells_mw} {
  error [format "the levels add up to %.4f mW, not to the %.4f mW of the standard cells" $levels_mw $cells_mw]
}
puts "LEVELS $split"
puts [format "BANKS %.4f" [expr {$bank_watts * 1e3}]]
puts "CORNER $corner"

with_output_to_variable annotation {report_activity_annotation}
regexp -line {^vcd\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "RESULT cells_mw %.4f annotated_pct %.1f" $cells_mw $annotated_pct]
