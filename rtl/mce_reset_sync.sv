// Reset synchronizer, asserted and released at a clock edge
module mce_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= rst_in_n;
    second <= first;
  end

  assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
