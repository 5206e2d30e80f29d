// Sweep sequencer. While a run is active it registers one slot per cycle:
// each group of a color starts with four pre-read slots and then has the
// update slots of rows 0 to 31, replica 0 and 1 at each row. From the slot
// register it derives the bank reads of the next edge. eng_busy stays high
// until the write-back of the last slot has reached its bank.
module mce_sequencer
  import mce_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic                                       eng_start,
  input  logic [31:0]                                eng_sweeps,
  input  logic                                       eng_stop,
  output logic                                       eng_busy,
  output logic [31:0]                                eng_sweep_count,
  output logic                                       eng_stop_pending,

  output logic                                       slot_valid,
  output logic                                       slot_update,
  output logic                                       slot_replica,
  output logic                                       slot_half,
  output logic                                       slot_color,
  output logic [2:0]                                 slot_group,
  output logic [4:0]                                 slot_row,

  output logic [SPIN_BANKS-1:0]                      spin_read,
  output logic [SPIN_BANKS-1:0][BANK_ADDR_BITS-1:0]  spin_read_addr,
  output logic                                       bond_read,
  output logic [BANK_ADDR_BITS-1:0]                  bond_read_addr
);

  // Edge of the last write-back, counted from the address edge of its slot
  localparam logic [3:0] DRAIN = 4'd10;

  logic run_clk;
  logic count_clk;
  logic half_done;
  logic replica_done;
  logic row_done;
  logic group_done;
  logic sweep_done;
  logic run_done;
  logic busy_next;
  logic [3:0] drain;
  logic endless;
  logic [31:0] remaining;

  // slot boundaries
  assign half_done = (HALVES == 1) || slot_half;
  assign replica_done = !slot_update || half_done;
  assign row_done = replica_done && slot_replica;
  assign group_done = row_done && slot_update && (slot_row == 5'd31);
  assign sweep_done = slot_valid && group_done && slot_color && (slot_group == 3'd7);
  assign run_done = sweep_done && (eng_stop_pending || eng_stop || (!endless && remaining == 32'd1));

  // clock gates
  mce_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (eng_start || eng_busy),
    .test_enable(scan_en),
    .gclk       (run_clk)
  );

  mce_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (eng_start || sweep_done),
    .test_enable(scan_en),
    .gclk       (count_clk)
  );

  // run state
  assign busy_next = eng_start || slot_valid || (drain > 4'd1);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      drain <= '0;
      eng_busy <= 1'b0;
      eng_stop_pending <= 1'b0;
    end else begin
      slot_valid <= eng_start || (slot_valid && !run_done);
      if (run_done) begin
        drain <= DRAIN;
      end else if (drain != '0) begin
        drain <= drain - 4'd1;
      end
      eng_busy <= busy_next;
      eng_stop_pending <= (eng_start || (slot_valid && !run_done)) && (eng_stop_pending || eng_stop);
    end
  end

  // slot order
  always_ff @(posedge run_clk) begin
    if (eng_start) begin
      slot_update <= 1'b0;
      slot_replica <= 1'b0;
      slot_color <= 1'b0;
      slot_group <= '0;
      slot_row <= 5'd31;
    end else if (slot_valid) begin
      if (replica_done) begin
        slot_replica <= !slot_replica;
      end
      if (row_done) begin
        if (!slot_update && slot_row == '0) begin
          slot_update <= 1'b1;
        end else if (group_done) begin
          slot_update <= 1'b0;
          slot_group <= slot_group + 3'd1;
          slot_color <= slot_color ^ (slot_group == 3'd7);
        end else begin
          slot_row <= slot_row + 5'd1;
        end
      end
    end
  end

  // halves of an update slot
  if (HALVES > 1) begin : g_half
    always_ff @(posedge run_clk) begin
      if (eng_start) begin
        slot_half <= 1'b0;
      end else if (slot_valid && slot_update) begin
        slot_half <= !slot_half;
      end
    end
  end else begin : g_whole
    assign slot_half = 1'b0;
  end

  // sweep count
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_sweep_count <= '0;
    end else if (eng_start) begin
      eng_sweep_count <= '0;
    end else begin
      eng_sweep_count[15:0] <= eng_sweep_count[15:0] + 16'd1;
      eng_sweep_count[31:16] <= eng_sweep_count[31:16] + 16'(&eng_sweep_count[15:0]);
    end
  end

  // Sweeps left, the current one included. Both counters step in two halves,
  // since the first synthesis built each as one carry chain that missed the
  // cycle by 2.6 ns at the slow corner.
  always_ff @(posedge count_clk) begin
    if (eng_start) begin
      endless <= (eng_sweeps == '0);
      remaining <= eng_sweeps;
    end else begin
      remaining[15:0] <= remaining[15:0] - 16'd1;
      remaining[31:16] <= remaining[31:16] - 16'(remaining[15:0] == '0);
    end
  end

  // bank reads for the next edge
  logic read_rows;
  logic read_edges;
  logic [4:0] next_row;
  logic [1:0] block;
  logic [1:0] minus_block;
  logic [1:0] plus_block;
  logic [BANK_ADDR_BITS-1:0] plane_addr;
  logic [BANK_ADDR_BITS-1:0] minus_addr;
  logic [BANK_ADDR_BITS-1:0] plus_addr;

  assign read_rows = slot_valid && !(slot_update && slot_half);
  assign read_edges = slot_valid && slot_update && !slot_half;
  assign next_row = slot_update ? slot_row + 5'd1 : slot_row;
  assign block = slot_group[2:1];
  assign minus_block = slot_group[0] ? block : block - 2'd1;
  assign plus_block = slot_group[0] ? block + 2'd1 : block;
  assign plane_addr = {slot_replica, !slot_color, block, next_row};
  assign minus_addr = {slot_replica, !slot_color, minus_block, slot_row};
  assign plus_addr = {slot_replica, !slot_color, plus_block, slot_row};

  // Plane 4g + t lives in bank 4(g mod 2) + t. The other row of banks gives
  // plane 4g - 1 from its bank 3 (or 7) and plane 4g + 4 from its bank 0 (or 4).
  for (genvar b = 0; b < SPIN_BANKS; b++) begin : g_bank
    localparam logic UPPER = (b >= 4);
    logic plane;

    assign plane = (slot_group[0] == UPPER);

    if (b % 4 == 0) begin : g_plus
      assign spin_read[b] = plane ? read_rows : read_edges;
      assign spin_read_addr[b] = plane ? plane_addr : plus_addr;
    end else if (b % 4 == 3) begin : g_minus
      assign spin_read[b] = plane ? read_rows : read_edges;
      assign spin_read_addr[b] = plane ? plane_addr : minus_addr;
    end else begin : g_inner
      assign spin_read[b] = plane && read_rows;
      assign spin_read_addr[b] = plane_addr;
    end
  end

  // Bonds of row y are read in the slot before update (y, 0)
  assign bond_read = slot_valid && row_done && (slot_update ? (slot_row != 5'd31) : (slot_row == '0));
  assign bond_read_addr = {slot_color, slot_group, next_row};

`ifndef SYNTHESIS
  // The checks start at the first falling edge of the reset, because a
  // random start state breaks every invariant until the reset has acted.
  bit checks_armed = 1'b0;

  always @(negedge rst_n)
    checks_armed <= 1'b1;

  // A run starts only after the last one has drained
  start_when_idle : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    eng_start |-> !eng_busy);
`endif

endmodule
