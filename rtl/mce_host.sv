// The host unit moves transfers between the 64-bit streams and the banks. A load
// writes every accepted beat to the feeder in the next cycle, since bank
// writes are never held off. A dump issues reads against a credit count equal
// to the output FIFO, so the reads in flight always fit when host_out_ready is
// low. Each stream input reaches only a few flops beside the ports, and the
// beat counts follow registered copies of the handshakes. The whole unit runs
// on a clock that is gated off between transfers.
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

  // A credit comes back in the cycle after its beat is taken, from a register
  // of the handshake, and can be spent on a read in that cycle. A full-rate
  // dump then needs the read latency plus three entries: the hr_valid
  // register, one cycle at the head of the FIFO and the returning credit.
  localparam int CREDITS = HOST_READ_LATENCY + 3;
  localparam int DEPTH = CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // clock gate
  logic gclk;

  mce_clock_gate u_gate (
    .clk         (clk),
    .enable      (xfer_start | xfer_busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // transfer state
  logic        dump;
  logic        bonds;
  logic [11:0] beat;
  logic [11:0] beat_sum;
  logic [11:0] beat_next;
  logic [12:0] to_move;
  logic [12:0] to_issue;
  logic        accept;
  logic        take;
  logic        take_q;
  logic        moved;
  logic        last_load;
  logic        issue;

  assign accept = host_in_valid & host_in_ready;
  assign take = host_out_valid & host_out_ready;

  // Beats are counted one cycle late, from hw_valid and take_q, which keeps
  // the stream inputs off the 13-bit count. The load beat accepted now is the
  // last one when a single beat remains beyond the one still being counted.
  assign moved = hw_valid | take_q;
  assign last_load = hw_valid ? (to_move == 13'd2) : (to_move == 13'd1);

  // spin beats wrap at 1024 and bond beats at 4096
  assign beat_sum = beat + 12'd1;
  assign beat_next = {beat_sum[11:10] & {2{bonds}}, beat_sum[9:0]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_busy <= 1'b0;
      dump <= 1'b0;
      bonds <= 1'b0;
      beat <= '0;
      to_move <= '0;
      to_issue <= '0;
      host_in_ready <= 1'b0;
      hw_valid <= 1'b0;
      hr_valid <= 1'b0;
      take_q <= 1'b0;
    end else begin
      if (xfer_start) begin
        xfer_busy <= 1'b1;
        dump <= xfer_dump;
        bonds <= xfer_bonds;
        beat <= {xfer_base[11:10] & {2{xfer_bonds}}, xfer_base[9:0]};
        to_move <= xfer_count;
        to_issue <= xfer_count;
        host_in_ready <= ~xfer_dump & (xfer_count != '0);
      end else begin
        // busy ends two cycles after the last beat moved, once the count
        // has caught up, which covers the hw_valid of the last load beat
        if (to_move == '0) begin
          xfer_busy <= 1'b0;
        end
        if (hw_valid || hr_valid) begin
          beat <= beat_next;
        end
        if (moved) begin
          to_move <= to_move - 13'd1;
        end
        if (issue) begin
          to_issue <= to_issue - 13'd1;
        end
        if (accept && last_load) begin
          host_in_ready <= 1'b0;
        end
      end
      hw_valid <= accept;
      hr_valid <= issue;
      take_q <= take;
    end
  end

  assign hw_beat = beat;
  assign hr_beat = beat;
  assign hw_bonds = bonds;
  assign hr_bonds = bonds;

  // Load data is taken at every edge of the gated clock, with no enable, and
  // the feeder uses it only where hw_valid is high
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hw_data <= '0;
    end else begin
      hw_data <= host_in_data;
    end
  end

  // dump reads
  logic [CREDIT_BITS-1:0] credits;

  assign issue = xfer_busy & dump & (to_issue != '0) & ((credits != '0) | take_q);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (xfer_start) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else if (issue != take_q) begin
      credits <= issue ? credits - 1'b1 : credits + 1'b1;
    end
  end

  // Output FIFO. host_out_data is read from the head entry, so
  // host_out_ready moves only the pointers, the fill count and the valid flop.
  logic [63:0]             slot [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [POINTER_BITS:0]   fill_next;
  logic                    push;

  assign push = hr_data_valid;

  always_comb begin
    fill_next = fill;
    if (push && !take) begin
      fill_next = fill + 1'b1;
    end else if (take && !push) begin
      fill_next = fill - 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      host_out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill_next;
      host_out_valid <= fill_next != '0;
    end
  end

  always_comb begin
    host_out_data = slot[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        host_out_data = slot[i];
      end
    end
  end

  // The credits guarantee that the entry at the write pointer is free
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        slot[i] <= '0;
      end
    end else if (push) begin
      slot[write_pointer] <= hr_data;
    end
  end

endmodule
