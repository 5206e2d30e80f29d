// Signals that the datapath testbench drives into the control and host stand-ins
package datapath_bench_pkg;

  logic eng_start = 1'b0;
  logic [31:0] eng_sweeps = '0;
  logic eng_stop = 1'b0;

  logic [3:0] cfg_wake = '0;
  logic [3:0] cfg_valid = '0;
  logic [6:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;

  logic hw_valid = 1'b0;
  logic hw_bonds = 1'b0;
  logic [11:0] hw_beat = '0;
  logic [63:0] hw_data = '0;
  logic hr_valid = 1'b0;
  logic hr_bonds = 1'b0;
  logic [11:0] hr_beat = '0;

endpackage
