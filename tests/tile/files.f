rtl/mce_pkg.sv
tb/cells/sg13g2_slgcp_1.v
rtl/mce_clock_gate.sv
rtl/mce_lfg.sv
rtl/mce_tile_thresholds.sv
rtl/mce_tile_lane.sv
rtl/mce_tile.sv
tests/tile/mce_tile_tb.sv
