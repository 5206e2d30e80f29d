# Hand-off views against the routed layouts they were written from

set step $::env(STEP)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir

# The test modes' views and their results carry the mode in their names
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {[info exists ::env(LEVEL)]} {
  set prefix [expr {$mode eq "func" ? $::env(LEVEL) : "$::env(LEVEL)_$mode"}]
}

# Ports compared between a level's timing model and its layout. In shift
# every scan port is compared, with a few functional ports that stay timed.
# Capture and at-speed compare the functional ports, and the scan ports, of
# which only the outputs are timed with scan_en low.
set probes {
  mce_top {
    inputs {host_in_valid host_in_data[0] host_in_data[63] host_out_ready reg_req reg_we reg_addr[0]
            reg_wdata[31] scan_in[0] scan_in[16] scan_in[19] rst_n rst_reg_n}
    outputs {host_in_ready host_out_valid host_out_data[0] host_out_data[63] reg_ack reg_rdata[0]
             reg_rdata[31] stat_busy stat_done stat_error scan_out[0] scan_out[19]}
  }
  mce_tile {
    inputs {cfg_valid cfg_addr[0] cfg_data[31] op_valid op_replica op_spin_xm[0] op_bond_zp[15] run
            rst_n scan_in[0]}
    outputs {res_valid res_spin[0] res_spin[15] scan_out[0] scan_out[2]}
  }
}
set shift_probes {
  mce_top {
    inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
            scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
            scan_in[17] scan_in[18] scan_in[19] host_in_data[0] reg_req rst_n rst_reg_n}
    outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
             scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] host_out_data[0] reg_ack stat_busy}
  }
  mce_tile {
    inputs {scan_in[0] scan_in[1] scan_in[2] op_valid cfg_valid rst_n}
    outputs {scan_out[0] scan_out[1] scan_out[2] res_valid}
  }
}
if {$mode eq "shift"} {
  set probes $shift_probes
}

# Ports on clk_reg, every other port is on clk
proc port_clock {port} {
  if {[string match reg_* $port] || $port in {scan_in[19] scan_out[19] rst_reg_n}} {
    return clk_reg
  }
  return clk
}

# One mode's constraints with every port at zero delay from its clock's edge
# at the clock port, and without driving cells and uncertainty, as the models
# were written. A slack then reads directly as a check or a delay.
proc read_port_constraints {sdc} {
  set sdc_in [open $sdc]
  set lines [split [read $sdc_in] "\n"]
  close $sdc_in
  set kept {}
  foreach line $lines {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command in {set_driving_cell set_clock_uncertainty source set_input_delay set_output_delay}} {
      continue
    }
    if {[string match *at_mean_arrival* $line]} {
      continue
    }
    # A test mode's view is written with scan_en, test_mode and the resets
    # held, so it has no arcs at them. Its wrapper is timed without the case
    # analysis, and a view written in another mode then shows checks at those
    # pins that the layout does not have.
    if {$::mode ne "func" && $::step eq "model" && $command eq "set_case_analysis"} {
      continue
    }
    lappend kept $line
  }
  set port_sdc $::check_dir/$::level.ports_$::step.sdc
  if {$::mode ne "func"} {
    set port_sdc $::check_dir/$::level.$::mode.ports_$::step.sdc
  }
  set sdc_out [open $port_sdc w]
  puts $sdc_out [join $kept "\n"]
  close $sdc_out
  set ::clock_tree_built 1
  read_sdc $port_sdc

  foreach port [get_ports * -filter "direction == input"] {
    set name [get_name $port]
    if {$name ni {clk clk_reg}} {
      set_input_delay 0 -clock [port_clock $name] $port
    }
  }
  foreach port [get_ports * -filter "direction == output"] {
    set_output_delay 0 -clock [port_clock [get_name $port]] $port
  }
}

# Worst slack in ns of the checks that start or end at a port, and where that
# check is a set_max_delay bound, the capture clock latency that it leaves out
proc worst_port_end {side direction port} {
  set pin [get_ports $port]
  if {$direction eq "input"} {
    set ends [sta::find_timing_paths -from $pin -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set ends [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    if {$direction eq "input" && [$end is_output_delay]} {
      continue
    }
    if {$direction eq "output" && [[$end startpoint] is_top_level_port]} {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set latency ""
      if {[$end is_path_delay] && [$end target_clk_arrival] > 0} {
        set period [get_property [get_clocks [port_clock $port]] period]
        set latency [expr {[$end target_clk_arrival] * 1e9 - $period}]
      }
      set worst [list $slack $latency]
    }
  }
  return $worst
}

# Setup and hold of each input, and the longest and shortest clock to
# output of each output, against the clock's edge at its port
proc write_port_checks {file} {
  set out [open $file w]
  foreach direction {inputs outputs} {
    foreach port [dict get $::probes $::level $direction] {
      set clock [port_clock $port]
      set period [get_property [get_clocks $clock] period]
      lassign [worst_port_end max [string trimright $direction s] $port] late late_latency
      lassign [worst_port_end min [string trimright $direction s] $port] early early_latency
      if {$direction eq "inputs"} {
        set checks [list setup [expr {$late eq "" ? "" : $period - $late}] $late_latency \
          hold [expr {$early eq "" ? "" : -$early}] $early_latency]
      } else {
        set checks [list clock_to_output_max [expr {$late eq "" ? "" : $period - $late}] $late_latency \
          clock_to_output_min $early $early_latency]
      }
      foreach {check value latency} $checks {
        puts $out [join [list $port $check $clock $value $latency] "\t"]
      }
    }
  }
  close $out
}

# Clock tree path tables of a timing view at one of its pins, as a dict of
# the slew index and the values of each kind (min, max) and edge (rise, fall)
proc tree_tables {library pin} {
  if {[info exists ::tree_table_cache($library,$pin)]} {
    return $::tree_table_cache($library,$pin)
  }
  set library_in [open $library]
  set text [read $library_in]
  close $library_in
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$library has no pin $pin"
  }
  set pin_text [string range $text $start end]
  set tables {}
  foreach kind {min max} {
    set table [string map [list @KIND@ $kind] {timing_type : @KIND@_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\((\w+)\) \{\s*values\("([^"]+)"}]
    if {![regexp $table $pin_text -> template rise_values - fall_values]} {
      error "$library has no ${kind}_clock_tree_path table at pin $pin"
    }
    set index [string map [list @TEMPLATE@ $template] {lu_table_template\(@TEMPLATE@\) \{[^\}]*index_1\("([^"]+)"}]
    regexp $index $text -> slews
    dict set tables slews [split $slews ,]
    dict set tables $kind rise [split $rise_values ,]
    dict set tables $kind fall [split $fall_values ,]
  }
  set ::tree_table_cache($library,$pin) $tables
}

# A clock tree path table of a timing view, at one slew of its clock pin
proc tree_path_delay {library pin kind slew {edge rise}} {
  set tables [tree_tables $library $pin]
  set slews [dict get $tables slews]
  set values [dict get $tables $kind $edge]
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $slews $i+1] < $slew} {incr i} {}
  set low [lindex $slews $i]
  set fraction [expr {($slew - $low) / ([lindex $slews $i+1] - $low)}]
  expr {[lindex $values $i] + $fraction * ([lindex $values $i+1] - [lindex $values $i])}
}

# Clock arrival at each rising-edge register pin. The mean is taken midway
# between early and late, which with the symmetric derates is the underated
# arrival, and the earliest early and latest late arrivals are kept beside it.
proc write_insertion_delays {file clocks tile_view} {
  set out [open $file w]
  foreach clock $clocks {
    set groups {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      switch -glob [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] {
        RM_* { set kind bank }
        mce_tile { set kind tile_pin }
        default { set kind register }
      }
      dict lappend groups $kind [list $early $late]
      if {$kind eq "tile_pin"} {
        set slew [get_property $pin slew_max_rise]
        set inside_early [tree_path_delay $tile_view clk min $slew]
        set inside_late [tree_path_delay $tile_view clk max $slew]
        dict lappend groups tile_inside [list $inside_early $inside_late]
        dict lappend groups tile_register [list [expr {$early + $inside_early}] [expr {$late + $inside_late}]]
      }
    }
    dict for {kind pairs} $groups {
      set midway [lsort -real [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]]
      set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
      set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
      set mean [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]
      puts $out [join [list $clock $kind [llength $pairs] [lindex $midway 0] $mean [lindex $midway end] \
        [expr {[lindex $midway end] - [lindex $midway 0]}] $earliest $latest] "\t"]
    }
  }
  close $out
}

# Earliest and latest clock tree delay of each edge from a clock's pin to the
# clock pins of its registers and banks, and through a tile's own view to
# the tile's registers
proc tree_extremes {clock tile_view} {
  set port [get_ports $clock]
  set extremes {}
  foreach edge {rise fall} {
    set start_early [get_property $port arrival_min_$edge]
    set start_late [get_property $port arrival_max_$edge]
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set pin_early [get_property $pin arrival_min_$edge]
      set pin_late [get_property $pin arrival_max_$edge]
      if {$pin_early eq "" || $pin_late eq ""} {
        error "no $edge arrival of $clock at [get_full_name $pin]"
      }
      set pin_early [expr {$pin_early - $start_early}]
      set pin_late [expr {$pin_late - $start_late}]
      if {[get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] eq "mce_tile"} {
        set pin_early [expr {$pin_early + [tree_path_delay $tile_view clk min [get_property $pin slew_min_$edge] $edge]}]
        set pin_late [expr {$pin_late + [tree_path_delay $tile_view clk max [get_property $pin slew_max_$edge] $edge]}]
      }
      lappend early $pin_early
      lappend late $pin_late
    }
    if {![llength $early]} {
      error "$clock reaches no register"
    }
    dict set extremes $edge [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]]
  }
  return $extremes
}

proc set_pin_slew {clock rise fall} {
  set_input_transition -rise $rise [get_ports $clock]
  set_input_transition -fall $fall [get_ports $clock]
}

# The view's clock tree path tables against the delays from its clock pins,
# at the slew that the sign-off's driving cell gives each pin and at every
# slew index of the tables. The delays are taken without derates, and also
# with them at the pin's own slew.
proc write_tree_checks {file clocks view tile_view port_slews} {
  set tables {}
  set derated {}
  foreach clock $clocks {
    dict set tables $clock [tree_tables $view $clock]
    set_pin_slew $clock {*}[dict get $port_slews $clock]
    dict set derated $clock [tree_extremes $clock $tile_view]
  }
  unset_timing_derate

  set out [open $file w]
  foreach clock $clocks {
    set slews [dict get $tables $clock slews]
    set points [list port [dict get $port_slews $clock]]
    for {set i 0} {$i < [llength $slews]} {incr i} {
      lappend points $i [list [lindex $slews $i] [lindex $slews $i]]
    }
    foreach {point pin_slews} $points {
      set_pin_slew $clock {*}$pin_slews
      set measured [tree_extremes $clock $tile_view]
      foreach edge {rise fall} slew $pin_slews {
        lassign [dict get $measured $edge] earliest latest count
        if {$point eq "port"} {
          set table_min [tree_path_delay $view $clock min $slew $edge]
          set table_max [tree_path_delay $view $clock max $slew $edge]
          lassign [dict get $derated $clock $edge] earliest_early latest_late
        } else {
          set table_min [lindex [dict get $tables $clock min $edge] $point]
          set table_max [lindex [dict get $tables $clock max $edge] $point]
          set earliest_early ""
          set latest_late ""
        }
        puts $out [join [list $clock $edge $point $slew $count $table_min $earliest $table_max $latest \
          $earliest_early $latest_late] "\t"]
      }
    }
  }
  close $out
}

# Text table with a header line and a rule under it
proc table {headings rows} {
  set widths [lmap heading $headings {string length $heading}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set lines {}
  foreach row [linsert $rows 0 $headings [lmap width $widths {string repeat - $width}]] {
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  join $lines "\n"
}

proc number {value} {
  if {$value eq ""} {
    return -
  }
  string map {-0.000 0.000} [format %.3f $value]
}

proc read_rows {file} {
  set rows_in [open $file]
  set rows [lmap line [split [string trim [read $rows_in]] "\n"] {split $line "\t"}]
  close $rows_in
  return $rows
}

switch $step {
  model {
    # Timing model alone, in a wrapper of one instance
    set level $::env(LEVEL)
    set role [lindex [split $::env(CORNER) _] 0]
    read_liberty $::env(VIEWS)/${prefix}_$role.lib
    set cell [get_lib_cells */$level]

    set scalars {}
    set bus_directions {}
    set bus_indices {}
    set pin_names {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      lappend pin_names $name
      set direction [get_property $pin direction]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict set bus_directions $base $direction
        dict lappend bus_indices $base $index
      } else {
        dict set scalars $name $direction
      }
    }
    set pins_out [open $check_dir/${prefix}_model_pins.txt w]
    puts $pins_out [join [lsort $pin_names] "\n"]
    close $pins_out

    set declarations {}
    set connections {}
    dict for {name direction} $scalars {
      lappend declarations "  $direction $name;"
      lappend connections "    .${name}(${name})"
    }
    dict for {name indices} $bus_indices {
      set indices [lsort -integer $indices]
      lappend declarations "  [dict get $bus_directions $name] \[[lindex $indices end]:[lindex $indices 0]\] $name;"
      lappend connections "    .${name}(${name})"
    }
    set wrapper $check_dir/${prefix}_wrapper.v
    set wrapper_out [open $wrapper w]
    puts $wrapper_out "module ${level}_wrapper ([join [concat [dict keys $scalars] [dict keys $bus_indices]] {, }]);"
    puts $wrapper_out [join $declarations "\n"]
    puts $wrapper_out "  $level u_view (\n[join $connections ",\n"]\n  );"
    puts $wrapper_out "endmodule"
    close $wrapper_out

    read_verilog $wrapper
    link_design ${level}_wrapper
    read_port_constraints $::env(CONSTRAINTS)/$level.$mode.sdc
    write_port_checks $check_dir/${prefix}_model_$role.tsv
  }

  routed {
    # Routed level, the top with the tiles as their views
    source $::env(FLOW_DIR)/handoff/read_level.tcl
    read_port_constraints $::env(CONSTRAINTS)/$level.$mode.sdc

    # The tile's views are written with the arcs from the clear pins on
    if {$level eq "mce_tile"} {
      set ::sta_preset_clear_arcs_enabled 1
    }
    write_port_checks $check_dir/${prefix}_routed_$role.tsv
  }

  insertion {
    # Clock insertion delay under the mode's constraints as signed off
    source $::env(FLOW_DIR)/handoff/read_level.tcl
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS)/$level.$mode.$role.sdc
    write_insertion_delays $check_dir/${prefix}_insertion_$role.tsv [lsort [lmap clock [all_clocks] {get_name $clock}]] \
      $tile_view

    # Slew at each clock pin from the sign-off's driving cell, for the tree step
    set slews_out [open $check_dir/${prefix}_port_slews_$role.tsv w]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set port [get_ports $clock]
      puts $slews_out [join [list $clock [get_property $port slew_max_rise] [get_property $port slew_max_fall]] "\t"]
    }
    close $slews_out
  }

  tree {
    # Clock tree paths from each clock pin, as the views were written: the
    # driving cells stand for the chip's clock driver, whose delay the chip
    # times itself, so they are left out and the pin gets their slew instead.
    source $::env(FLOW_DIR)/handoff/read_level.tcl
    set sdc_in [open $::env(CONSTRAINTS)/$level.$mode.$role.sdc]
    set lines [split [read $sdc_in] "\n"]
    close $sdc_in
    set tree_sdc $check_dir/${prefix}.tree_$role.sdc
    set sdc_out [open $tree_sdc w]
    puts $sdc_out [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
    close $sdc_out
    set ::clock_tree_built 1
    read_sdc $tree_sdc

    set port_slews {}
    foreach row [read_rows $check_dir/${prefix}_port_slews_$role.tsv] {
      dict set port_slews [lindex $row 0] [lrange $row 1 2]
    }
    write_tree_checks $check_dir/${prefix}_tree_$role.tsv [lsort [dict keys $port_slews]] \
      $::env(VIEWS)/${prefix}_$role.lib $tile_view $port_slews
  }

  tables {
    # Tables of the sessions above and of the top's abstract, with the faults
    set tolerance 0.010
    set faults {}
    set report {}

    # Port checks of each level and mode, model against layout
    set levels $::env(LEVELS)
    set modes $::env(MODES)
    foreach mode $modes {
      foreach level $levels {
        set name [expr {$mode eq "func" ? $level : "${level}_$mode"}]
        set label [expr {$mode eq "func" ? $level : "$level $mode"}]
        foreach role {slow fast} {
          set model [read_rows $check_dir/${name}_model_$role.tsv]
          set routed [read_rows $check_dir/${name}_routed_$role.tsv]
          set rows {}
          foreach model_row $model routed_row $routed {
            lassign $model_row port check clock model_value
            lassign $routed_row routed_port routed_check - routed_value latency
            if {"$port $check" ne "$routed_port $routed_check"} {
              lappend faults "$label $role: the model's rows and the layout's do not line up at $port $check"
              break
            }
            set routed_net [expr {$routed_value eq "" || $latency eq "" ? $routed_value : $routed_value - $latency}]
            if {$model_value eq "" && $routed_value eq ""} {
              set difference ""
              set verdict "no check"
            } elseif {$model_value eq "" || $routed_value eq ""} {
              set difference ""
              set verdict FAIL
              lappend faults "$label $role $port $check: only one side has the check"
            } else {
              set difference [expr {$model_value - $routed_net}]
              set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
              if {$verdict eq "FAIL"} {
                lappend faults "$label $role $port $check: the model is off by [number $difference] ns"
              }
            }
            lappend rows [list $port $check $clock [number $model_value] [number $routed_value] [number $latency] \
              [number $difference] $verdict]
          }
          set title "$label at $role: timing model against the routed layout, ns"
          if {$level eq "mce_top" && $role eq "fast"} {
            append title " (estimates, the banks at -55 C)"
          }
          lappend report $title "" [table {port check clock model layout "latency off" difference verdict} $rows] ""
        }
      }
    }

    # Clock insertion delay in each mode
    foreach mode $modes {
      set rows {}
      foreach level $levels {
        set name [expr {$mode eq "func" ? $level : "${level}_$mode"}]
        set label [expr {$mode eq "func" ? $level : "$level $mode"}]
        foreach role {slow fast} {
          set found {}
          foreach row [read_rows $check_dir/${name}_insertion_$role.tsv] {
            lassign $row clock kind count low mean high spread earliest latest
            dict set found $clock $kind 1
            set note [expr {$kind in {tile_inside tile_register} || ($level eq "mce_top" && $role eq "fast") ? "estimate" : ""}]
            lappend rows [list $level $role $clock $kind $count [number $low] [number $mean] [number $high] \
              [number $spread] [number $earliest] [number $latest] $note]
          }
          # The tile's registers in the top, from its pins and the routed tile alone
          if {$level eq "mce_tile" && "mce_top" in $levels} {
            set top_name [expr {$mode eq "func" ? "mce_top" : "mce_top_$mode"}]
            set tile_pin [lsearch -inline -index 1 [read_rows $check_dir/${top_name}_insertion_$role.tsv] tile_pin]
            set tile_register [lsearch -inline -index 1 [read_rows $check_dir/${name}_insertion_$role.tsv] register]
            lappend rows [list mce_top $role clk tile_register_routed [lindex $tile_register 2] \
              {*}[lmap index {3 4 5} {number [expr {[lindex $tile_pin 4] + [lindex $tile_register $index]}]}] \
              [number [lindex $tile_register 6]] \
              {*}[lmap index {7 8} {number [expr {[lindex $tile_pin $index] + [lindex $tile_register $index]}]}] estimate]
          }
          foreach clock [expr {$level eq "mce_top" ? {clk clk_reg} : {clk}}] {
            if {![dict exists $found $clock register]} {
              lappend faults "$label $role $clock: no register insertion delay"
            }
          }
        }
      }
      set title [dict get {func "Clock insertion delay from the clock port, ns"
        shift "Clock insertion delay from the clock port in scan shift, ns"
        capture "Clock insertion delay from the clock port in scan capture, ns"
        atspeed "Clock insertion delay from the clock port in at-speed test (atspeed), ns"} $mode]
      lappend report $title "" \
        [table {level corner clock sinks count min mean max spread "earliest early" "latest late" note} $rows] ""
    }

    # Clock tree path tables against the layout, at each slew index of the
    # tables and at the slew that the sign-off's driving cell gives the clock
    # pin. Between two indices a table runs straight while the delay bends,
    # so the pin's slew is allowed 5 ps and an index only 1 ps.
    set tree_tolerances {index 0.001 port 0.005}
    set worst {}
    set failed {}
    set rows {}
    foreach mode $modes {
      foreach level $levels {
        set name [expr {$mode eq "func" ? $level : "${level}_$mode"}]
        set label [expr {$mode eq "func" ? $level : "$level $mode"}]
        foreach role $::env(TREE_ROLES) {
          set file $check_dir/${name}_tree_$role.tsv
          if {![file exists $file]} {
            lappend faults "$label $role: no clock tree path check"
            continue
          }
          set checked {}
          foreach row [read_rows $file] {
            lassign $row clock edge point slew count table_min earliest table_max latest earliest_early latest_late
            dict lappend checked $clock $point
            set margin [expr {min($earliest - $table_min, $table_max - $latest)}]
            if {![dict exists $worst $level $mode $role $clock] || $margin < [dict get $worst $level $mode $role $clock]} {
              dict set worst $level $mode $role $clock $margin
            }
            set at [expr {$point eq "port" ? "the pin's slew" : "slew index $point"}]
            set tree_tolerance [dict get $tree_tolerances [expr {$point eq "port" ? "port" : "index"}]]
            if {$table_min > $earliest + $tree_tolerance} {
              lappend faults "$label $role $clock $edge: the min clock tree path [number $table_min] ns is above the earliest arrival [number $earliest] ns at $at ([number $slew] ns)"
              dict set failed $level $mode $role $clock 1
            }
            if {$table_max < $latest - $tree_tolerance} {
              lappend faults "$label $role $clock $edge: the max clock tree path [number $table_max] ns is below the latest arrival [number $latest] ns at $at ([number $slew] ns)"
              dict set failed $level $mode $role $clock 1
            }
            if {$point eq "port" && $edge eq "rise"} {
              lappend rows [list $level $mode $role $clock $count [number $slew] [number $table_min] [number $earliest] \
                [number $table_max] [number $latest] [number $earliest_early] [number $latest_late]]
            }
          }
          foreach clock [expr {$level eq "mce_top" ? {clk clk_reg} : {clk}}] {
            set points [expr {[dict exists $checked $clock] ? [lsort -unique [dict get $checked $clock]] : {}}]
            if {"port" ni $points || [llength $points] < 2} {
              lappend faults "$label $role $clock: the clock tree path check has no rows"
            }
          }
        }
      }
    }
    set rows [lmap row $rows {
      lassign $row level mode role clock
      set verdict [expr {[dict exists $failed $level $mode $role $clock] ? "FAIL" : "ok"}]
      list {*}$row [number [dict get $worst $level $mode $role $clock]] $verdict
    }]
    lappend report "Clock tree path tables against the routed layout, from the clock pin without derates, ns" "" \
      [table {level mode corner clock sinks slew "min table" earliest "max table" latest "early, derated" "late, derated" \
        "worst margin" verdict} $rows] ""

    # The test modes' models must have the functional models' pins
    foreach level $levels {
      set pins_in [open $check_dir/${level}_model_pins.txt]
      set functional_pins [string trim [read $pins_in]]
      close $pins_in
      foreach mode [lsearch -all -inline -not $modes func] {
        set pins_in [open $check_dir/${level}_${mode}_model_pins.txt]
        set pins [string trim [read $pins_in]]
        close $pins_in
        if {$pins ne $functional_pins} {
          lappend faults "$level $mode: the $mode model's pins are not the functional model's"
        }
      }
    }

    # The top's abstract, where the top is checked
    if {"mce_top" in $levels} {
      set abstract_in [open $::env(ABSTRACT)]
      set abstract [read $abstract_in]
      close $abstract_in
      regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $abstract -> width height
      set section ""
      set pins {}
      set uses {}
      set obstructions {}
      foreach line [split $abstract "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
          PIN {
            set section pin
            set pin [lindex $words 1]
            dict set uses $pin SIGNAL
          }
          OBS {
            set section obstruction
          }
          USE {
            dict set uses $pin [lindex $words 1]
          }
          LAYER {
            set layer [lindex $words 1]
          }
          RECT {
            set rectangle [lmap value [lrange $words 1 4] {expr {double($value)}}]
            if {$section eq "pin"} {
              dict lappend pins $pin [list $layer {*}$rectangle]
            } elseif {$section eq "obstruction"} {
              dict incr obstructions $layer
            }
          }
          END {
            if {[llength $words] == 1 && $section eq "obstruction"} {
              set section ""
            } elseif {$section eq "pin" && [lindex $words 1] eq $pin} {
              set section ""
            }
          }
        }
      }

      set sides {}
      set layers {}
      set signal_pins {}
      dict for {pin shapes} $pins {
        if {[dict get $uses $pin] ne "SIGNAL"} {
          continue
        }
        lappend signal_pins $pin
        lassign [lindex $shapes 0] layer x1 y1 x2 y2
        set side [expr {$y2 >= $height - 0.001 ? "N" : $y1 <= 0.001 ? "S" : $x1 <= 0.001 ? "W" : $x2 >= $width - 0.001 ? "E" : "inside"}]
        dict incr sides "$side $layer"
        dict set layers $layer 1
        if {$side eq "inside"} {
          lappend faults "abstract: pin $pin is not on the outline"
        }
        if {([string match host_* $pin] || [string match reg_* $pin]) && $side ne "N"} {
          lappend faults "abstract: pin $pin is on side $side, not on the north edge"
        }
      }
      set layer_names [lsort [dict keys $layers]]
      set rows {}
      foreach side {N E S W inside} {
        set counts [lmap layer $layer_names {expr {[dict exists $sides "$side $layer"] ? [dict get $sides "$side $layer"] : 0}}]
        if {[tcl::mathop::+ 0 {*}$counts]} {
          lappend rows [list $side {*}$counts [tcl::mathop::+ {*}$counts]]
        }
      }
      lappend report "mce_top abstract: [format %.2f $width] x [format %.2f $height] um, [llength $signal_pins] signal pins" "" \
        [table [list side {*}$layer_names all] $rows] ""

      set model_pins_in [open $check_dir/mce_top_model_pins.txt]
      set model_pins [split [string trim [read $model_pins_in]] "\n"]
      close $model_pins_in
      if {[lsort $signal_pins] ne $model_pins} {
        lappend faults "abstract: its signal pins are not the timing model's pins"
      }

      set rows {}
      dict for {pin shapes} $pins {
        if {[dict get $uses $pin] eq "SIGNAL"} {
          continue
        }
        foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
          set straps [lsearch -all -inline -index 0 $shapes $layer]
          lassign [lindex $straps 0] - x1 y1 x2 y2
          set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
          set centers [lsort -real [lmap strap $straps {
            lassign $strap - x1 y1 x2 y2
            expr {$horizontal ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}
          }]]
          set pitches [lsort -unique -real [lmap a [lrange $centers 0 end-1] b [lrange $centers 1 end] {format %.2f [expr {$b - $a}]}]]
          set along [expr {$horizontal ? "x [format %.2f $x1] to [format %.2f $x2]" : "y [format %.2f $y1] to [format %.2f $y2]"}]
          set across [expr {$horizontal ? "y" : "x"}]
          lappend rows [list $pin [dict get $uses $pin] $layer [llength $straps] \
            [expr {$horizontal ? "horizontal" : "vertical"}] [format %.2f [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]] \
            "$across [format %.2f [lindex $centers 0]] to [format %.2f [lindex $centers end]]" [join $pitches " "] $along]
        }
      }
      foreach use {POWER GROUND} {
        if {$use ni [dict values $uses]} {
          lappend faults "abstract: no [string tolower $use] pin"
        }
      }
      lappend report "mce_top supply pins" "" \
        [table {pin use layer straps direction width centers pitch extent} $rows] ""

      set rows {}
      foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        set count [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : 0}]
        lappend rows [list $layer $count]
        if {!$count && $layer ne "TopMetal2"} {
          lappend faults "abstract: no obstruction on $layer"
        }
      }
      lappend report "mce_top obstructions" "" [table {layer rectangles} $rows] ""
    }

    foreach fault $faults {
      lappend report "FAIL $fault"
    }
    set verdict [expr {[llength $faults] ? "FAIL, [llength $faults] faults" : "PASS"}]
    lappend report "views check of $::env(NAME) ($levels): $verdict"
    set report_out [open $check_dir/views_check.txt w]
    puts $report_out [join $report "\n"]
    close $report_out
    puts [join $report "\n"]
    exit [expr {[llength $faults] ? 1 : 0}]
  }
}
