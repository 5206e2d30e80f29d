# mce_top, functional mode

# Clocks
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

# Scan enable is low in functional operation, so every flop takes its data
# and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the resets pass through their
# synchronizers
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival clk_reg]

# Host stream
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$compute_outside -max 3.8 $host_inputs
set_input_delay {*}$compute_outside -min 0.0 $host_inputs
set_output_delay {*}$compute_outside -max 3.8 $host_outputs
set_output_delay {*}$compute_outside -min 0.0 $host_outputs

# Status
set status [get_ports stat_*]
set_output_delay {*}$compute_outside -max 3.4 $status
set_output_delay {*}$compute_outside -min 0.0 $status

# Register port
set register_inputs [get_ports reg_* -filter "direction == input"]
set register_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$register_outside -max 8.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 8.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Scan chains, idle in this mode. Chain 19 shifts on clk_reg and the others
# on clk. Each gets a quarter of its clock's period outside.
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

# Resets
# Both resets are asynchronous at the pins, and only the first flop of
# their synchronizer samples them. The zero input delay gives the timer a
# start for the bounds below and claims nothing about the source.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]
# One compute period bounds the wire from rst_n to its synchronizer, so the
# reset still takes effect at the second or third edge
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $compute_period
# No hold check on an asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
# One register period bounds rst_reg_n in the same way
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $register_period
# No hold check on an asynchronous reset input
set_false_path -hold -from [get_ports rst_reg_n]

# Crossings between clk and clk_reg
# The clocks are asynchronous, and every crossing ends in a two-flop
# synchronizer or is held data qualified by one. The shorter period bounds
# each path, so a qualifier and its data arrive within one cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] $compute_period
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# The same bound from clk_reg into clk
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] $compute_period
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
