# Standard-cell power of the whole design over one window of a bench run

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# Typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach bank {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${bank}_typ_1p20V_25C.lib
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

with_output_to_variable annotation {report_activity_annotation}
regexp -line {^vcd\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "RESULT cells_mw %.4f annotated_pct %.1f" $cells_mw $annotated_pct]
