// The register port and a changed copy of it under the same inputs, compared at their ports
module regport_pair #(
  parameter bit RELATED_CLOCKS = 1'b1
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [31:0] acc_rdata
);

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 6;

  // compute reset, synchronized as in mce_top
  logic rst_core_n;

  mce_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(1'b0),
    .rst_out_n(rst_core_n)
  );

  // both copies
  logic        original_ack;
  logic [31:0] original_rdata;
  logic        original_valid;
  logic        original_we;
  logic [9:0]  original_addr;
  logic [31:0] original_wdata;
  logic        changed_ack;
  logic [31:0] changed_rdata;
  logic        changed_valid;
  logic        changed_we;
  logic [9:0]  changed_addr;
  logic [31:0] changed_wdata;

  mce_regport u_original (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .test_mode (1'b0),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (original_ack),
    .reg_rdata (original_rdata),
    .acc_valid (original_valid),
    .acc_we    (original_we),
    .acc_addr  (original_addr),
    .acc_wdata (original_wdata),
    .acc_rdata (acc_rdata)
  );

  mce_regport_changed u_changed (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .test_mode (1'b0),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (changed_ack),
    .reg_rdata (changed_rdata),
    .acc_valid (changed_valid),
    .acc_we    (changed_we),
    .acc_addr  (changed_addr),
    .acc_wdata (changed_wdata),
    .acc_rdata (acc_rdata)
  );

  // edges, seen on the solver's own time step
  logic clk_last;
  logic clk_reg_last;
  logic rst_n_last;
  logic rst_reg_n_last;
  logic clk_rise;
  logic clk_reg_rise;

  always @($global_clock) begin
    clk_last <= clk;
    clk_reg_last <= clk_reg;
    rst_n_last <= rst_n;
    rst_reg_n_last <= rst_reg_n;
  end

  assign clk_rise = clk && !clk_last;
  assign clk_reg_rise = clk_reg && !clk_reg_last;

  // Clock relation. The clocks are asynchronous, so any order of edges is
  // allowed, but 20 ns of clk_reg always hold two or three 8.5 ns clk edges.
  // We count clk edges since the last clk_reg edge and keep the count in
  // that range, which covers every phase and some sequences that fixed
  // periods never give. Without RELATED_CLOCKS either clock may run at any
  // rate against the other.
  logic [1:0] clk_rises;
  logic [2:0] clk_rises_now;

  assign clk_rises_now = {1'b0, clk_rises} + {2'b00, clk_rise};

  always @($global_clock)
    clk_rises <= clk_reg_rise ? 2'd0 : clk_rises_now[1:0];

  always @* begin
    if (RELATED_CLOCKS) begin
      assume (clk_rises_now <= 3'd3);
      if (clk_reg_rise)
        assume (clk_rises_now >= 3'd2);
    end
  end

  // Reset lengths. Each reset pin may fall at any time and rise only after
  // its minimum length in edges of its own clock, and both start low.
  logic [4:0] core_low = '0;
  logic [2:0] reg_low = '0;
  logic core_reset_done = 1'b0;
  logic reg_reset_done = 1'b0;

  always @($global_clock) begin
    if (rst_n)
      core_low <= '0;
    else if (clk_rise && core_low < 5'(CORE_RESET_CYCLES))
      core_low <= core_low + 5'd1;
    if (rst_reg_n)
      reg_low <= '0;
    else if (clk_reg_rise && reg_low < 3'(REG_RESET_CYCLES))
      reg_low <= reg_low + 3'd1;
    if (core_low == 5'(CORE_RESET_CYCLES))
      core_reset_done <= 1'b1;
    if (reg_low == 3'(REG_RESET_CYCLES))
      reg_reset_done <= 1'b1;
  end

  always @* begin
    if ($initstate)
      assume (!rst_n && !rst_reg_n);
    if (rst_n && !rst_n_last)
      assume (core_low == 5'(CORE_RESET_CYCLES));
    if (rst_reg_n && !rst_reg_n_last)
      assume (reg_low == 3'(REG_RESET_CYCLES));
  end

  // Ports, compared once the first reset has cleared both copies. The
  // register file ignores the access port while the compute domain is in
  // reset and reads no field of a read but the address, so those cycles and
  // fields are not compared. A read's data still counts through reg_rdata.
  logic armed;

  assign armed = core_reset_done && reg_reset_done;

  always @* begin
    if (armed) begin
      assert (changed_ack == original_ack);
      assert (changed_rdata == original_rdata);
      if (rst_core_n) begin
        assert (changed_valid == original_valid);
        if (original_valid) begin
          assert (changed_we == original_we);
          assert (changed_addr == original_addr);
          if (original_we)
            assert (changed_wdata == original_wdata);
        end
      end
    end
  end

  // Traces that the reach run must find, so the assumptions leave the
  // resets and accesses that the proof is about
  logic reset_again = 1'b0;

  always @($global_clock)
    if (armed && (!rst_n || !rst_reg_n))
      reset_again <= 1'b1;

  always @* begin
    if (armed) begin
      cover (original_ack && original_rdata != '0);
      cover (original_valid && original_we && rst_core_n && !rst_reg_n);
      cover (original_valid && original_we && !rst_n);
      cover (reset_again && rst_n && rst_reg_n && original_valid && original_we);
    end
  end

endmodule
