# Timing scenes of mce_top from the clock tree on: both modes at the slow and
# the fast corner, each with its own libraries

source $::env(FLOW_DIR)/common/clear_paths.tcl

set cell_libs [dict create \
  slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# The kit's banks have no -40 C view; their -55 C one stands in at the fast corner.
set bank_libs [dict create \
  slow [list $kit/sg13g2_sram/lib/${spin_master}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${bond_master}_slow_1p08V_125C.lib] \
  fast [list $kit/sg13g2_sram/lib/${spin_master}_fast_1p32V_m55C.lib $kit/sg13g2_sram/lib/${bond_master}_fast_1p32V_m55C.lib]]

set scenes {func_slow func_fast shift_slow shift_fast}

proc load_scenes {stage} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  read_lef $::env(TILE_LEF)
  set libraries {}
  foreach corner {slow fast} {
    set files [list [dict get $::cell_libs $corner] {*}[dict get $::bank_libs $corner] \
      [file dirname $::env(TILE_LIB)]/mce_tile_$corner.lib]
    foreach file $files {
      read_liberty $file
    }
    dict set libraries $corner $files
  }
  read_db $::flow_results/$stage.odb
  read_sdc -mode func $::env(FLOW_DIR)/../constraints/mce_top.func.sdc
  read_sdc -mode shift $::env(FLOW_DIR)/../constraints/mce_top.shift.sdc
  foreach scene $::scenes {
    lassign [split $scene _] mode corner
    define_scene $scene -mode $mode -liberty [dict get $libraries $corner]
  }
}

# worst setup and hold of each scene, one line each for the stage log
proc report_scenes {label} {
  foreach scene $::scenes {
    puts [format "%s %-10s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Hold margin at the registers that take the compute clock's input ports.
# The port budgets count from the mean clock arrival at the registers. In the
# flat design that mean takes in the tiles' registers, which the clock reaches
# earlier than the top's, so every input's hold at the chip boundary is
# 0.11 ns tighter at the fast corner than the top alone shows (run 008). The
# repairs here see those registers with 0.15 ns more hold uncertainty, in
# both modes. The flow alone sets it; sign-off reads the constraints as they
# are.
set flat_reference_hold 0.15
proc flat_reference_margin {} {
  set ports {}
  foreach port [get_ports {host_* scan_in*} -filter "direction == input"] {
    if {[get_full_name $port] ne "scan_in\[19\]"} {
      lappend ports $port
    }
  }
  set register_clock {}
  set block [ord::get_db_block]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![[[$block findInst $instance] getMaster] isBlock]} {
      dict set register_clock $instance [get_full_name $pin]
    }
  }
  set clock_pins {}
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock $instance]} {
      dict set clock_pins [dict get $register_clock $instance] 1
    }
  }
  set names [dict keys $clock_pins]
  if {![llength $names]} {
    error "flat_reference_margin: no register takes an input port"
  }
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $::flat_reference_hold}] [get_pins $names]
  }
  puts "flat reference: hold uncertainty [expr {0.05 + $::flat_reference_hold}] ns at [llength $names] register clock pins"
}
