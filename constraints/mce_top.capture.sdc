# mce_top, scan capture

# Clocks
# Between a load and an unload of the chains the tester gives one capture
# pulse, on clk or on clk_reg but never on both, at its own 25 MHz
set period 40.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name clk_reg -period $period [get_ports clk_reg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable is low in the capture cycle, so every flop takes its data and
# every clock gate follows its enable. A register behind a closed gate holds.
set_case_analysis 0 [get_ports scan_en]
# Test mode stays high, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n released through load, capture and unload, as in
# shift, so the clear pins never switch
set_case_analysis 1 [get_ports rst_n]
# rst_reg_n is held released in the same way
set_case_analysis 1 [get_ports rst_reg_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival clk_reg]

# Scan chains keep the shift budgets. Chain 19 is clocked by clk_reg and
# the others by clk.
set scan_budget [expr {$period / 4}]
set compute_chain {}
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_name $port] ni {scan_in[19] scan_out[19]}} {
        lappend compute_chain $port
    }
}
set compute_scan_inputs [get_ports $compute_chain -filter "direction == input"]
set compute_scan_outputs [get_ports $compute_chain -filter "direction == output"]
set_input_delay {*}$compute_outside -max $scan_budget $compute_scan_inputs
set_input_delay {*}$compute_outside -min 0.0 $compute_scan_inputs
set_output_delay {*}$compute_outside -max $scan_budget $compute_scan_outputs
set_output_delay {*}$compute_outside -min 0.0 $compute_scan_outputs

set_input_delay {*}$register_outside -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_outside -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[19]}]

# Functional ports keep their functional budgets, as in shift. In the node
# chip's capture cycle they come from and go to its own scan registers on
# the same tester clocks.
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$compute_outside -max 3.8 $host_inputs
set_input_delay {*}$compute_outside -min 0.0 $host_inputs
set_output_delay {*}$compute_outside -max 3.8 $host_outputs
set_output_delay {*}$compute_outside -min 0.0 $host_outputs

set status [get_ports stat_*]
set_output_delay {*}$compute_outside -max 3.4 $status
set_output_delay {*}$compute_outside -min 0.0 $status

set register_inputs [get_ports reg_* -filter "direction == input"]
set register_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$register_outside -max 8.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 8.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Crossings between clk and clk_reg
# A capture cycle pulses one clock only, so a crossing is launched by the
# other clock's last shift edge and taken at least one tester period later.
# Half the period bounds each path, and the other half covers the difference
# of the two trees' insertion delays.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] [expr {$period / 2}]
# No hold check, since the two clocks never capture in one cycle
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# The same bound from clk_reg into clk
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] [expr {$period / 2}]
# No hold check, since the two clocks never capture in one cycle
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
