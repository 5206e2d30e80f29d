`verilator_config

// kit models
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_stdcell/verilog/*"

// reset and clock-gate enables also appear in assertions
lint_off -rule SYNCASYNCNET

// port B read data of the spin banks is never used
lint_off -rule PINCONNECTEMPTY -file "*/rtl/mce_spin_bank.sv" -match "*B_DOUT*"

// top-level chains and the tiles' scan inputs are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mce_top.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mce_tile.sv" -match "*scan_*"

// the half bit is only used at 8 lanes
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mce_feeder.sv" -match "*result_half*"
