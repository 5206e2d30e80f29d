# scan_en against both clocks, flat, at one corner: the tester changes it
# CHANGE_AFTER_NS after the last rising edge and CHANGE_BEFORE_NS before the
# next, and every scan enable, clock gate test enable and bank enable must
# take the change between those edges

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
foreach bank {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${bank}_$::env(SRAM_CORNER).lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mce_top
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# The tester's clocks, as in shift and capture, with test_mode and the
# resets held. scan_en changes against each clock, the latest
# CHANGE_BEFORE_NS before a rising edge and the earliest CHANGE_AFTER_NS
# after the one before, and each pin is judged against its own clock only.
set period 40.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name clk_reg -period $period [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_reg_n]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set before $::env(CHANGE_BEFORE_NS)
set after $::env(CHANGE_AFTER_NS)
set_false_path -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -from [get_clocks clk_reg] -to [get_clocks clk]

# Endpoints by kind: a flop's scan enable, a clock gate's test enable, a
# bank pin, or anything else
proc endpoint_kind {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match sg13g2_sdf* $cell] && $name eq "SCE"} {
    return flop
  }
  if {$cell eq "sg13g2_slgcp_1" && $name eq "SCE"} {
    return gate
  }
  if {[string match RM_IHPSG13_* $cell]} {
    return bank
  }
  return other
}

set report [open $::env(REPORT) w]
set failed 0
# The timer keeps an input's earliest change below its latest, so the two
# sides are timed one after the other, each with its own change time
foreach side {max min} {
  set change [expr {$side eq "max" ? $period - $before : $after}]
  unset_input_delay [get_ports scan_en]
  set_input_delay -clock clk $change [get_ports scan_en]
  set_input_delay -clock clk_reg $change -add_delay [get_ports scan_en]
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count [dict create flop 0 gate 0 bank 0 other 0]
  array unset seen
  foreach path $paths {
    set pin [get_property $path endpoint]
    set kind [endpoint_kind $pin]
    if {[info exists seen([get_full_name $pin])]} {
      error "scan enable: two paths end at [get_full_name $pin]"
    }
    set seen([get_full_name $pin]) 1
    set slack [get_property $path slack]
    set arrival [expr {[get_property $path arrival] - $change}]
    dict incr count $kind
    if {![info exists worst($side,$kind)] || $slack < [lindex $worst($side,$kind) 0]} {
      set worst($side,$kind) [list $slack [get_full_name $pin]]
    }
    if {$side eq "max" && (![info exists delay($kind)] || $arrival > [lindex $delay($kind) 0])} {
      set delay($kind) [list $arrival [get_full_name $pin]]
    }
    if {$side eq "min" && (![info exists early($kind)] || $arrival < [lindex $early($kind) 0])} {
      set early($kind) [list $arrival [get_full_name $pin]]
    }
  }
  dict for {kind number} $count {
    if {$number == 0} {
      continue
    }
    lassign $worst($side,$kind) slack pin
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$side eq "max"} {
      set figure [format "latest arrival %.3f ns at %s" {*}$delay($kind)]
    } else {
      set figure [format "earliest arrival %.3f ns at %s" {*}$early($kind)]
    }
    puts $report [format "%-5s %-6s %6d pins  worst slack %8.3f ns at %s; %s" $check $kind $number $slack $pin $figure]
    if {$slack < 0} {
      set failed 1
    }
  }
  puts "COUNT $side [dict get $count flop] [dict get $count gate] [dict get $count bank] [dict get $count other]"
}
close $report
puts "RESULT failed $failed"
