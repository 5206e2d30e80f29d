// Register file and run control. Each access from the register port is decoded
// in its acc_valid cycle: START, STOP and HOST_CMD become one-cycle pulses to
// the sequencer and the host unit, refused with a sticky error while the engine
// or a transfer is active, and THRESHOLD and SEED writes are sent to the tiles
// as a cfg_wake cycle followed by a cfg_valid cycle.
module mce_control
  import mce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [9:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  input  logic [7:0]  revision,

  output logic        eng_start,
  output logic [31:0] eng_sweeps,
  output logic        eng_stop,
  input  logic        eng_busy,
  input  logic [31:0] eng_sweep_count,
  input  logic        eng_stop_pending,

  output logic        xfer_start,
  output logic        xfer_dump,
  output logic        xfer_bonds,
  output logic [11:0] xfer_base,
  output logic [12:0] xfer_count,
  input  logic        xfer_busy,

  output logic [3:0]  cfg_wake,
  output logic [3:0]  cfg_valid,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_data,

  output logic        stat_busy,
  output logic        stat_done,
  output logic        stat_error
);

  // register state
  logic [31:0] sweeps;
  logic [11:0] host_base;
  logic [12:0] host_count;
  logic [1:0]  host_cmd;
  logic        done;
  logic        err_cfg;
  logic        err_start;
  logic        err_xfer;
  logic        busy_before;

  // eng_busy and xfer_busy rise a cycle after their start pulse, so the pulse
  // itself counts as active to refuse a second command in that cycle.
  logic engine_active;
  logic xfer_active;

  assign engine_active = eng_busy | eng_start;
  assign xfer_active = xfer_busy | xfer_start;

  // address decode
  logic write;
  logic hit_ctrl;
  logic hit_sweeps;
  logic hit_status;
  logic hit_base;
  logic hit_count;
  logic hit_cmd;
  logic hit_threshold;
  logic hit_seed;

  assign write = acc_valid & acc_we;
  assign hit_ctrl = acc_addr == REG_CTRL;
  assign hit_sweeps = acc_addr == REG_SWEEPS;
  assign hit_status = acc_addr == REG_STATUS;
  assign hit_base = acc_addr == REG_HOST_BASE;
  assign hit_count = acc_addr == REG_HOST_COUNT;
  assign hit_cmd = acc_addr == REG_HOST_CMD;
  assign hit_threshold = (acc_addr[9:4] == REG_THRESHOLD[9:4]) & (acc_addr[2:0] != 3'd7);
  assign hit_seed = (acc_addr[9:8] == REG_SEED[9:8]) & (acc_addr[5:0] < 6'(LFG_WORDS));

  // commands
  logic start_write;
  logic stop_write;
  logic start_ok;
  logic cmd_write;
  logic cmd_ok;
  logic cfg_write;
  logic cfg_ok;

  assign start_write = write & hit_ctrl & acc_wdata[0];
  assign stop_write = write & hit_ctrl & acc_wdata[1];
  assign start_ok = start_write & ~engine_active & ~xfer_active;
  assign cmd_write = write & hit_cmd;
  assign cmd_ok = cmd_write & ~engine_active & ~xfer_active;
  assign cfg_write = write & (hit_threshold | hit_seed);
  assign cfg_ok = cfg_write & ~engine_active;

  // error bits
  logic [2:0] err_set;
  logic [2:0] err_clear;

  assign err_set[0] = cfg_write & engine_active;
  assign err_set[1] = start_write & ~start_ok;
  assign err_set[2] = cmd_write & ~cmd_ok;
  assign err_clear = (write & hit_status) ? acc_wdata[10:8] : 3'b000;

  // SWEEPS, HOST_BASE and HOST_COUNT are clocked only by their writes,
  // through gates that take the place of their flops' enables.
  logic sweeps_clk;
  logic base_clk;
  logic count_clk;

  mce_clock_gate u_sweeps_gate (
    .clk        (clk),
    .enable     (write && hit_sweeps),
    .test_enable(scan_en),
    .gclk       (sweeps_clk)
  );

  mce_clock_gate u_base_gate (
    .clk        (clk),
    .enable     (write && hit_base),
    .test_enable(scan_en),
    .gclk       (base_clk)
  );

  mce_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (write && hit_count),
    .test_enable(scan_en),
    .gclk       (count_clk)
  );

  always_ff @(posedge sweeps_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps <= '0;
    end else begin
      sweeps <= acc_wdata;
    end
  end

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_base <= '0;
    end else begin
      host_base <= acc_wdata[11:0];
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_count <= '0;
    end else begin
      host_count <= acc_wdata[12:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_cmd <= '0;
      done <= 1'b0;
      err_cfg <= 1'b0;
      err_start <= 1'b0;
      err_xfer <= 1'b0;
      busy_before <= 1'b0;
      eng_start <= 1'b0;
      eng_stop <= 1'b0;
      xfer_start <= 1'b0;
    end else begin
      if (cmd_ok) begin
        host_cmd <= acc_wdata[1:0];
      end

      eng_start <= start_ok;
      eng_stop <= stop_write & (engine_active | start_ok);
      xfer_start <= cmd_ok;

      busy_before <= eng_busy;
      if (start_ok) begin
        done <= 1'b0;
      end else if (busy_before && !eng_busy) begin
        done <= 1'b1;
      end

      // setting wins over clearing
      err_cfg <= (err_cfg & ~err_clear[0]) | err_set[0];
      err_start <= (err_start & ~err_clear[1]) | err_set[1];
      err_xfer <= (err_xfer & ~err_clear[2]) | err_set[2];
    end
  end

  assign eng_sweeps = sweeps;
  assign xfer_dump = host_cmd[0];
  assign xfer_bonds = host_cmd[1];
  assign xfer_base = host_base;
  assign xfer_count = host_count;

  // configuration writes to the tiles
  logic [3:0] wake_mask;

  assign wake_mask = hit_threshold ? 4'hf : 4'b0001 << acc_addr[7:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wake <= '0;
      cfg_valid <= '0;
    end else begin
      cfg_wake <= cfg_ok ? wake_mask : 4'b0000;
      cfg_valid <= cfg_wake;
    end
  end

  // address and data of a configuration write, clocked only by it
  logic cfg_clk;

  mce_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_ok),
    .test_enable(scan_en),
    .gclk       (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_addr <= hit_threshold ? {3'b000, acc_addr[3:0]} : {1'b1, acc_addr[5:0]};
      cfg_data <= acc_wdata;
    end
  end

  // read data
  logic [31:0] status;

  assign status = {21'd0, err_xfer, err_start, err_cfg, 5'd0, xfer_active, done, engine_active};

  always_comb begin
    acc_rdata = '0;
    case (acc_addr)
      REG_CTRL: acc_rdata = {30'd0, eng_stop_pending, 1'b0};
      REG_SWEEPS: acc_rdata = sweeps;
      REG_STATUS: acc_rdata = status;
      REG_SWEEP_COUNT: acc_rdata = eng_sweep_count;
      REG_HOST_BASE: acc_rdata = {20'd0, host_base};
      REG_HOST_COUNT: acc_rdata = {19'd0, host_count};
      REG_HOST_CMD: acc_rdata = {30'd0, host_cmd};
      REG_CONFIG: acc_rdata = {8'd0, revision, 8'(TILES), 8'(LANES)};
      default: acc_rdata = '0;
    endcase
  end

  // status outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      stat_done <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      stat_busy <= engine_active;
      stat_done <= done;
      stat_error <= err_cfg | err_start | err_xfer;
    end
  end

endmodule
