// Stand-in for mce_host: bank beats come from the testbench
module mce_host
  import mce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        host_in_valid,
  input  logic [63:0] host_in_data,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [63:0] host_out_data,
  input  logic        host_out_ready,

  input  logic        xfer_start,
  input  logic        xfer_dump,
  input  logic        xfer_bonds,
  input  logic [11:0] xfer_base,
  input  logic [12:0] xfer_count,
  output logic        xfer_busy,

  output logic        hw_valid,
  output logic        hw_bonds,
  output logic [11:0] hw_beat,
  output logic [63:0] hw_data,
  output logic        hr_valid,
  output logic        hr_bonds,
  output logic [11:0] hr_beat,
  input  logic        hr_data_valid,
  input  logic [63:0] hr_data
);

  assign host_in_ready = 1'b0;
  assign host_out_valid = 1'b0;
  assign host_out_data = '0;
  assign xfer_busy = 1'b0;

  assign hw_valid = datapath_bench_pkg::hw_valid;
  assign hw_bonds = datapath_bench_pkg::hw_bonds;
  assign hw_beat = datapath_bench_pkg::hw_beat;
  assign hw_data = datapath_bench_pkg::hw_data;
  assign hr_valid = datapath_bench_pkg::hr_valid;
  assign hr_bonds = datapath_bench_pkg::hr_bonds;
  assign hr_beat = datapath_bench_pkg::hr_beat;

endmodule
