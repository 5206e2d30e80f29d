# mce_tile, scan shift

# Clock
set period 40.0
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

# Scan enable is high while the chains shift, so every flop takes its scan
# input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in shift, as at the top. The tile's pin has no load.
set_case_analysis 1 [get_ports test_mode]

# The tester keeps the reset released while the chains shift. The tile's
# reset reaches its clear pins directly and would empty the chains.
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains. A quarter of the period is left outside each way for the
# top's wiring between its scan ports and our pins, which crosses the die.
set scan_budget [expr {$period / 4}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports keep their functional budgets, so that every data pin
# stays timed while the chains shift.
set operands [get_ports {op_valid op_replica op_spin_* op_bond_*}]
set_input_delay {*}$outside -max 4.0 $operands
set_input_delay {*}$outside -min 0.0 $operands

set results [get_ports {res_valid res_spin*}]
set_output_delay {*}$outside -max 4.0 $results
set_output_delay {*}$outside -min 0.0 $results

set configuration [get_ports {cfg_wake cfg_valid cfg_addr* cfg_data* run}]
set_input_delay {*}$outside -max 5.5 $configuration
set_input_delay {*}$outside -min 0.0 $configuration
