# Tile stages from the clock tree on: both modes at the slow and fast corners

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clear_paths.tcl

set library_folder $kit/sg13g2_stdcell/lib
set corner_libraries [dict create \
  slow $library_folder/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $library_folder/sg13g2_stdcell_fast_1p32V_m40C.lib]
set mode_constraints [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Unlike placement, the repairs here may use the delay cells, which serve
# hold. The 16x cells and the clock gates stay out.
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_*_16}

# One scene for each mode and corner. The constraints are read again once
# the tree stands, so that the port budgets follow its mean arrival.
proc load_scenes {stage} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  dict for {corner library} $::corner_libraries {
    read_liberty $library
  }
  read_db $::flow_results/$stage.odb
  read_constraints
  dict for {mode sdc} $::mode_constraints {
    dict for {corner library} $::corner_libraries {
      define_scene ${corner}_$mode -mode $mode -liberty [file rootname [file tail $library]]
    }
  }
  set_dont_use $::repair_dont_use

  # Estimates then foretell the extraction, leaf clock nets on Metal2 and
  # Metal3 included, which the flat per-layer values miss.
  set_extraction_rules_file $::extraction_rules
}

proc read_constraints {} {
  dict for {mode sdc} $::mode_constraints {
    read_sdc -mode $mode $sdc
  }
}

# setup and hold of every scene, one line each, into the log and a report
proc report_scenes {tag} {
  set report [open $::flow_reports/timing_$tag.txt w]
  set header [format "%-11s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  puts $header
  puts $report $header
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set line [format "%-11s %9.3f %10.3f %9.3f %10.3f" $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
    puts $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -scene slow_func -fields {slew cap fanout} -digits 3 > $::flow_reports/paths_$tag.txt
  report_checks -path_delay min -scene fast_func -fields {slew cap fanout} -digits 3 >> $::flow_reports/paths_$tag.txt
  report_checks -path_delay min -scene fast_shift -fields {slew cap fanout} -digits 3 >> $::flow_reports/paths_$tag.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::flow_reports/paths_$tag.txt
  report_design_area
}

# Capacity kept back from each layer for the global route. Crowding Metal2
# slows the detailed route most, and Metal5 carries the supply straps. At
# 0.5 on Metal2 a gcell or two among the generator's words, where the gated
# clock branches start, stayed a track over.
proc route_settings {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
