// Testbench of mce_top with a probe on each tile's root clock and on every clock gate
module clock_stop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  mce_tb bench ();

  bind mce_clock_gate clock_gate_probe u_gate_probe (
    .clk   (clk),
    .enable(enable),
    .gclk  (gclk)
  );

  final $display("CLOCK_GATES probes %0d stray_edges %0d", clock_gate_probe_pkg::probes, clock_gate_probe_pkg::strays);

  clock_stop_probe #(.TILE(0)) u_probe0 (
    .clk      (bench.dut.u_tile0.clk),
    .root_clk (bench.dut.u_tile0.root_clk),
    .run      (bench.dut.u_tile0.run),
    .cfg_wake (bench.dut.u_tile0.cfg_wake),
    .cfg_valid(bench.dut.u_tile0.cfg_valid),
    .scan_en  (bench.dut.u_tile0.scan_en),
    .test_mode(bench.dut.u_tile0.test_mode)
  );

  clock_stop_probe #(.TILE(1)) u_probe1 (
    .clk      (bench.dut.u_tile1.clk),
    .root_clk (bench.dut.u_tile1.root_clk),
    .run      (bench.dut.u_tile1.run),
    .cfg_wake (bench.dut.u_tile1.cfg_wake),
    .cfg_valid(bench.dut.u_tile1.cfg_valid),
    .scan_en  (bench.dut.u_tile1.scan_en),
    .test_mode(bench.dut.u_tile1.test_mode)
  );

  clock_stop_probe #(.TILE(2)) u_probe2 (
    .clk      (bench.dut.u_tile2.clk),
    .root_clk (bench.dut.u_tile2.root_clk),
    .run      (bench.dut.u_tile2.run),
    .cfg_wake (bench.dut.u_tile2.cfg_wake),
    .cfg_valid(bench.dut.u_tile2.cfg_valid),
    .scan_en  (bench.dut.u_tile2.scan_en),
    .test_mode(bench.dut.u_tile2.test_mode)
  );

  clock_stop_probe #(.TILE(3)) u_probe3 (
    .clk      (bench.dut.u_tile3.clk),
    .root_clk (bench.dut.u_tile3.root_clk),
    .run      (bench.dut.u_tile3.run),
    .cfg_wake (bench.dut.u_tile3.cfg_wake),
    .cfg_valid(bench.dut.u_tile3.cfg_valid),
    .scan_en  (bench.dut.u_tile3.scan_en),
    .test_mode(bench.dut.u_tile3.test_mode)
  );

endmodule
