// Stand-in for mce_control: engine and configuration outputs come from the testbench
module mce_control
  import mce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [9:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  input  logic [7:0]  revision,

  output logic        eng_start,
  output logic [31:0] eng_sweeps,
  output logic        eng_stop,
  input  logic        eng_busy,
  input  logic [31:0] eng_sweep_count,
  input  logic        eng_stop_pending,

  output logic        xfer_start,
  output logic        xfer_dump,
  output logic        xfer_bonds,
  output logic [11:0] xfer_base,
  output logic [12:0] xfer_count,
  input  logic        xfer_busy,

  output logic [3:0]  cfg_wake,
  output logic [3:0]  cfg_valid,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_data,

  output logic        stat_busy,
  output logic        stat_done,
  output logic        stat_error
);

  assign acc_rdata = '0;

  assign eng_start = datapath_bench_pkg::eng_start;
  assign eng_sweeps = datapath_bench_pkg::eng_sweeps;
  assign eng_stop = datapath_bench_pkg::eng_stop;

  assign xfer_start = 1'b0;
  assign xfer_dump = 1'b0;
  assign xfer_bonds = 1'b0;
  assign xfer_base = '0;
  assign xfer_count = '0;

  assign cfg_wake = datapath_bench_pkg::cfg_wake;
  assign cfg_valid = datapath_bench_pkg::cfg_valid;
  assign cfg_addr = datapath_bench_pkg::cfg_addr;
  assign cfg_data = datapath_bench_pkg::cfg_data;

  assign stat_busy = eng_busy;
  assign stat_done = 1'b0;
  assign stat_error = 1'b0;

endmodule
