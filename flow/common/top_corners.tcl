# Timing scenes of mce_top from the clock tree on: both modes at the slow and
# the fast corner, each with its own libraries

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
