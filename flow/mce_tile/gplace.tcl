# Tile global placement, scan stitching by location, design repair

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 3_scan
read_sdc $::env(SDC)
wire_estimates
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_*_16}

# The generator's state is placed in bit slices, which spread each word over
# the whole generator. Each byte of a word has its own clock gate, and the
# gate and its eight flops are placed as one group, so that its leaf wire
# stays short. Grouping whole words cut the tree further but lengthened the
# data wires by more.
set placement_groups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "u_lfg.*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set group [list [$inst getName]]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend group [[$iterm getInst] getName]
    }
  }
  lappend placement_groups $group
}
puts "generator placement groups: [llength $placement_groups]"
tool_hook placement_groups

global_placement -density 0.62 -timing_driven -routability_driven

set scan_chains {{0 clk} {1 clk} {2 clk}}
source $::env(FLOW_DIR)/common/scan_stitch.tcl
# scan_en has a whole tester period to settle, so the tree's leaves, which
# drive at most eight pins close by, are the smallest buffers. That holds the
# tile's area to that of the tree the repairs built before.
set scan_enable_cells {1 sg13g2_buf_1 2 sg13g2_buf_2}
source $::env(FLOW_DIR)/common/scan_enable_tree.tcl

estimate_parasitics -placement
repair_design
global_connect
report_design_area
source $::env(FLOW_DIR)/common/stage_gate.tcl

# Spares on a regular grid, one cluster at the centre of each cell of 2 x 5,
# so that no register is further than about 175 um from one. They come after
# the checks, because their flops have no clock on purpose. The tile's logic
# is datapath, where a fix is mostly a gate, and its utilization is held, so
# its clusters have one flop each.
set spare_flops 1
set core [[ord::get_db_block] getCoreArea]
set spare_sites {}
for {set row 0} {$row < 5} {incr row} {
  for {set column 0} {$column < 2} {incr column} {
    lappend spare_sites [list \
      [expr {[um [$core xMin]] + ($column + 0.5) * [um [$core dx]] / 2}] \
      [expr {[um [$core yMin]] + ($row + 0.5) * [um [$core dy]] / 5}]]
  }
}
source $::env(FLOW_DIR)/common/spares.tcl
global_connect
report_design_area

save_stage 4_gplace
write_verilog $flow_results/4_gplace.v
