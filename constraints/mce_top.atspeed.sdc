# mce_top, at-speed capture

# Clocks
# After a load at the tester's rate, the chip's clock controller gives a
# launch and a capture pulse on clk 8.5 ns apart, or on clk_reg 20 ns apart,
# but never on both clocks in one pattern
set compute_period 8.5
set register_period 20.0
create_clock -name clk -period $compute_period [get_ports clk]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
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

# Scan enable has fallen before the launch pulse, so every flop takes its
# data and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Test mode stays high through the pattern, as in capture, and the reset
# synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n released from the first load to the last unload,
# so the clear pins never switch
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

# Functional ports keep their functional budgets, since the node chip's
# registers drive and take them at the functional periods between launch and
# capture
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

# Scan chains, idle between launch and capture, with a quarter of their
# clock's period outside as in functional mode. Chain 19 is clocked by
# clk_reg and the others by clk.
set compute_chain {}
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_name $port] ni {scan_in[19] scan_out[19]}} {
        lappend compute_chain $port
    }
}
set compute_scan_inputs [get_ports $compute_chain -filter "direction == input"]
set compute_scan_outputs [get_ports $compute_chain -filter "direction == output"]
set_input_delay {*}$compute_outside -max [expr {$compute_period / 4}] $compute_scan_inputs
set_input_delay {*}$compute_outside -min 0.0 $compute_scan_inputs
set_output_delay {*}$compute_outside -max [expr {$compute_period / 4}] $compute_scan_outputs
set_output_delay {*}$compute_outside -min 0.0 $compute_scan_outputs

set_input_delay {*}$register_outside -max [expr {$register_period / 4}] [get_ports {scan_in[19]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_outside -max [expr {$register_period / 4}] [get_ports {scan_out[19]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[19]}]

# Crossings between clk and clk_reg
# A pattern pulses one clock only, so a crossing is launched by the other
# clock's last shift edge, more than a tester period before the launch
# pulse. The functional bound stays on every path all the same.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] $compute_period
# No hold check, since the two clocks never pulse in one pattern
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# The same bound from clk_reg into clk
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] $compute_period
# No hold check, since the two clocks never pulse in one pattern
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
