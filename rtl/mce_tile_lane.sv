// One lane of the update tile: local field, threshold select and compare
module mce_tile_lane (
  input  logic             clk,
  input  logic [5:0]       spin_in,
  input  logic [5:0]       bond_in,
  input  logic [6:0][31:0] threshold,
  input  logic [31:0]      random,
  output logic             spin_out
);

  logic [5:0] spin;
  logic [5:0] bond;
  logic [5:0] satisfied;
  logic [2:0] count_next;
  logic [2:0] count;
  logic [31:0] threshold_selected;

  // operand registers
  always_ff @(posedge clk) begin
    spin <= spin_in;
    bond <= bond_in;
  end

  // satisfied terms
  assign satisfied = spin ^ bond;

  always_comb begin
    count_next = '0;
    for (int d = 0; d < 6; d++)
      count_next = count_next + {2'b00, satisfied[d]};
  end

  always_ff @(posedge clk)
    count <= count_next;

  // threshold select
  always_comb
    case (count)
      3'd0: threshold_selected = threshold[0];
      3'd1: threshold_selected = threshold[1];
      3'd2: threshold_selected = threshold[2];
      3'd3: threshold_selected = threshold[3];
      3'd4: threshold_selected = threshold[4];
      3'd5: threshold_selected = threshold[5];
      default: threshold_selected = threshold[6];
    endcase

  // heat-bath compare
  always_ff @(posedge clk)
    spin_out <= random < threshold_selected;

endmodule
