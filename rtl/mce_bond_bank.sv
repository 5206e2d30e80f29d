// Bond bank, 512 words of 64 bits, single port
module mce_bond_bank (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // REN follows the enable, so a write is a write-through and leaves the
  // written word on the output, which nothing samples.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK      (clk),
    .A_MEN      (en),
    .A_WEN      (we),
    .A_REN      (en),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'h000),
    .A_BIST_DIN (64'h0),
    .A_BIST_BM  (64'h0)
  );

endmodule
