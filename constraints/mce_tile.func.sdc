# mce_tile, functional mode

# Clock
set period 8.5
create_clock -name clk -period $period [get_ports clk]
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
# Test mode is low in functional operation. The tile's pin has no load.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# One cycle leaves 8.24 ns after the setup uncertainty, and each budget
# below splits it between the top's wiring (the delay outside) and ours.

# Operands leave the network band's registers at edge 4 and are captured at
# our pin edge at edge 5. The top gets 4.0 ns for its register, the haul
# across the channel and its port skew. We keep 4.24 ns for the input buffer
# and the wire to a register that sits at the pin edge.
set operands [get_ports {op_valid op_replica op_spin_* op_bond_*}]
set_input_delay {*}$outside -max 4.0 $operands
set_input_delay {*}$outside -min 0.0 $operands

# Results leave our compare registers at edge 7 and are captured in the band
# at edge 8. We keep 4.24 ns to reach the pin edge from anywhere in the
# tile, and the top gets 4.0 ns for the wire into the band.
set results [get_ports {res_valid res_spin*}]
set_output_delay {*}$outside -max 4.0 $results
set_output_delay {*}$outside -min 0.0 $results

# Configuration writes come from the control in the north strip and run
# from the sequencer, so they cross most of the die. They get 5.5 ns
# outside, which leaves 2.74 ns for the configuration registers and for the
# root gate enable, whose clock pin is reached ahead of the registers.
set configuration [get_ports {cfg_wake cfg_valid cfg_addr* cfg_data* run}]
set_input_delay {*}$outside -max 5.5 $configuration
set_input_delay {*}$outside -min 0.0 $configuration

# The compute reset comes from the top's synchronizer and its buffer tree.
# The flops that it clears enable the generator's clock gates, so the tile
# needs the cleared enables settled before the next edge. The top gets 3.0 ns
# and the tile 5.24 ns, of which the gates' enable tree takes most.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan chains, idle in this mode
set scan_budget [expr {$period / 4}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
