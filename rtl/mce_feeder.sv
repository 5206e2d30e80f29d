// Bank feeders. Every bank pin is driven from a register beside the bank, and
// a mux ahead of it takes the sequencer's reads, the write-backs and the host
// accesses, which never meet because the host reaches the banks only while
// the engine is stopped. Read data is captured beside each bank and hauled to
// the network band, spin words in one stage and bond words in two. Host reads
// return from the capture registers HOST_READ_LATENCY cycles after hr_valid.
module mce_feeder
  import mce_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       eng_busy,

  input  logic [SPIN_BANKS-1:0]                      spin_read,
  input  logic [SPIN_BANKS-1:0][BANK_ADDR_BITS-1:0]  spin_read_addr,
  input  logic                                       bond_read,
  input  logic [BANK_ADDR_BITS-1:0]                  bond_read_addr,

  input  logic                                       result_valid,
  input  logic                                       result_replica,
  input  logic                                       result_color,
  input  logic [2:0]                                 result_group,
  input  logic [4:0]                                 result_row,
  input  logic                                       result_half,
  input  logic [TILES-1:0][LANES-1:0]                result_spin,

  input  logic                                       hw_valid,
  input  logic                                       hw_bonds,
  input  logic [11:0]                                hw_beat,
  input  logic [63:0]                                hw_data,
  input  logic                                       hr_valid,
  input  logic                                       hr_bonds,
  input  logic [11:0]                                hr_beat,
  output logic                                       hr_data_valid,
  output logic [63:0]                                hr_data,

  output logic [SPIN_BANKS-1:0]                      spin_rd_en,
  output logic [SPIN_BANKS-1:0][BANK_ADDR_BITS-1:0]  spin_rd_addr,
  input  logic [SPIN_BANKS-1:0][15:0]                spin_rd_data,
  output logic [SPIN_BANKS-1:0]                      spin_wr_en,
  output logic [SPIN_BANKS-1:0][BANK_ADDR_BITS-1:0]  spin_wr_addr,
  output logic [SPIN_BANKS-1:0][15:0]                spin_wr_data,
  output logic [SPIN_BANKS-1:0][15:0]                spin_wr_mask,
  output logic [BOND_BANKS-1:0]                      bond_en,
  output logic [BOND_BANKS-1:0]                      bond_we,
  output logic [BOND_BANKS-1:0][BANK_ADDR_BITS-1:0]  bond_addr,
  output logic [BOND_BANKS-1:0][BOND_BITS-1:0]       bond_wdata,
  input  logic [BOND_BANKS-1:0][BOND_BITS-1:0]       bond_rdata,

  output logic [SPIN_BANKS-1:0][15:0]                spin_haul,
  output logic [BOND_BANKS-1:0][BOND_BITS-1:0]       bond_haul
);

  // Bank read edge to write-back edge of an update, against a limit of 13
  localparam int READ_TO_WRITE = 9;

  logic control_clk;
  logic host_active;
  logic host_write_q;
  logic [HOST_READ_LATENCY-1:1] host_read_q;

  logic [SPIN_BANKS-1:0] spin_rd_request;
  logic [SPIN_BANKS-1:0] spin_wr_request;
  logic [SPIN_BANKS-1:0] spin_rd_en_q;
  logic [SPIN_BANKS-1:0] spin_wr_en_q;
  logic [SPIN_BANKS-1:0] spin_read_q;
  logic [SPIN_BANKS-1:0] spin_captured_q;
  logic [SPIN_BANKS-1:0][15:0] spin_capture;

  logic [BOND_BANKS-1:0] bond_request;
  logic [BOND_BANKS-1:0] bond_write;
  logic [BOND_BANKS-1:0] bond_en_q;
  logic [BOND_BANKS-1:0] bond_read_q;
  logic [BOND_BANKS-1:0] bond_captured_q;
  logic [BOND_BANKS-1:0][BOND_BITS-1:0] bond_capture;

  // A row's bonds are read a cycle after the sequencer asks for them, so that
  // with a single haul they reach the operand registers at edge 4.
  logic bond_read_late;
  logic [BANK_ADDR_BITS-1:0] bond_read_addr_late;

  logic [BANK_ADDR_BITS-1:0] host_addr;
  logic [BANK_ADDR_BITS-1:0] write_back_addr;

  assign host_addr = hw_valid ? hw_beat[BANK_ADDR_BITS-1:0] : hr_beat[BANK_ADDR_BITS-1:0];
  assign write_back_addr = {result_replica, result_color, result_group[2:1], result_row};

  // requests per bank
  for (genvar b = 0; b < SPIN_BANKS; b++) begin : g_spin_request
    localparam logic UPPER = (b >= 4);
    assign spin_rd_request[b] = spin_read[b] || (hr_valid && !hr_bonds && hr_beat[9] == UPPER);
    assign spin_wr_request[b] = (result_valid && result_group[0] == UPPER) || (hw_valid && !hw_bonds && hw_beat[9] == UPPER);
  end

  for (genvar d = 0; d < BOND_BANKS; d++) begin : g_bond_request
    localparam logic [2:0] BANK = 3'(d);
    assign bond_write[d] = hw_valid && hw_bonds && hw_beat[11:9] == BANK;
    assign bond_request[d] = bond_read_late || bond_write[d] || (hr_valid && hr_bonds && hr_beat[11:9] == BANK);
  end

  // enables and valid bits
  assign host_active = hw_valid || hr_valid || host_write_q || (|host_read_q) || hr_data_valid;

  mce_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (eng_busy || host_active),
    .test_enable(scan_en),
    .gclk       (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      spin_rd_en_q <= '0;
      spin_wr_en_q <= '0;
      spin_read_q <= '0;
      spin_captured_q <= '0;
      bond_en_q <= '0;
      bond_we <= '0;
      bond_read_q <= '0;
      bond_captured_q <= '0;
      bond_read_late <= 1'b0;
      bond_read_addr_late <= '0;
      host_write_q <= 1'b0;
      host_read_q <= '0;
      hr_data_valid <= 1'b0;
    end else begin
      spin_rd_en_q <= spin_rd_request;
      spin_wr_en_q <= spin_wr_request;
      spin_read_q <= spin_rd_en_q;
      spin_captured_q <= spin_read_q;
      bond_en_q <= bond_request;
      bond_we <= bond_write;
      bond_read_q <= bond_en_q & ~bond_we;
      bond_captured_q <= bond_read_q;
      bond_read_late <= bond_read;
      bond_read_addr_late <= bond_read_addr;
      host_write_q <= hw_valid;
      host_read_q <= {host_read_q[HOST_READ_LATENCY-2:1], hr_valid};
      hr_data_valid <= host_read_q[HOST_READ_LATENCY-1];
    end
  end

  // Gated after the flops, because a scan flop shifts in its chain data whatever its D
  assign spin_rd_en = spin_rd_en_q & {SPIN_BANKS{!scan_en}};
  assign spin_wr_en = spin_wr_en_q & {SPIN_BANKS{!scan_en}};
  assign bond_en = bond_en_q & {BOND_BANKS{!scan_en}};

  // spin banks
  for (genvar b = 0; b < SPIN_BANKS; b++) begin : g_spin
    localparam int TILE = b % 4;
    logic read_pin_clk;
    logic write_pin_clk;
    logic capture_clk;
    logic haul_clk;
    logic [BANK_ADDR_BITS-1:0] read_addr_q;
    logic [BANK_ADDR_BITS-1:0] write_addr_q;
    logic [15:0] write_data_q;
    logic [15:0] capture_q;
    logic [15:0] haul_q;

    mce_clock_gate u_read_pin_gate (
      .clk        (clk),
      .enable     (spin_rd_request[b]),
      .test_enable(scan_en),
      .gclk       (read_pin_clk)
    );

    mce_clock_gate u_write_pin_gate (
      .clk        (clk),
      .enable     (spin_wr_request[b]),
      .test_enable(scan_en),
      .gclk       (write_pin_clk)
    );

    mce_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (spin_read_q[b]),
      .test_enable(scan_en),
      .gclk       (capture_clk)
    );

    mce_clock_gate u_haul_gate (
      .clk        (clk),
      .enable     (spin_captured_q[b]),
      .test_enable(scan_en),
      .gclk       (haul_clk)
    );

    // port A pins
    always_ff @(posedge read_pin_clk) begin
      read_addr_q <= hr_valid ? hr_beat[BANK_ADDR_BITS-1:0] : spin_read_addr[b];
    end

    assign spin_rd_addr[b] = read_addr_q;

    // port B pins
    always_ff @(posedge write_pin_clk) begin
      write_addr_q <= hw_valid ? hw_beat[BANK_ADDR_BITS-1:0] : write_back_addr;
      write_data_q <= hw_valid ? hw_data[16*TILE +: 16] : {HALVES{result_spin[TILE]}};
    end

    assign spin_wr_addr[b] = write_addr_q;
    assign spin_wr_data[b] = write_data_q;

    // Each half of an update writes its own eight bits
    if (HALVES > 1) begin : g_mask
      logic [15:0] mask_q;

      always_ff @(posedge write_pin_clk) begin
        mask_q <= hw_valid ? 16'hffff : (result_half ? 16'hff00 : 16'h00ff);
      end

      assign spin_wr_mask[b] = mask_q;
    end else begin : g_full
      assign spin_wr_mask[b] = 16'hffff;
    end

    // capture and haul
    always_ff @(posedge capture_clk) begin
      capture_q <= spin_rd_data[b];
    end

    always_ff @(posedge haul_clk) begin
      haul_q <= capture_q;
    end

    assign spin_capture[b] = capture_q;
    assign spin_haul[b] = haul_q;
  end

  // bond banks
  for (genvar d = 0; d < BOND_BANKS; d++) begin : g_bond
    logic pin_clk;
    logic data_pin_clk;
    logic [BANK_ADDR_BITS-1:0] addr_q;
    logic [BOND_BITS-1:0] wdata_q;
    logic [BOND_BITS-1:0] capture_q;
    logic [BOND_BITS-1:0] haul_q;

    mce_clock_gate u_pin_gate (
      .clk        (clk),
      .enable     (bond_request[d]),
      .test_enable(scan_en),
      .gclk       (pin_clk)
    );

    mce_clock_gate u_data_pin_gate (
      .clk        (clk),
      .enable     (bond_write[d]),
      .test_enable(scan_en),
      .gclk       (data_pin_clk)
    );

    // pins
    always_ff @(posedge pin_clk) begin
      addr_q <= (hw_valid || hr_valid) ? host_addr : bond_read_addr_late;
    end

    always_ff @(posedge data_pin_clk) begin
      wdata_q <= hw_data;
    end

    assign bond_addr[d] = addr_q;
    assign bond_wdata[d] = wdata_q;

    // Capture and haul, with gates for each tile's slice. A word spreads over
    // the bank's whole pin edge and then parts for the four tiles, while a
    // slice's registers lie together.
    for (genvar t = 0; t < TILES; t++) begin : g_slice
      logic capture_clk;
      logic haul_clk;
      logic [ROW_BITS-1:0] capture_slice_q;
      logic [ROW_BITS-1:0] haul_slice_q;

      mce_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (bond_read_q[d]),
        .test_enable(scan_en),
        .gclk       (capture_clk)
      );

      mce_clock_gate u_haul_gate (
        .clk        (clk),
        .enable     (bond_captured_q[d]),
        .test_enable(scan_en),
        .gclk       (haul_clk)
      );

      always_ff @(posedge capture_clk) begin
        capture_slice_q <= bond_rdata[d][ROW_BITS*t +: ROW_BITS];
      end

      always_ff @(posedge haul_clk) begin
        haul_slice_q <= capture_slice_q;
      end

      assign capture_q[ROW_BITS*t +: ROW_BITS] = capture_slice_q;
      assign haul_q[ROW_BITS*t +: ROW_BITS] = haul_slice_q;
    end

    assign bond_capture[d] = capture_q;
    assign bond_haul[d] = haul_q;
  end

  // Host read data. A beat's words sit in the capture registers three cycles
  // after hr_valid, and only the banks that the beat read have their capture
  // valid bit set, so an AND-OR picks them. A beat of bond banks 6 or 7 reads
  // no bank and returns 0. The AND-OR also waits for the host read, because
  // the capture valid bits are set by every sweep read too, and the sweep's
  // data would otherwise ripple through it in every cycle.
  logic host_data_clk;
  logic host_pick;
  logic [63:0] host_word;

  assign host_pick = host_read_q[HOST_READ_LATENCY-1];

  always_comb begin
    host_word = '0;
    for (int b = 0; b < SPIN_BANKS; b++) begin
      host_word[16*(b%4) +: 16] = host_word[16*(b%4) +: 16] | (spin_capture[b] & {16{spin_captured_q[b] && host_pick}});
    end
    for (int d = 0; d < BOND_BANKS; d++) begin
      host_word = host_word | (bond_capture[d] & {BOND_BITS{bond_captured_q[d] && host_pick}});
    end
  end

  mce_clock_gate u_host_data_gate (
    .clk        (clk),
    .enable     (host_pick),
    .test_enable(scan_en),
    .gclk       (host_data_clk)
  );

  always_ff @(posedge host_data_clk) begin
    hr_data <= host_word;
  end

  // The assertions wait for a known reset, because the synchronizer gives x
  // for its first two edges in a four-state simulation.

`ifndef SYNTHESIS
  // The checks start at the first falling edge of the reset, because a
  // random start state breaks every invariant until the reset has acted.
  bit checks_armed = 1'b0;

  always @(negedge rst_n)
    checks_armed <= 1'b1;

  // host and engine never share the banks
  host_outside_run : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(eng_busy && (hw_valid || hr_valid)));

  host_one_access : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(hw_valid && hr_valid));

  // Every write-back comes from the read of row y + 1 of the other color in
  // the same bank, READ_TO_WRITE cycles earlier (one more for half 1), and no
  // read meets a write-back in flight to its word.
  for (genvar b = 0; b < SPIN_BANKS; b++) begin : g_check
    if (HALVES > 1) begin : g_halves
      early_half_source : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
        (eng_busy && spin_wr_en_q[b] && spin_wr_mask[b][0]) |->
          ($past(spin_rd_en_q[b], READ_TO_WRITE)
           && $past(spin_rd_addr[b], READ_TO_WRITE) == {spin_wr_addr[b][8], !spin_wr_addr[b][7], spin_wr_addr[b][6:5], spin_wr_addr[b][4:0] + 5'd1}));

      late_half_source : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
        (eng_busy && spin_wr_en_q[b] && !spin_wr_mask[b][0]) |->
          ($past(spin_rd_en_q[b], READ_TO_WRITE + 1)
           && $past(spin_rd_addr[b], READ_TO_WRITE + 1) == {spin_wr_addr[b][8], !spin_wr_addr[b][7], spin_wr_addr[b][6:5], spin_wr_addr[b][4:0] + 5'd1}));
    end else begin : g_whole
      write_source : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
        (eng_busy && spin_wr_en_q[b]) |->
          ($past(spin_rd_en_q[b], READ_TO_WRITE)
           && $past(spin_rd_addr[b], READ_TO_WRITE) == {spin_wr_addr[b][8], !spin_wr_addr[b][7], spin_wr_addr[b][6:5], spin_wr_addr[b][4:0] + 5'd1}));
    end

    no_read_in_flight : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      (eng_busy && spin_wr_en_q[b] && spin_rd_en_q[b]) |-> spin_rd_addr[b] != spin_wr_addr[b]);

    for (genvar k = 1; k < READ_TO_WRITE + HALVES - 1; k++) begin : g_age
      no_earlier_read : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
        (eng_busy && spin_wr_en_q[b] && $past(spin_rd_en_q[b], k)) |-> $past(spin_rd_addr[b], k) != spin_wr_addr[b]);
    end
  end
`endif

endmodule
