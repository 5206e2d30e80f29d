// Scan shift through every chain of mce_top's netlist, tiles included
`timescale 1ns / 1ps
module scan_shift_top_tb;

  `include "chains.svh"

  localparam int WINDOW = 256;
  localparam int CYCLES = LONGEST + WINDOW;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic start = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int mismatches [CHAINS];
  int measured [CHAINS];

  // shift clocks, the register clock a quarter period behind
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) clk_reg = ~clk_reg;
  end

  mce_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .clk_reg       (clk_reg),
    .rst_reg_n     (1'b1),
    .host_in_valid (1'b0),
    .host_in_data  (64'd0),
    .host_in_ready (),
    .host_out_valid(),
    .host_out_data (),
    .host_out_ready(1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (10'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .stat_busy     (),
    .stat_done     (),
    .stat_error    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    scan_shift_chain #(
      .LENGTH  (LENGTH[i]),
      .INVERTED(INVERTED[i]),
      .CYCLES  (CYCLES),
      .WINDOW  (WINDOW),
      .SEED    (32'h9e37_79b9 * (i + 1))
    ) u_chain (
      .clk       (REGISTER_CLOCK[i] ? clk_reg : clk),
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
