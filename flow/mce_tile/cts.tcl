# Tile clock tree below the root gate, then setup and hold repair

source $::env(FLOW_DIR)/common/tile_scenes.tcl
load_scenes 5_dplace

# The result registers drive their output pins directly, and a few inputs
# (run) reach logic directly. Each of these ports gets a buffer of its own,
# which the repairs keep, so that the top sees one cell at every pin.
tool_hook port_buffers
buffer_ports -outputs -buffer_cell sg13g2_buf_4
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -buffer_name input_port -net_name input_port
      break
    }
  }
}

# The run pin's buffer keeps its size. It drives the root gate's enable, and
# an ECO that changes that enable hangs a spare cell on its net, which a
# metal-only change cannot resize.
set run_loads [get_pins -of_objects [get_nets -of_objects [get_ports run]] -filter "direction == input"]
set_dont_touch [get_cells -of_objects $run_loads]
puts "run pin buffer kept: [get_full_name [get_cells -of_objects $run_loads]]"

detailed_placement
estimate_parasitics -placement
report_scenes placed

# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. Sign-off wants 150 ps at the clock pins at typical. A tree
# built for 170 ps at the slow corner on flat wire values read 152 ps there
# once routed and extracted, so we aim at 140 ps. Only the root net gets the
# wide rule: with it on the upper levels too, the roots of the gated
# branches met where the generator's gates stand and overflowed Metal2.
clock_tree_synthesis -sink_clustering_size 8 -max_slew 0.14 -max_skew 0.15 -apply_ndr root_only
set_propagated_clock [all_clocks]
report_clock_skew -digits 3

# The port budgets count from the mean arrival of the built tree. The
# paths through the clear pins count from here on, not while the tree is
# built, because the tree builder would spend skew on them.
set ::clock_tree_built 1
read_constraints
time_clear_paths func
estimate_parasitics -placement
report_scenes tree

repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 3
report_scenes cts

save_stage 6_cts
