// Lagged-Fibonacci generator x[n] = (x[n-24] + x[n-55]) xor x[n-61] on 32-bit
// words. Every tap is at least 24 words back, so one advance makes LANES new
// words from the current state and shifts the state by LANES. State word 0 is
// the oldest and word 60 the newest, and the LANES newest go to the lanes.
// Each byte of each word has its own clock gate, opened by an advance or by
// the word's seed write, so that a gate's flops can be placed together.
module mce_lfg
  import mce_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   seed_valid,
  input  logic [5:0]             seed_index,
  input  logic [31:0]            seed_data,
  output logic [LANES-1:0][31:0] lane_word
);

  localparam int FRESH_BASE = LFG_WORDS - LANES;

  logic [LFG_WORDS-1:0][31:0] state;
  logic [LANES-1:0][31:0] fresh;

  // new words, all from the current state
  for (genvar i = 0; i < LANES; i++) begin : g_fresh
    assign fresh[i] = (state[LFG_WORDS - LFG_TAP_A + i] + state[LFG_WORDS - LFG_TAP_B + i]) ^ state[i];
  end

  // state words
  for (genvar j = 0; j < LFG_WORDS; j++) begin : g_word
    logic [31:0] shifted;
    logic seed_write;
    logic [31:0] word;

    if (j < FRESH_BASE) begin : g_shift
      assign shifted = state[j + LANES];
    end else begin : g_new
      assign shifted = fresh[j - FRESH_BASE];
    end

    assign seed_write = seed_valid && seed_index == 6'(j);

    // The state is placed in bit slices, which spread a word over the whole
    // generator, while the eight flops of a byte can stand together.
    for (genvar k = 0; k < 4; k++) begin : g_byte
      logic byte_clk;
      logic [7:0] byte_q;

      mce_clock_gate u_gate (
        .clk        (clk),
        .enable     (advance || seed_write),
        .test_enable(scan_en),
        .gclk       (byte_clk)
      );

      always_ff @(posedge byte_clk)
        byte_q <= seed_write ? seed_data[8*k +: 8] : shifted[8*k +: 8];

      assign word[8*k +: 8] = byte_q;
    end

    assign state[j] = word;
  end

  // lane words
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_word[i] = state[FRESH_BASE + i];
  end

endmodule
