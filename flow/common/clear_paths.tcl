# Paths through the clear pins
#
# The compute reset falls just after an edge, and each flop that it clears
# changes its output within that cycle. Where that output enables a clock
# gate or reaches a bank pin, it must settle before the next edge. The timer
# leaves the arcs from a clear pin to the flop's output off, so the repairs
# turn them on in functional mode, for every register. Only the paths that
# leave at an output port are cut. From the tile they end in the top's
# network band, whose valid bits the same reset clears, and the top's
# outputs are qualified by valid and acknowledge signals that it holds low.
# Sign-off keeps the arcs off and reads none of this.
proc time_clear_paths {{mode ""}} {
  set ::sta_preset_clear_arcs_enabled 1
  set clears [all_registers -async_pins]
  if {![llength $clears]} {
    return
  }
  if {$mode ne ""} {
    set_mode $mode
  }
  set_false_path -through $clears -to [all_outputs]
  puts "clear paths: [llength $clears] clear pins, paths to [llength [all_outputs]] outputs cut"
}
