# Netlist and placement-estimated parasitics of one level, from its placed DEF

source $::env(FLOW_DIR)/common/kit_views.tcl
set level $::env(LEVEL)

# Views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
if {$level eq "mce_top"} {
  read_lef $::env(TILE_LEF)
}
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_def $::env(DEF)

# Wires as the flow estimates them. No clock is defined here, so the clock
# nets are estimated like any other net.
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement -spef_file $::env(VIEWS)/$level.spef
report_parasitic_annotation
write_verilog $::env(VIEWS)/$level.v
