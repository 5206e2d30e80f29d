// Rising edges of one tile's gated root clock, by what opened the gate
module clock_stop_probe #(
  parameter int TILE = 0
) (
  input logic clk,
  input logic root_clk,
  input logic run,
  input logic cfg_wake,
  input logic cfg_valid,
  input logic scan_en,
  input logic test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  // The tile registers cfg_wake and cfg_valid before they reach the gate's
  // enable, so a port write seen in one cycle may open the gate for the edge
  // that ends the next cycle. The ports are sampled at the falling edge of
  // clk, away from the edge that updates them.
  longint cycle = 0;
  bit running = 1'b0;
  bit writing = 1'b0;
  bit write_seen = 1'b0;

  always @(negedge clk) begin
    cycle++;
    running = run;
    writing = write_seen;
    write_seen = cfg_wake || cfg_valid;
  end

  // One line for each stretch of edges in consecutive cycles that share a
  // cause. Edges in scan shift are left out.
  string kind = "";
  longint last_cycle = -2;
  realtime first_ns = 0;
  realtime last_ns = 0;
  longint edges = 0;

  function automatic void print_stretch();
    if (edges > 0)
      $display("CLOCK_STOP tile %0d %s first_ns %0.3f last_ns %0.3f edges %0d", TILE, kind, first_ns, last_ns, edges);
  endfunction

  always @(posedge root_clk) begin
    string cause;
    if (test_mode || scan_en) cause = "";
    else if (running) cause = "sweep";
    else if (writing) cause = "write";
    else cause = "other";

    if (cause != "") begin
      if (cause != kind || cycle != last_cycle + 1) begin
        print_stretch();
        kind = cause;
        first_ns = $realtime;
        edges = 0;
      end
      edges++;
      last_ns = $realtime;
      last_cycle = cycle;
    end
  end

  final print_stretch();

endmodule
