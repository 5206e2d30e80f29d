// Update tile. Each update brings the six neighbor spins and bonds of LANES
// sites, counts the satisfied terms, and compares each lane's random word with
// the threshold of that count for the update's replica. The generator advances
// once per update, at the edge that registers the counts, so the compare one
// cycle later sees the LANES new words. Results leave two edges after the
// operands are captured.
module mce_tile
  import mce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,

  input  logic                   op_valid,
  input  logic                   op_replica,
  input  logic [LANES-1:0]       op_spin_xp,
  input  logic [LANES-1:0]       op_spin_xm,
  input  logic [LANES-1:0]       op_spin_yp,
  input  logic [LANES-1:0]       op_spin_ym,
  input  logic [LANES-1:0]       op_spin_zp,
  input  logic [LANES-1:0]       op_spin_zm,
  input  logic [LANES-1:0]       op_bond_xp,
  input  logic [LANES-1:0]       op_bond_xm,
  input  logic [LANES-1:0]       op_bond_yp,
  input  logic [LANES-1:0]       op_bond_ym,
  input  logic [LANES-1:0]       op_bond_zp,
  input  logic [LANES-1:0]       op_bond_zm,
  output logic                   res_valid,
  output logic [LANES-1:0]       res_spin,

  input  logic                   cfg_wake,
  input  logic                   cfg_valid,
  input  logic [6:0]             cfg_addr,
  input  logic [31:0]            cfg_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic config_wake;
  logic root_clk;
  logic config_valid;
  logic [6:0] config_addr;
  logic [31:0] config_data;
  logic operand_valid;
  logic operand_replica;
  logic count_valid;
  logic count_replica;
  logic [6:0][31:0] threshold;
  logic [LANES-1:0][31:0] random;

  // chains stitched after placement
  assign scan_out = '0;

  // cfg_wake comes a cycle ahead of cfg_valid, so we register it on the free
  // clock to hold the root gate open for the edge that captures cfg_valid.
  // The registered cfg_valid then keeps it open for the word write.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      config_wake <= 1'b0;
    else
      config_wake <= cfg_wake;

  mce_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (run || config_wake || config_valid),
    .test_enable(scan_en),
    .gclk       (root_clk)
  );

  // configuration registers
  always_ff @(posedge root_clk or negedge rst_n)
    if (!rst_n)
      config_valid <= 1'b0;
    else
      config_valid <= cfg_valid;

  // Address and data are read only while config_valid is high, so they load
  // only with a write.
  logic config_clk;

  mce_clock_gate u_config_gate (
    .clk        (root_clk),
    .enable     (cfg_valid),
    .test_enable(scan_en),
    .gclk       (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_addr <= cfg_addr;
    config_data <= cfg_data;
  end

  // pipeline valid and replica
  always_ff @(posedge root_clk or negedge rst_n)
    if (!rst_n) begin
      operand_valid <= 1'b0;
      count_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      operand_valid <= op_valid;
      count_valid <= operand_valid;
      res_valid <= count_valid;
    end

  always_ff @(posedge root_clk) begin
    operand_replica <= op_replica;
    count_replica <= operand_replica;
  end

  // threshold tables
  mce_tile_thresholds u_thresholds (
    .clk        (root_clk),
    .scan_en    (scan_en),
    .write_valid(config_valid && !config_addr[6]),
    .write_index(config_addr[3:0]),
    .write_data (config_data),
    .replica    (count_replica),
    .threshold  (threshold)
  );

  // generator
  mce_lfg u_lfg (
    .clk       (root_clk),
    .scan_en   (scan_en),
    .advance   (operand_valid),
    .seed_valid(config_valid && config_addr[6]),
    .seed_index(config_addr[5:0]),
    .seed_data (config_data),
    .lane_word (random)
  );

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mce_tile_lane u_lane (
      .clk      (root_clk),
      .spin_in  ({op_spin_zm[i], op_spin_zp[i], op_spin_ym[i], op_spin_yp[i], op_spin_xm[i], op_spin_xp[i]}),
      .bond_in  ({op_bond_zm[i], op_bond_zp[i], op_bond_ym[i], op_bond_yp[i], op_bond_xm[i], op_bond_xp[i]}),
      .threshold(threshold),
      .random   (random[i]),
      .spin_out (res_spin[i])
    );
  end

`ifndef SYNTHESIS
  // The checks start at the first falling edge of the reset, because a
  // random start state breaks every invariant until the reset has acted.
  bit checks_armed = 1'b0;

  always @(negedge rst_n)
    checks_armed <= 1'b1;

  // port rules
  op_valid_needs_run: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) op_valid |-> run);

  cfg_valid_needs_wake: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) cfg_valid |-> config_wake);

  // run must outlast the pipeline, or a valid bit is frozen behind the root gate
  pipeline_empty_when_stopped: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !run |-> !(operand_valid || count_valid || res_valid));

  // A seed write during an update would leave the other words shifted
  seed_write_not_in_update: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(operand_valid && config_valid && config_addr[6]));
`endif

endmodule
