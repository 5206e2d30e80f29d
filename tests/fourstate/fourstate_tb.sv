// Control outputs of mce_top after both resets at their minimum lengths, from an unknown start
`timescale 1ns / 1ps
module fourstate_tb;

  localparam real CLK_PERIOD = 8.5;
  localparam real REG_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 200;

  // the reset takes effect at the third rising edge of its clock after the fall
  localparam int ACTED = 3;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  real reg_phase = 3.1;

  logic host_in_ready;
  logic host_out_valid;
  logic reg_ack;
  logic stat_busy;
  logic stat_done;
  logic stat_error;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    void'($value$plusargs("reg_phase=%f", reg_phase));
    #(reg_phase);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  mce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .host_in_valid (1'b0),
    .host_in_data  (64'd0),
    .host_in_ready (host_in_ready),
    .host_out_valid(host_out_valid),
    .host_out_data (),
    .host_out_ready(1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (10'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (),
    .stat_busy     (stat_busy),
    .stat_done     (stat_done),
    .stat_error    (stat_error),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  logic [3:0] res_valid;
  assign res_valid = {dut.u_tile3.res_valid, dut.u_tile2.res_valid, dut.u_tile1.res_valid, dut.u_tile0.res_valid};

  // resets from time 0, released after their minimum lengths
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
  end
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #1 rst_reg_n = 1'b1;
  end

  // checks at every rising edge once the reset of that domain has acted
  int clk_edges = 0;
  int reg_edges = 0;
  int checked = 0;
  int unknown = 0;
  int unknown_before = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges <= ACTED && $isunknown({host_in_ready, host_out_valid, stat_busy, stat_done, stat_error, res_valid})) begin
      unknown_before++;
    end
    if (clk_edges > ACTED) begin
      checked++;
      if ($isunknown({host_in_ready, host_out_valid, stat_busy, stat_done, stat_error, res_valid})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%t clk edge %0d: host_in_ready %b host_out_valid %b stat_busy %b stat_done %b stat_error %b res_valid %b",
                   $time, clk_edges, host_in_ready, host_out_valid, stat_busy, stat_done, stat_error, res_valid);
        end
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_edges++;
    if (reg_edges <= ACTED && $isunknown(reg_ack)) begin
      unknown_before++;
    end
    if (reg_edges > ACTED) begin
      checked++;
      if ($isunknown(reg_ack)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%t clk_reg edge %0d: reg_ack %b", $time, reg_edges, reg_ack);
        end
      end
    end
  end

  initial begin
    repeat (CORE_RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    if (unknown == 0) begin
      $display("FOURSTATE PASS %0d edges checked (%0d clk, %0d clk_reg), 0 unknown, %0d unknown before the resets acted",
               checked, clk_edges - ACTED, reg_edges - ACTED, unknown_before);
    end else begin
      $display("FOURSTATE FAIL %0d of %0d edges with an unknown control output", unknown, checked);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
