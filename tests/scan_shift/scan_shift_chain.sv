// Drives one scan chain with a pseudo-random pattern and checks what comes out
module scan_shift_chain #(
  parameter int          LENGTH   = 1,
  parameter bit          INVERTED = 1'b0,
  parameter int          CYCLES   = 2,
  parameter int          WINDOW   = 1,
  parameter logic [31:0] SEED     = 32'h1
) (
  input  logic clk,
  input  logic start,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   mismatches,
  output int   measured
);

  bit pattern [CYCLES];
  bit captured [CYCLES];
  logic [31:0] lfsr;

  // pattern[n] is set up before edge n + 1 and captured[n] sampled after it
  initial begin
    done = 1'b0;
    mismatches = 0;
    measured = 0;
    lfsr = SEED;
    scan_in = 1'b0;
    wait (start);
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      if (n > 0) begin
        captured[n - 1] = scan_out ^ INVERTED;
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[n] = lfsr[0];
      scan_in = lfsr[0];
    end
    @(negedge clk);
    captured[CYCLES - 1] = scan_out ^ INVERTED;

    // at the chain's length
    for (int n = LENGTH - 1; n < CYCLES; n++) begin
      if (captured[n] != pattern[n + 1 - LENGTH]) begin
        mismatches++;
      end
    end

    // the shortest delay that explains every captured bit
    for (int delay = 1; delay <= CYCLES - WINDOW && measured == 0; delay++) begin
      bit fits;
      fits = 1'b1;
      for (int n = delay - 1; n < CYCLES && fits; n++) begin
        fits = captured[n] == pattern[n + 1 - delay];
      end
      if (fits) begin
        measured = delay;
      end
    end
    done = 1'b1;
  end

endmodule
