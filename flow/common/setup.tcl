# Kit views, run settings and stage hand-over shared by both levels

source $::env(FLOW_DIR)/common/kit_views.tcl

# run
set flow_level $::env(DESIGN)
set flow_results $::env(RESULTS)
set flow_reports $flow_results/reports
file mkdir $flow_results $flow_reports
set_thread_count $::env(PNR_THREADS)

# scan twins of the flops that synthesis may use
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Each stage reads the database of the one before and writes its own, with a DEF
# for the open tools, which can't read the router's database.
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  if {$::flow_level eq "mce_top"} {
    read_lef $::env(TILE_LEF)
  }
  read_liberty $::cell_lib
  foreach lib $::sram_libs {
    read_liberty $lib
  }
  if {$::flow_level eq "mce_top" && [file exists $::env(TILE_LIB)]} {
    read_liberty $::env(TILE_LIB)
  }
}

# Commands of the router's own stay with the tool settings, as hook files
# that a stage sources by name where the tools provide one.
set ::cts_tool_options {}
proc tool_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    uplevel 1 [list source $::env(PNR_HOOKS)/$name.tcl]
  }
}

proc load_stage {stage} {
  read_views
  read_db $::flow_results/$stage.odb
}

proc save_stage {stage} {
  write_db $::flow_results/$stage.odb
  write_def $::flow_results/$stage.def
}

proc wire_estimates {} {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# Banks and tiles are found by master and numbered from the instance name,
# which may or may not keep the wrapper's hierarchy.
proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> number]} {
      lappend found [list $number $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
