// The clk_reg side registers the port, holds one access and raises a request
// that crosses into clk. There the access is issued to the register file once,
// its read data is held and an acknowledge crosses back, which loads reg_rdata
// and raises reg_ack. Each side's handshake flops are cleared by its own reset
// and by a synchronized copy of the other side's, so no access is acknowledged
// or taken while either side is in reset.
module mce_regport (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        acc_valid,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // resets of both sides
  logic reg_rst_n;
  logic core_rst_in_reg_n;
  logic reg_rst_in_core_n;
  logic reg_side_rst_n;
  logic core_side_rst_n;

  mce_reset_sync u_reg_rst (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  mce_reset_sync u_core_rst_in_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_in_reg_n)
  );

  mce_reset_sync u_reg_rst_in_core (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_in_core_n)
  );

  assign reg_side_rst_n = reg_rst_n & core_rst_in_reg_n;
  assign core_side_rst_n = rst_core_n & reg_rst_in_core_n;

  // port registers
  logic        port_req;
  logic        port_we;
  logic [9:0]  port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge clk_reg or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      port_req <= 1'b0;
      port_we <= 1'b0;
      port_addr <= '0;
      port_wdata <= '0;
    end else begin
      port_req <= reg_req;
      port_we <= reg_we;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // handshake across the clocks
  logic        cross_req;
  logic        ack_seen;
  logic        take;
  logic        req_seen;
  logic        core_ack;
  logic        issue;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;

  // clk_reg side
  assign take = port_req & ~cross_req & ~reg_ack & ~ack_seen;

  // The held access has no reset. The clk side samples it while its copy of
  // the request is still high, which can outlast a reset of this side by two
  // clk cycles, so clearing it could hand over a mix of old and zero bits.
  always_ff @(posedge clk_reg) begin
    if (take) begin
      hold_we <= port_we;
      hold_addr <= port_addr;
      hold_wdata <= port_wdata;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (take) begin
        cross_req <= 1'b1;
      end
      if (cross_req && ack_seen) begin
        cross_req <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= core_rdata;
      end
      if (reg_ack && !port_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  mce_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_side_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // clk side
  mce_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (cross_req),
    .q     (req_seen)
  );

  assign issue = req_seen & ~core_ack & ~acc_valid;

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      acc_valid <= 1'b0;
      acc_we <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
      core_ack <= 1'b0;
    end else begin
      acc_valid <= issue;
      if (issue) begin
        acc_we <= hold_we;
        acc_addr <= hold_addr;
        acc_wdata <= hold_wdata;
      end
      if (acc_valid) begin
        core_ack <= 1'b1;
      end else if (!req_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // The read data has no reset for the same reason as the held access. A
  // compute reset can clear core_ack after its rise has already entered the
  // acknowledge synchronizer, and the data that then reaches reg_rdata must
  // still be that of the access performed.
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      core_rdata <= acc_we ? '0 : acc_rdata;
    end
  end

endmodule
