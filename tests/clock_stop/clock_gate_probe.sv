// Edges that a clock gate passes without its enable
package clock_gate_probe_pkg;
  int unsigned probes = 0;
  int unsigned strays = 0;
endpackage

module clock_gate_probe (
  input logic clk,
  input logic enable,
  input logic gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  // The gate's latch holds the enable of the last low phase, which is the
  // value seen at the rising edge before any register updates. The edge on
  // gclk is judged at the next falling edge, when both have settled. The
  // testbench holds scan_en low, so no edge is excused by it.
  int unsigned edges = 0;
  bit opened = 1'b0;
  bit rose = 1'b0;

  initial clock_gate_probe_pkg::probes++;

  always @(posedge clk) begin
    opened <= enable;
    edges++;
  end

  always @(posedge gclk)
    rose = 1'b1;

  // The first edges come before the resets have set every enable.
  always @(negedge clk) begin
    if (rose && !opened && edges > 20) begin
      if (clock_gate_probe_pkg::strays < 10)
        $display("CLOCK_GATE_STRAY %m at %0.3f ns", $realtime);
      clock_gate_probe_pkg::strays++;
    end
    rose = 1'b0;
  end

endmodule
