// Threshold tables of both replicas, one clock gate per word
module mce_tile_thresholds (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [3:0]       write_index,
  input  logic [31:0]      write_data,
  input  logic             replica,
  output logic [6:0][31:0] threshold
);

  logic [1:0][6:0][31:0] table_word;

  for (genvar r = 0; r < 2; r++) begin : g_replica
    for (genvar k = 0; k < 7; k++) begin : g_count
      logic write_enable;
      logic word_clk;
      logic [31:0] word;

      assign write_enable = write_valid && write_index == 4'(8 * r + k);

      mce_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_enable),
        .test_enable(scan_en),
        .gclk       (word_clk)
      );

      always_ff @(posedge word_clk)
        word <= write_data;

      assign table_word[r][k] = word;
    end
  end

  // replica select, shared by all lanes
  for (genvar k = 0; k < 7; k++) begin : g_select
    assign threshold[k] = replica ? table_word[1][k] : table_word[0][k];
  end

endmodule
