# Stage reports of mce_top: slack by scene, bank clocks, limits

proc bank_clock_pins {} {
  set pins {}
  foreach inst [concat [instances_of $::spin_master {u_spin_bank([0-9]+)}] [instances_of $::bond_master {u_bond_bank([0-9]+)}]] {
    foreach port {A_CLK B_CLK} {
      set iterm [$inst findITerm $port]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins "[$inst getName]/$port"
      }
    }
  }
  return $pins
}

proc report_stage {stage} {
  set file $::flow_reports/$stage.rpt
  set out [open $file w]
  foreach scene $::scenes {
    puts $out [format "%-10s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $out
  foreach scene $::scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 3 >> $file
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 3 >> $file
  }
  report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_latency -digits 3 >> $file
  report_design_area >> $file

  # Bank clocks: the read path that the skew serves, the input hold that it
  # covers at both corners, and the slew at every bank clock pin
  set banks $::flow_reports/${stage}_bank_clocks.rpt
  set bank_outputs [get_pins -of_objects [get_cells -hierarchical u_*_bank*.u_mem] -filter "direction == output"]
  set bank_inputs [get_pins -of_objects [get_cells -hierarchical u_*_bank*.u_mem] -filter "direction == input"]
  report_checks -path_delay max -scenes func_slow -through $bank_outputs -format full_clock -digits 3 > $banks
  foreach scene {func_slow func_fast} {
    report_checks -path_delay min -scenes $scene -to $bank_inputs -format full_clock -fields slew -digits 3 >> $banks
  }
  sta::redirect_file_append_begin $banks
  puts "\nSlew at the bank clock pins, fast:slow"
  foreach pin [bank_clock_pins] {
    sta::report_slews [get_pins $pin]
  }
  sta::redirect_file_end
  puts "stage $stage: [exec head -4 $file]"
}
