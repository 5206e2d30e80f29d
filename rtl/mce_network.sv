// Neighbor network in the band between the bank rows. For each replica and
// plane it keeps rows y - 1 and y in a row window, so an update brings only
// row y + 1 of its four planes and row y of the two edge planes. At the
// operand edge the center row is rotated for the x neighbors, the y and z
// neighbors are taken from the windows and the hauled rows, and each tile's
// operand registers are loaded with its bonds. Results come back one edge
// after they leave the tile, with the slot's write-back address.
module mce_network
  import mce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  eng_busy,

  input  logic                                  slot_valid,
  input  logic                                  slot_update,
  input  logic                                  slot_replica,
  input  logic                                  slot_half,
  input  logic                                  slot_color,
  input  logic [2:0]                            slot_group,
  input  logic [4:0]                            slot_row,

  input  logic [SPIN_BANKS-1:0][15:0]           spin_haul,
  input  logic [BOND_BANKS-1:0][BOND_BITS-1:0]  bond_haul,

  output logic [TILES-1:0]                      op_valid,
  output logic [TILES-1:0]                      op_replica,
  output logic [TILES-1:0][LANES-1:0]           op_spin_xp,
  output logic [TILES-1:0][LANES-1:0]           op_spin_xm,
  output logic [TILES-1:0][LANES-1:0]           op_spin_yp,
  output logic [TILES-1:0][LANES-1:0]           op_spin_ym,
  output logic [TILES-1:0][LANES-1:0]           op_spin_zp,
  output logic [TILES-1:0][LANES-1:0]           op_spin_zm,
  output logic [TILES-1:0][LANES-1:0]           op_bond_xp,
  output logic [TILES-1:0][LANES-1:0]           op_bond_xm,
  output logic [TILES-1:0][LANES-1:0]           op_bond_yp,
  output logic [TILES-1:0][LANES-1:0]           op_bond_ym,
  output logic [TILES-1:0][LANES-1:0]           op_bond_zp,
  output logic [TILES-1:0][LANES-1:0]           op_bond_zm,
  input  logic [TILES-1:0]                      res_valid,
  input  logic [TILES-1:0][LANES-1:0]           res_spin,

  output logic                                  result_valid,
  output logic                                  result_replica,
  output logic                                  result_color,
  output logic [2:0]                            result_group,
  output logic [4:0]                            result_row,
  output logic                                  result_half,
  output logic [TILES-1:0][LANES-1:0]           result_spin
);

  // edges 0 to 3 carry every slot, edges 4 to 8 only updates
  localparam int SLOT_STAGES = 4;
  localparam int WRITE_STAGES = 5;

  typedef struct packed {
    logic       update;
    logic       replica;
    logic       color;
    logic [2:0] group;
    logic [4:0] row;
  } slot_tag_t;

  typedef struct packed {
    logic       replica;
    logic       color;
    logic [2:0] group;
    logic [4:0] row;
  } write_tag_t;

  logic valid_clk;
  logic [SLOT_STAGES:0] slot_valid_chain;
  slot_tag_t [SLOT_STAGES:0] slot_tag_chain;
  logic [SLOT_STAGES:0] slot_half_chain;
  logic [WRITE_STAGES:0] write_valid_chain;
  write_tag_t [WRITE_STAGES:0] write_tag_chain;
  logic [WRITE_STAGES:0] write_half_chain;

  // Index k of a slot chain is the register of edge k - 1, so index 0 is the
  // sequencer's slot register. Index k of a write-back chain is the register
  // of edge k + 3, and index 0 its input at the operand edge.
  assign slot_valid_chain[0] = slot_valid;
  assign slot_tag_chain[0] = '{
    update:  slot_update,
    replica: slot_replica,
    color:   slot_color,
    group:   slot_group,
    row:     slot_row
  };
  assign slot_half_chain[0] = slot_half;

  // valid bits
  mce_clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (eng_busy),
    .test_enable(scan_en),
    .gclk       (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_chain[SLOT_STAGES:1] <= '0;
      write_valid_chain[WRITE_STAGES:1] <= '0;
      op_valid <= '0;
    end else begin
      slot_valid_chain[SLOT_STAGES:1] <= slot_valid_chain[SLOT_STAGES-1:0];
      write_valid_chain[WRITE_STAGES:1] <= write_valid_chain[WRITE_STAGES-1:0];
      op_valid <= {TILES{write_valid_chain[0]}};
    end
  end

  // slot tags, edges 0 to 3
  for (genvar k = 1; k <= SLOT_STAGES; k++) begin : g_slot_stage
    logic stage_clk;

    mce_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_valid_chain[k-1]),
      .test_enable(scan_en),
      .gclk       (stage_clk)
    );

    slot_tag_t tag_q;

    always_ff @(posedge stage_clk) begin
      tag_q <= slot_tag_chain[k-1];
    end

    assign slot_tag_chain[k] = tag_q;

    if (HALVES > 1) begin : g_half
      logic half_q;

      always_ff @(posedge stage_clk) begin
        half_q <= slot_half_chain[k-1];
      end

      assign slot_half_chain[k] = half_q;
    end else begin : g_whole
      assign slot_half_chain[k] = 1'b0;
    end
  end

  // operand edge
  slot_tag_t tag;
  logic half;
  logic last_half;
  logic group_odd;

  assign tag = slot_tag_chain[SLOT_STAGES];
  assign half = slot_half_chain[SLOT_STAGES];
  assign last_half = (HALVES == 1) || half;
  assign group_odd = tag.group[0];
  assign write_valid_chain[0] = slot_valid_chain[SLOT_STAGES] && tag.update;
  assign write_tag_chain[0] = '{
    replica: tag.replica,
    color:   tag.color,
    group:   tag.group,
    row:     tag.row
  };
  assign write_half_chain[0] = half;

  // Rows arriving from the banks. Plane 4g + t is in bank 4(g mod 2) + t,
  // plane 4g - 1 in bank 7 or 3, plane 4g + 4 in bank 4 or 0.
  logic [TILES-1:0][15:0] arriving;
  logic [15:0] minus_row;
  logic [15:0] plus_row;

  for (genvar t = 0; t < TILES; t++) begin : g_arriving
    assign arriving[t] = group_odd ? spin_haul[4+t] : spin_haul[t];
  end

  assign minus_row = group_odd ? spin_haul[3] : spin_haul[7];
  assign plus_row = group_odd ? spin_haul[0] : spin_haul[4];

  // row windows, rows y and y - 1 per replica and plane
  logic [1:0][TILES-1:0][15:0] window_row;
  logic [1:0][TILES-1:0][15:0] window_previous;

  // Each plane's window has its own gate, since the four planes' windows lie
  // apart across the band.
  for (genvar r = 0; r < 2; r++) begin : g_window
    localparam logic REPLICA = 1'(r);

    for (genvar t = 0; t < TILES; t++) begin : g_plane
      logic window_clk;
      logic [15:0] row_q;
      logic [15:0] previous_q;

      mce_clock_gate u_gate (
        .clk        (clk),
        .enable     (slot_valid_chain[SLOT_STAGES] && tag.replica == REPLICA && (!tag.update || last_half)),
        .test_enable(scan_en),
        .gclk       (window_clk)
      );

      always_ff @(posedge window_clk) begin
        previous_q <= row_q;
        row_q <= arriving[t];
      end

      assign window_row[r][t] = row_q;
      assign window_previous[r][t] = previous_q;
    end
  end

  // rows of the slot's replica
  logic [TILES-1:0][15:0] center;
  logic [TILES-1:0][15:0] below;

  assign center = tag.replica ? window_row[1] : window_row[0];
  assign below = tag.replica ? window_previous[1] : window_previous[0];

  // operands per tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic parity;
    logic [15:0] x_plus;
    logic [15:0] x_minus;
    logic [15:0] z_plus;
    logic [15:0] z_minus;
    logic [6*16-1:0] spins;
    logic [6*16-1:0] bonds;
    logic [6*LANES-1:0] spin_lanes;
    logic [6*LANES-1:0] bond_lanes;
    logic replica_q;
    logic [6*LANES-1:0] spin_q;
    logic [6*LANES-1:0] bond_q;

    // Lane i is the site x = 2i + parity. Its x neighbors in the other
    // color's word are bits i and i - 1 (parity 0) or i + 1 and i (parity 1).
    assign parity = tag.color ^ tag.row[0] ^ 1'(t % 2);
    assign x_plus = parity ? {center[t][0], center[t][15:1]} : center[t];
    assign x_minus = parity ? center[t] : {center[t][14:0], center[t][15]};

    if (t == 0) begin : g_minus_edge
      assign z_minus = minus_row;
    end else begin : g_minus_inner
      assign z_minus = center[t-1];
    end

    if (t == TILES - 1) begin : g_plus_edge
      assign z_plus = plus_row;
    end else begin : g_plus_inner
      assign z_plus = center[t+1];
    end

    assign spins = {x_plus, x_minus, arriving[t], below[t], z_plus, z_minus};
    assign bonds = {
      bond_haul[0][16*t +: 16],
      bond_haul[1][16*t +: 16],
      bond_haul[2][16*t +: 16],
      bond_haul[3][16*t +: 16],
      bond_haul[4][16*t +: 16],
      bond_haul[5][16*t +: 16]
    };

    // lanes of the slot's half
    for (genvar d = 0; d < 6; d++) begin : g_direction
      if (HALVES > 1) begin : g_half
        assign spin_lanes[LANES*d +: LANES] = half ? spins[16*d+LANES +: LANES] : spins[16*d +: LANES];
        assign bond_lanes[LANES*d +: LANES] = half ? bonds[16*d+LANES +: LANES] : bonds[16*d +: LANES];
      end else begin : g_whole
        assign spin_lanes[LANES*d +: LANES] = spins[16*d +: LANES];
        assign bond_lanes[LANES*d +: LANES] = bonds[16*d +: LANES];
      end
    end

    // Operand registers, with gates for each direction, whose registers lie
    // together while a tile's operands spread over the band's end. A row's
    // bonds serve both replicas, so at 16 lanes they load with replica 0 and
    // stay for replica 1. At 8 lanes each half has its own.
    for (genvar d = 0; d < 6; d++) begin : g_operand
      logic spin_clk;
      logic bond_clk;

      mce_clock_gate u_spin_gate (
        .clk        (clk),
        .enable     (write_valid_chain[0]),
        .test_enable(scan_en),
        .gclk       (spin_clk)
      );

      mce_clock_gate u_bond_gate (
        .clk        (clk),
        .enable     (write_valid_chain[0] && (HALVES > 1 || !tag.replica)),
        .test_enable(scan_en),
        .gclk       (bond_clk)
      );

      logic [LANES-1:0] spin_direction_q;
      logic [LANES-1:0] bond_direction_q;

      always_ff @(posedge spin_clk) begin
        spin_direction_q <= spin_lanes[LANES*d +: LANES];
      end

      always_ff @(posedge bond_clk) begin
        bond_direction_q <= bond_lanes[LANES*d +: LANES];
      end

      assign spin_q[LANES*d +: LANES] = spin_direction_q;
      assign bond_q[LANES*d +: LANES] = bond_direction_q;

      if (d == 0) begin : g_replica
        always_ff @(posedge spin_clk) begin
          replica_q <= tag.replica;
        end
      end
    end

    assign op_replica[t] = replica_q;
    assign {op_spin_xp[t], op_spin_xm[t], op_spin_yp[t], op_spin_ym[t], op_spin_zp[t], op_spin_zm[t]} = spin_q;
    assign {op_bond_xp[t], op_bond_xm[t], op_bond_yp[t], op_bond_ym[t], op_bond_zp[t], op_bond_zm[t]} = bond_q;
  end

  // write-back tags, edges 4 to 8
  for (genvar k = 1; k <= WRITE_STAGES; k++) begin : g_write_stage
    logic stage_clk;

    mce_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid_chain[k-1]),
      .test_enable(scan_en),
      .gclk       (stage_clk)
    );

    write_tag_t tag_q;

    always_ff @(posedge stage_clk) begin
      tag_q <= write_tag_chain[k-1];
    end

    assign write_tag_chain[k] = tag_q;

    if (HALVES > 1) begin : g_half
      logic half_q;

      always_ff @(posedge stage_clk) begin
        half_q <= write_half_chain[k-1];
      end

      assign write_half_chain[k] = half_q;
    end else begin : g_whole
      assign write_half_chain[k] = 1'b0;
    end
  end

  // results, edge 8, with a gate for each tile's
  for (genvar t = 0; t < TILES; t++) begin : g_result
    logic result_clk;

    mce_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid_chain[WRITE_STAGES-1]),
      .test_enable(scan_en),
      .gclk       (result_clk)
    );

    logic [LANES-1:0] result_q;

    always_ff @(posedge result_clk) begin
      result_q <= res_spin[t];
    end

    assign result_spin[t] = result_q;
  end

  assign result_valid = write_valid_chain[WRITE_STAGES];
  assign result_replica = write_tag_chain[WRITE_STAGES].replica;
  assign result_color = write_tag_chain[WRITE_STAGES].color;
  assign result_group = write_tag_chain[WRITE_STAGES].group;
  assign result_row = write_tag_chain[WRITE_STAGES].row;
  assign result_half = write_half_chain[WRITE_STAGES];

`ifndef SYNTHESIS
  // The checks start at the first falling edge of the reset, because a
  // random start state breaks every invariant until the reset has acted.
  bit checks_armed = 1'b0;

  always @(negedge rst_n)
    checks_armed <= 1'b1;

  // every tile returns its result at edge 7
  for (genvar t = 0; t < TILES; t++) begin : g_check
    tile_latency : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      res_valid[t] == write_valid_chain[WRITE_STAGES-1]);

    // the bonds held for replica 1 are those that it would have loaded
    if (HALVES == 1) begin : g_bond_check
      bond_held : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
        write_valid_chain[0] && tag.replica |-> g_tile[t].bond_q == g_tile[t].bond_lanes);
    end
  end
`endif

endmodule
