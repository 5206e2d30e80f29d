// Scan shift through every chain of mce_tile's netlist
`timescale 1ns / 1ps
module scan_shift_tile_tb;

  `include "chains.svh"

  localparam int WINDOW = 256;
  localparam int CYCLES = LONGEST + WINDOW;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic start = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int mismatches [CHAINS];
  int measured [CHAINS];

  always #(PERIOD / 2) clk = ~clk;

  mce_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .run       (1'b0),
    .op_valid  (1'b0),
    .op_replica(1'b0),
    .op_spin_xp('0),
    .op_spin_xm('0),
    .op_spin_yp('0),
    .op_spin_ym('0),
    .op_spin_zp('0),
    .op_spin_zm('0),
    .op_bond_xp('0),
    .op_bond_xm('0),
    .op_bond_yp('0),
    .op_bond_ym('0),
    .op_bond_zp('0),
    .op_bond_zm('0),
    .res_valid (),
    .res_spin  (),
    .cfg_wake  (1'b0),
    .cfg_valid (1'b0),
    .cfg_addr  ('0),
    .cfg_data  ('0),
    .scan_en   (1'b1),
    // Low, so that scan_en alone opens the clock gates. The tile has no
    // reset synchronizer for test_mode to bypass.
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    scan_shift_chain #(
      .LENGTH  (LENGTH[i]),
      .INVERTED(INVERTED[i]),
      .CYCLES  (CYCLES),
      .WINDOW  (WINDOW),
      .SEED    (32'h9e37_79b9 * (i + 1))
    ) u_chain (
      .clk       (clk),
      .start     (start),
      .scan_in   (scan_in[i]),
      .scan_out  (scan_out[i]),
      .done      (done[i]),
      .mismatches(mismatches[i]),
      .measured  (measured[i])
    );
  end

  `include "scan_shift_report.svh"

endmodule
