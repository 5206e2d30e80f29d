// Unit test of the register port, control and host units
module control_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mce_pkg::*;

  localparam int SWEEP_CYCLES = 200;

  // revision 1.8 in bits 23:16, written out so that a wrong package value fails
  localparam logic [31:0] CONFIG_WORD = {8'd0, 8'h18, 8'(TILES), 8'(LANES)};

  // clocks, with the register clock started at a chosen phase
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  int   phase_ps;

  initial begin
    forever #4.25 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 3100;
    end
    #(phase_ps * 1ps);
    forever #10 clk_reg = ~clk_reg;
  end

  // ports
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_core_n;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        host_in_valid = 1'b0;
  logic [63:0] host_in_data = '0;
  logic        host_in_ready;
  logic        host_out_valid;
  logic [63:0] host_out_data;
  logic        host_out_ready = 1'b0;

  // internal connections
  logic        port_acc_valid;
  logic        port_acc_we;
  logic [9:0]  port_acc_addr;
  logic [31:0] port_acc_wdata;
  logic        acc_valid;
  logic        acc_we;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic [7:0]  revision;
  logic        eng_start;
  logic [31:0] eng_sweeps;
  logic        eng_stop;
  logic        eng_busy;
  logic [31:0] eng_sweep_count;
  logic        eng_stop_pending;
  logic        xfer_start;
  logic        xfer_dump;
  logic        xfer_bonds;
  logic [11:0] xfer_base;
  logic [12:0] xfer_count;
  logic        xfer_busy;
  logic [3:0]  cfg_wake;
  logic [3:0]  cfg_valid;
  logic [6:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        stat_busy;
  logic        stat_done;
  logic        stat_error;
  logic        hw_valid;
  logic        hw_bonds;
  logic [11:0] hw_beat;
  logic [63:0] hw_data;
  logic        hr_valid;
  logic        hr_bonds;
  logic [11:0] hr_beat;
  logic        hr_data_valid;
  logic [63:0] hr_data;

  // accesses straight into control, for back-to-back commands
  logic        direct = 1'b0;
  logic        direct_valid = 1'b0;
  logic        direct_we = 1'b0;
  logic [9:0]  direct_addr = '0;
  logic [31:0] direct_wdata = '0;

  assign acc_valid = direct ? direct_valid : port_acc_valid;
  assign acc_we = direct ? direct_we : port_acc_we;
  assign acc_addr = direct ? direct_addr : port_acc_addr;
  assign acc_wdata = direct ? direct_wdata : port_acc_wdata;

  // units under test, connected as in the top
  mce_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  mce_regport u_regport (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .acc_valid  (port_acc_valid),
    .acc_we     (port_acc_we),
    .acc_addr   (port_acc_addr),
    .acc_wdata  (port_acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  mce_revision u_revision (
    .code (revision)
  );

  mce_control u_control (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .revision         (revision),
    .eng_start        (eng_start),
    .eng_sweeps       (eng_sweeps),
    .eng_stop         (eng_stop),
    .eng_busy         (eng_busy),
    .eng_sweep_count  (eng_sweep_count),
    .eng_stop_pending (eng_stop_pending),
    .xfer_start       (xfer_start),
    .xfer_dump        (xfer_dump),
    .xfer_bonds       (xfer_bonds),
    .xfer_base        (xfer_base),
    .xfer_count       (xfer_count),
    .xfer_busy        (xfer_busy),
    .cfg_wake         (cfg_wake),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .stat_busy        (stat_busy),
    .stat_done        (stat_done),
    .stat_error       (stat_error)
  );

  mce_host u_host (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready),
    .xfer_start     (xfer_start),
    .xfer_dump      (xfer_dump),
    .xfer_bonds     (xfer_bonds),
    .xfer_base      (xfer_base),
    .xfer_count     (xfer_count),
    .xfer_busy      (xfer_busy),
    .hw_valid       (hw_valid),
    .hw_bonds       (hw_bonds),
    .hw_beat        (hw_beat),
    .hw_data        (hw_data),
    .hr_valid       (hr_valid),
    .hr_bonds       (hr_bonds),
    .hr_beat        (hr_beat),
    .hr_data_valid  (hr_data_valid),
    .hr_data        (hr_data)
  );

  // check bookkeeping
  int checks = 0;
  int failures = 0;

  // monitors start once the first reset has cleared the random start state
  bit armed = 1'b0;

  function automatic void check(input bit condition, input string what);
    if (!armed) begin
      return;
    end
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endfunction

  // engine model: eng_busy from the cycle after eng_start to the end of the
  // last sweep, STOP ends the run at the end of the current sweep
  logic [31:0] sweep_target;
  logic [7:0]  sweep_cycle;
  int          start_pulses = 0;
  int          stop_pulses = 0;
  int          start_stop_pairs = 0;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      eng_busy <= 1'b0;
      eng_stop_pending <= 1'b0;
      eng_sweep_count <= '0;
      sweep_target <= '0;
      sweep_cycle <= '0;
    end else if (eng_start) begin
      eng_busy <= 1'b1;
      eng_stop_pending <= eng_stop;
      eng_sweep_count <= '0;
      sweep_target <= eng_sweeps;
      sweep_cycle <= '0;
    end else if (eng_busy) begin
      if (eng_stop) begin
        eng_stop_pending <= 1'b1;
      end
      sweep_cycle <= sweep_cycle + 8'd1;
      if (sweep_cycle == 8'(SWEEP_CYCLES - 1)) begin
        sweep_cycle <= '0;
        eng_sweep_count <= eng_sweep_count + 32'd1;
        if (eng_stop_pending || eng_stop || eng_sweep_count + 32'd1 == sweep_target) begin
          eng_busy <= 1'b0;
          eng_stop_pending <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (eng_start) begin
      start_pulses++;
      check(!eng_busy && !xfer_busy, "eng_start while the engine or a transfer is busy");
      check(!xfer_start, "eng_start together with xfer_start");
    end
    if (eng_stop) begin
      stop_pulses++;
    end
    if (eng_start && eng_stop) begin
      start_stop_pairs++;
    end
    if (xfer_start) begin
      check(!eng_busy && !xfer_busy, "xfer_start while the engine or a transfer is busy");
    end
  end

  // feeder model: bank images, writes at once, reads HOST_READ_LATENCY later
  logic [63:0] spin_image [1024];
  logic [63:0] bond_image [4096];
  logic [HOST_READ_LATENCY-1:0] read_valid_pipe;
  logic [63:0]                  read_data_pipe [HOST_READ_LATENCY];
  int                           bank_writes = 0;
  int                           bank_reads = 0;

  function automatic logic [63:0] bank_word(input logic bonds, input logic [11:0] beat);
    if (!bonds) begin
      return spin_image[beat[9:0]];
    end
    if (beat[11:9] >= 3'd6) begin
      return '0;
    end
    return bond_image[beat];
  endfunction

  always @(posedge clk) begin
    if (hw_valid) begin
      bank_writes++;
      check(!eng_busy, "bank write while the engine runs");
      if (!hw_bonds) begin
        check(hw_beat[11:10] == 2'b00, "spin beat above 1023");
        spin_image[hw_beat[9:0]] <= hw_data;
      end else if (hw_beat[11:9] < 3'd6) begin
        bond_image[hw_beat] <= hw_data;
      end
    end
    if (hr_valid) begin
      bank_reads++;
      check(!eng_busy, "bank read while the engine runs");
      check(hr_bonds || hr_beat[11:10] == 2'b00, "spin read above 1023");
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[HOST_READ_LATENCY-2:0], hr_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_data_pipe[0] <= bank_word(hr_bonds, hr_beat);
    for (int i = 1; i < HOST_READ_LATENCY; i++) begin
      read_data_pipe[i] <= read_data_pipe[i-1];
    end
  end

  assign hr_data_valid = read_valid_pipe[HOST_READ_LATENCY-1];
  assign hr_data = read_data_pipe[HOST_READ_LATENCY-1];

  // transfer length
  int xfer_cycles = 0;

  always @(posedge clk) begin
    if (xfer_busy) begin
      xfer_cycles++;
    end
  end

  // output buffer never holds more than its credits
  always @(posedge clk) begin
    check(int'(u_host.fill) <= HOST_READ_LATENCY + 3, "output buffer overflow");
  end

  // configuration writes seen by the tiles
  typedef struct packed {
    logic [3:0]  tiles;
    logic [6:0]  addr;
    logic [31:0] data;
  } cfg_write_t;

  cfg_write_t cfg_log [$];
  logic [3:0] wake_before = '0;

  always @(posedge clk) begin
    if (cfg_valid != '0) begin
      check(cfg_valid == wake_before, "cfg_valid without cfg_wake in the cycle before");
      cfg_log.push_back('{cfg_valid, cfg_addr, cfg_data});
    end
    wake_before <= cfg_wake;
  end

  // host stream source and sink
  logic [63:0] source_beats [$];
  int          source_rate = 100;
  int          sink_rate = 100;
  logic [63:0] sink_beats [$];
  int          source_sent = 0;

  always @(posedge clk) begin
    bit moved;
    moved = host_in_valid && host_in_ready;
    if (moved) begin
      source_sent++;
      void'(source_beats.pop_front());
    end
    if (!host_in_valid || moved) begin
      if (source_beats.size() > 0 && ($urandom % 100) < source_rate) begin
        host_in_valid <= 1'b1;
        host_in_data <= source_beats[0];
      end else begin
        host_in_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (host_out_valid && host_out_ready) begin
      sink_beats.push_back(host_out_data);
    end
    host_out_ready <= ($urandom % 100) < sink_rate;
  end

  // port behaviour around resets, sampled at each clock
  int core_reset_clk = 0;
  int core_reset_reg = 0;
  int reg_reset_reg = 0;
  int reg_reset_clk = 0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  int acks = 0;
  bit      measure_latency = 1'b0;
  realtime request_time = 0;
  realtime latency_min = 1.0e9;
  realtime latency_max = 0;

  always @(posedge clk) begin
    core_reset_clk = rst_n ? 0 : core_reset_clk + 1;
    reg_reset_clk = (reg_reset_reg >= 3) ? reg_reset_clk + 1 : 0;
    if (core_reset_clk >= 3) begin
      check(!host_in_ready && !host_out_valid, "host stream active in reset");
      check(!stat_busy && !stat_done && !stat_error, "status high in reset");
      check(!xfer_busy && !eng_start && !xfer_start, "command in reset");
    end
    if (core_reset_clk >= 3 || reg_reset_clk >= 3) begin
      check(!port_acc_valid, "register access in reset");
    end
  end

  always @(posedge clk_reg) begin
    core_reset_reg = rst_core_n ? 0 : core_reset_reg + 1;
    reg_reset_reg = rst_reg_n ? 0 : reg_reset_reg + 1;
    if (core_reset_reg >= 3 || reg_reset_reg >= 3) begin
      check(!reg_ack, "reg_ack in reset");
    end
    if (reg_req && !req_before) begin
      request_time = $realtime;
    end
    if (reg_ack && !ack_before) begin
      acks++;
      if (measure_latency) begin
        latency_min = ($realtime - request_time < latency_min) ? $realtime - request_time : latency_min;
        latency_max = ($realtime - request_time > latency_max) ? $realtime - request_time : latency_max;
      end
      check(req_before, "reg_ack rose without a request");
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // every access reaching control is the master's current or previous one
  logic        master_we [2] = '{1'b0, 1'b0};
  logic [9:0]  master_addr [2] = '{10'd0, 10'd0};
  logic [31:0] master_wdata [2] = '{32'd0, 32'd0};
  int          performed = 0;

  always @(posedge clk) begin
    if (port_acc_valid && !direct) begin
      performed++;
      check((port_acc_we == master_we[0] && port_acc_addr == master_addr[0] && (!port_acc_we || port_acc_wdata == master_wdata[0]))
            || (port_acc_we == master_we[1] && port_acc_addr == master_addr[1] && (!port_acc_we || port_acc_wdata == master_wdata[1])),
            $sformatf("access %0d/%03h/%08h not issued by the master", port_acc_we, port_acc_addr, port_acc_wdata));
    end
  end

  // register master, four-phase, driving away from the clk_reg edge
  bit abandon_on_reset = 1'b0;
  bit reset_seen;

  task automatic reg_access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    int wait_cycles;
    @(negedge clk_reg);
    master_we[1] = master_we[0];
    master_addr[1] = master_addr[0];
    master_wdata[1] = master_wdata[0];
    master_we[0] = we;
    master_addr[0] = addr;
    master_wdata[0] = wdata;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    acked = 1'b0;
    rdata = '0;
    wait_cycles = 0;
    while (!acked) begin
      @(posedge clk_reg);
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end else if (abandon_on_reset && !rst_reg_n) begin
        break;
      end
      wait_cycles++;
      if (wait_cycles > 400) begin
        check(1'b0, $sformatf("no acknowledge for %03h", addr));
        break;
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack && wait_cycles < 400) begin
      @(posedge clk_reg);
      wait_cycles++;
    end
    check(!reg_ack, "reg_ack stuck high");
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b1, addr, wdata, rdata, acked);
    check(rdata == '0, $sformatf("reg_rdata %08h after a write", rdata));
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    bit acked;
    reg_access(1'b0, addr, '0, rdata, acked);
  endtask

  task automatic expect_read(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    check(rdata === expected, $sformatf("%s: read %03h gave %08h, expected %08h", what, addr, rdata, expected));
  endtask

  task automatic direct_write(input logic [9:0] addr, input logic [31:0] wdata);
    @(posedge clk);
    direct_valid <= 1'b1;
    direct_we <= 1'b1;
    direct_addr <= addr;
    direct_wdata <= wdata;
  endtask

  task automatic direct_idle();
    @(posedge clk);
    direct_valid <= 1'b0;
    wait_clk(2);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while ((eng_busy || xfer_busy) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(!eng_busy && !xfer_busy, $sformatf("engine or transfer still busy: eng_busy %0d xfer_busy %0d to_move %0d to_issue %0d credits %0d fill %0d dump %0d",
          eng_busy, xfer_busy, u_host.to_move, u_host.to_issue, u_host.credits, u_host.fill, u_host.dump));
    wait_clk(4);
  endtask

  task automatic clear_errors();
    reg_write(REG_STATUS, 32'h0000_0700);
  endtask

  // both resets at their minimum lengths
  task automatic reset_both();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      wait_clk(16);
      repeat (6) @(posedge clk_reg);
    join
    #(($urandom % 20000) * 1ps);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // tests
  logic [9:0] unlisted [13] = '{10'h008, 10'h00f, 10'h017, 10'h01f, 10'h020, 10'h0ff,
                              10'h13d, 10'h13e, 10'h13f, 10'h1fd, 10'h1ff, 10'h200, 10'h3ff};

  task automatic test_register_map();
    logic [31:0] rdata;
    cfg_write_t  entry;
    $display("register map");
    expect_read(REG_CTRL, '0, "CTRL after reset");
    expect_read(REG_SWEEPS, '0, "SWEEPS after reset");
    expect_read(REG_STATUS, '0, "STATUS after reset");
    expect_read(REG_SWEEP_COUNT, '0, "SWEEP_COUNT after reset");
    expect_read(REG_HOST_BASE, '0, "HOST_BASE after reset");
    expect_read(REG_HOST_COUNT, '0, "HOST_COUNT after reset");
    expect_read(REG_HOST_CMD, '0, "HOST_CMD after reset");
    expect_read(REG_CONFIG, CONFIG_WORD, "CONFIG");

    reg_write(REG_SWEEPS, 32'hdead_beef);
    expect_read(REG_SWEEPS, 32'hdead_beef, "SWEEPS");
    reg_write(REG_HOST_BASE, 32'hffff_f5a5);
    expect_read(REG_HOST_BASE, 32'h0000_05a5, "HOST_BASE bits 11:0");
    reg_write(REG_HOST_COUNT, 32'hffff_ffff);
    expect_read(REG_HOST_COUNT, 32'h0000_1fff, "HOST_COUNT bits 12:0");
    reg_write(REG_HOST_COUNT, 32'd0);
    reg_write(REG_HOST_CMD, 32'hffff_fffe);
    expect_read(REG_HOST_CMD, 32'd2, "HOST_CMD bits 1:0");
    wait_idle();
    reg_write(REG_HOST_CMD, 32'd0);
    wait_idle();
    expect_read(REG_HOST_CMD, 32'd0, "HOST_CMD cleared");
    reg_write(REG_CONFIG, 32'h1234_5678);
    expect_read(REG_CONFIG, CONFIG_WORD, "CONFIG read-only");
    reg_write(REG_SWEEP_COUNT, 32'h1234_5678);
    expect_read(REG_SWEEP_COUNT, '0, "SWEEP_COUNT read-only");
    reg_write(REG_STATUS, 32'hffff_ffff);
    expect_read(REG_STATUS, '0, "STATUS after writing ones");

    // thresholds go to every tile, seeds to one
    cfg_log.delete();
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 7; k++) begin
        reg_write(REG_THRESHOLD + 10'(8 * r + k), 32'h1000_0000 * (r + 1) + k);
      end
    end
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < LFG_WORDS; j += 20) begin
        reg_write(REG_SEED + 10'(64 * t + j), 32'hc000_0000 + 256 * t + j);
      end
    end
    wait_clk(4);
    check(cfg_log.size() == 14 + TILES * 4, $sformatf("%0d configuration writes", cfg_log.size()));
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 7; k++) begin
        entry = cfg_log.pop_front();
        check(entry.tiles == 4'hf && entry.addr == 7'(8 * r + k) && entry.data == 32'h1000_0000 * (r + 1) + k,
              $sformatf("threshold %0d %0d went as %h %h %h", r, k, entry.tiles, entry.addr, entry.data));
      end
    end
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < LFG_WORDS; j += 20) begin
        entry = cfg_log.pop_front();
        check(entry.tiles == 4'(1 << t) && entry.addr == {1'b1, 6'(j)} && entry.data == 32'hc000_0000 + 256 * t + j,
              $sformatf("seed %0d %0d went as %h %h %h", t, j, entry.tiles, entry.addr, entry.data));
      end
    end

    // write-only and unlisted addresses read 0 and take no write
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hffff_ffff);
      expect_read(unlisted[i], '0, "unlisted address");
    end
    expect_read(REG_THRESHOLD, '0, "THRESHOLD read");
    expect_read(REG_SEED + 10'd5, '0, "SEED read");
    wait_clk(4);
    check(cfg_log.size() == 0, "configuration write from an unlisted address");
    expect_read(REG_STATUS, '0, "STATUS after unlisted writes");
    check(start_pulses == 0 && stop_pulses == 0, "command from a register map write");
    reg_write(REG_SWEEPS, 32'd0);
  endtask

  task automatic test_collisions();
    logic [31:0] rdata;
    int          starts;
    int          stops;
    $display("collisions");

    // an endless run, START during it refused
    reg_write(REG_SWEEPS, 32'd0);
    starts = start_pulses;
    reg_write(REG_CTRL, 32'd1);
    check(start_pulses == starts + 1, "START not issued");
    expect_read(REG_STATUS, 32'h0000_0001, "STATUS while busy");
    check(stat_busy, "stat_busy while busy");
    reg_write(REG_CTRL, 32'd1);
    check(start_pulses == starts + 1, "START while busy issued");
    expect_read(REG_STATUS, 32'h0000_0201, "ERR_START");
    check(stat_error, "stat_error with ERR_START");

    // configuration writes refused while busy
    cfg_log.delete();
    reg_write(REG_THRESHOLD, 32'h5555_5555);
    reg_write(REG_SEED, 32'h5555_5555);
    expect_read(REG_STATUS, 32'h0000_0301, "ERR_CFG");

    // HOST_CMD refused while busy, SWEEPS still written
    reg_write(REG_HOST_CMD, 32'd1);
    expect_read(REG_STATUS, 32'h0000_0701, "ERR_XFER");
    expect_read(REG_HOST_CMD, 32'd0, "refused HOST_CMD not stored");
    reg_write(REG_SWEEPS, 32'd2);
    expect_read(REG_SWEEPS, 32'd2, "SWEEPS written while busy");

    // clearing one bit leaves the others
    reg_write(REG_STATUS, 32'h0000_0200);
    expect_read(REG_STATUS, 32'h0000_0501, "ERR_START cleared alone");
    reg_write(REG_CTRL, 32'd2);
    wait_idle();
    check(cfg_log.size() == 0, "configuration write while busy reached the tiles");
    expect_read(REG_STATUS, 32'h0000_0502, "DONE after the run");

    // a run of two sweeps
    reg_write(REG_CTRL, 32'd1);
    wait_idle();
    check(eng_sweep_count == 2, "two sweeps run");
    expect_read(REG_SWEEP_COUNT, 32'd2, "SWEEP_COUNT");
    check(stat_done && !stat_busy, "stat_done after the run");
    clear_errors();
    check(!stat_error, "stat_error cleared");

    // STOP while stopped does nothing, START clears DONE
    stops = stop_pulses;
    starts = start_pulses;
    reg_write(REG_CTRL, 32'd2);
    check(stop_pulses == stops, "STOP while stopped issued");
    reg_write(REG_SWEEPS, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    expect_read(REG_STATUS, 32'h0000_0001, "START clears DONE");

    // STOP while busy: pending, then the sweep completes
    reg_write(REG_CTRL, 32'd2);
    check(stop_pulses == stops + 1, "STOP while busy not issued");
    expect_read(REG_CTRL, 32'd2, "stop pending");
    wait_idle();
    expect_read(REG_CTRL, 32'd0, "stop no longer pending");
    expect_read(REG_STATUS, 32'h0000_0002, "DONE after STOP");

    // START and STOP together while stopped run one sweep
    check(start_pulses == starts + 1, "START after STOP while stopped");
    starts = start_pulses;
    reg_write(REG_SWEEPS, 32'd0);
    reg_write(REG_CTRL, 32'd3);
    check(start_pulses == starts + 1 && start_stop_pairs == 1, "START and STOP not issued together");
    wait_idle();
    expect_read(REG_SWEEP_COUNT, 32'd1, "one sweep from START and STOP");

    // START while a transfer is active, HOST_CMD while a transfer is active
    reg_write(REG_HOST_BASE, 32'd0);
    reg_write(REG_HOST_COUNT, 32'd64);
    source_rate = 0;
    reg_write(REG_HOST_CMD, 32'd0);
    starts = start_pulses;
    expect_read(REG_STATUS, 32'h0000_0006, "XFER while the load waits");
    reg_write(REG_CTRL, 32'd3);
    reg_write(REG_HOST_CMD, 32'd1);
    expect_read(REG_STATUS, 32'h0000_0606, "ERR_START and ERR_XFER during a transfer");
    check(start_pulses == starts && stop_pulses == stops + 2, "command during a transfer issued");
    for (int i = 0; i < 64; i++) begin
      source_beats.push_back({32'hfeed_0000, 32'(i)});
    end
    source_rate = 100;
    wait_idle();
    clear_errors();

    // back-to-back commands straight into control
    reg_write(REG_SWEEPS, 32'd1);
    direct = 1'b1;
    starts = start_pulses;
    direct_write(REG_CTRL, 32'd1);
    direct_write(REG_CTRL, 32'd1);
    direct_idle();
    check(start_pulses == starts + 1 && u_control.err_start, "second START in the next cycle");
    direct_write(REG_HOST_CMD, 32'd0);
    direct_idle();
    check(u_control.err_xfer, "HOST_CMD in the cycle after START");
    wait_idle();
    source_beats = '{64'h1, 64'h2, 64'h3};
    direct_write(REG_HOST_COUNT, 32'd3);
    direct_write(REG_STATUS, 32'h700);
    direct_write(REG_HOST_CMD, 32'd0);
    direct_write(REG_CTRL, 32'd1);
    direct_write(REG_HOST_CMD, 32'd0);
    direct_idle();
    check(u_control.err_start && u_control.err_xfer && start_pulses == starts + 1, "START or HOST_CMD in the cycle after HOST_CMD");
    check(source_beats.size() == 0 || xfer_busy, "three-beat load");
    wait_idle();
    direct_write(REG_STATUS, 32'h700);
    direct_write(REG_SEED, 32'h1);
    direct_write(REG_CTRL, 32'd1);
    direct_write(REG_THRESHOLD, 32'h2);
    direct_idle();
    check(u_control.err_cfg, "THRESHOLD in the cycle after START");
    wait_idle();
    direct_write(REG_STATUS, 32'h700);
    direct_idle();
    direct = 1'b0;
    wait_clk(4);
    cfg_log.delete();
    reg_write(REG_SWEEPS, 32'd0);
  endtask

  // load a range, then dump it, with random gaps and back-pressure
  task automatic transfer(input bit bonds, input int base, input int count, input int in_rate, input int out_rate);
    logic [63:0] beats [$];
    logic [63:0] word;
    int          beat;
    $display("transfer bonds=%0d base=%0d count=%0d rates %0d %0d", bonds, base, count, in_rate, out_rate);
    reg_write(REG_HOST_BASE, 32'(base));
    reg_write(REG_HOST_COUNT, 32'(count));
    for (int i = 0; i < count; i++) begin
      word = {$urandom, $urandom};
      beats.push_back(word);
      source_beats.push_back(word);
    end
    source_sent = 0;
    source_rate = in_rate;
    reg_write(REG_HOST_CMD, {30'd0, bonds, 1'b0});
    wait_idle();
    check(source_sent == count && source_beats.size() == 0, $sformatf("load took %0d beats", source_sent));

    sink_beats.delete();
    sink_rate = out_rate;
    reg_write(REG_HOST_CMD, {30'd0, bonds, 1'b1});
    wait_idle();
    check(sink_beats.size() == count, $sformatf("dump gave %0d beats", sink_beats.size()));
    for (int i = 0; i < count && i < sink_beats.size(); i++) begin
      beat = bonds ? (base + i) % 4096 : (base + i) % 1024;
      word = (bonds && beat >= 3072) ? 64'd0 : beats[i];
      check(sink_beats[i] == word, $sformatf("dump beat %0d gave %h, expected %h", beat, sink_beats[i], word));
    end
    sink_rate = 100;
  endtask

  task automatic test_host();
    int   cycles;
    $display("host stream");

    // beats offered with no transfer stay waiting
    source_sent = 0;
    source_beats.push_back(64'h0123_4567_89ab_cdef);
    wait_clk(20);
    check(host_in_valid && !host_in_ready && source_sent == 0, "beat accepted with no transfer");
    source_beats.delete();
    host_in_valid = 1'b0;
    wait_clk(2);

    transfer(1'b0, 1000, 50, 60, 50);
    transfer(1'b1, 3060, 40, 100, 30);
    transfer(1'b1, 4090, 20, 50, 100);
    transfer(1'b0, 0, 1024, 100, 100);
    transfer(1'b0, 7, 0, 100, 100);
    transfer(1'b1, 0, 4096, 100, 100);

    // sustained dump rate with host_out_ready high
    reg_write(REG_HOST_BASE, 32'd0);
    reg_write(REG_HOST_COUNT, 32'd1000);
    sink_beats.delete();
    xfer_cycles = 0;
    reg_write(REG_HOST_CMD, 32'd1);
    wait_idle();
    cycles = xfer_cycles;
    $display("FIGURE dump_cycles_per_1000_beats %0d", cycles);
    check(cycles <= 1000 + HOST_READ_LATENCY + 6, "dump below one beat per cycle");
    wait_clk(4);
  endtask

  // rst_n for 16 clk cycles, starting at each clk cycle of a register read
  task automatic test_core_reset_in_read();
    logic [31:0] rdata;
    bit          acked;
    int          acks_before;
    int          kept = 0;
    int          cleared = 0;
    $display("rst_n in every cycle of a read");
    for (int offset = 0; offset < 30; offset++) begin
      reg_write(REG_SWEEPS, 32'h5a5a_0000 + offset);
      acks_before = acks;
      fork
        reg_access(1'b0, REG_SWEEPS, '0, rdata, acked);
        begin
          wait_clk(offset);
          #(($urandom % 8000) * 1ps);
          rst_n = 1'b0;
          wait_clk(16);
          rst_n = 1'b1;
        end
      join
      check(acked && acks == acks_before + 1, $sformatf("offset %0d: %0d acknowledges", offset, acks - acks_before));
      check(rdata == 32'h5a5a_0000 + offset || rdata == 32'd0, $sformatf("offset %0d: read %08h", offset, rdata));
      kept += rdata != 32'd0;
      cleared += rdata == 32'd0;
      wait (rst_n);
      @(posedge clk_reg);
      expect_read(REG_CONFIG, CONFIG_WORD, "first access after rst_n");
    end
    $display("  read before the reset in %0d, after it in %0d", kept, cleared);
  endtask

  // rst_reg_n for 6 clk_reg cycles, starting at each clk_reg cycle of a write
  task automatic test_reg_reset_in_write(input bit abandon);
    logic [31:0] rdata;
    bit          acked;
    logic [31:0] value;
    int          starts;
    int          runs;
    if (abandon) begin
      $display("rst_reg_n in every cycle of a write, request dropped");
    end else begin
      $display("rst_reg_n in every cycle of a write, request held");
    end
    abandon_on_reset = abandon;
    runs = 0;
    for (int offset = 0; offset < 16; offset++) begin
      value = 32'ha000_0000 + offset;
      reg_write(REG_SWEEPS, 32'd1);
      starts = start_pulses;
      fork
        begin
          if (abandon) begin
            // START is not idempotent, so a double write would show
            reg_access(1'b1, REG_CTRL, 32'd1, rdata, acked);
          end else begin
            reg_access(1'b1, REG_HOST_BASE, value, rdata, acked);
          end
        end
        begin
          repeat (offset) @(posedge clk_reg);
          #(($urandom % 19000) * 1ps);
          rst_reg_n = 1'b0;
          repeat (6) @(posedge clk_reg);
          rst_reg_n = 1'b1;
        end
      join
      wait (rst_reg_n);
      @(posedge clk_reg);
      if (abandon) begin
        check(start_pulses - starts <= 1, $sformatf("offset %0d: START performed %0d times", offset, start_pulses - starts));
        runs += start_pulses - starts;
        reg_read(REG_SWEEPS, rdata);
        check(rdata == 32'd1, "first access after rst_reg_n");
        wait_idle();
      end else begin
        check(acked, $sformatf("offset %0d: held request not acknowledged", offset));
        reg_read(REG_HOST_BASE, rdata);
        check(rdata == {20'd0, value[11:0]}, $sformatf("offset %0d: HOST_BASE %08h", offset, rdata));
      end
      check(u_control.sweeps == 32'd1, "SWEEPS kept through rst_reg_n");
    end
    if (abandon) begin
      $display("  START performed in %0d of 16 abandoned writes", runs);
    end
    abandon_on_reset = 1'b0;
    clear_errors();
  endtask

  // rst_reg_n while a run goes on: the engine carries on
  task automatic test_reg_reset_in_run();
    int starts;
    $display("rst_reg_n during a run");
    reg_write(REG_SWEEPS, 32'd3);
    reg_write(REG_CTRL, 32'd1);
    rst_reg_n = 1'b0;
    repeat (6) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    expect_read(REG_STATUS, 32'h0000_0001, "run carries on through rst_reg_n");
    wait_idle();
    expect_read(REG_SWEEP_COUNT, 32'd3, "all sweeps after rst_reg_n");
  endtask

  // rst_n in the middle of a load and of a dump
  task automatic test_core_reset_in_transfer(input bit dump);
    int writes_before;
    int sent;
    $display("rst_n during a %s", dump ? "dump" : "load");
    reg_write(REG_HOST_BASE, 32'd100);
    reg_write(REG_HOST_COUNT, 32'd200);
    for (int i = 0; i < 200 && !dump; i++) begin
      source_beats.push_back({32'hbeef_0000, 32'(i)});
    end
    sink_beats.delete();
    source_sent = 0;
    source_rate = 70;
    sink_rate = 70;
    writes_before = bank_writes;
    reg_write(REG_HOST_CMD, {31'd0, dump});
    wait_clk(60);
    #1;
    rst_n = 1'b0;
    sent = source_sent;
    wait_clk(16);
    rst_n = 1'b1;
    source_beats.delete();
    host_in_valid = 1'b0;
    check(dump || (bank_writes - writes_before >= sent && bank_writes - writes_before <= source_sent),
          $sformatf("%0d beats accepted before rst_n, %0d in all, %0d written", sent, source_sent, bank_writes - writes_before));
    check(!dump || sink_beats.size() > 0, "no beat sent before the reset");
    for (int i = 0; i < sink_beats.size(); i++) begin
      check(sink_beats[i] == spin_image[100 + i], "dump beat sent before the reset");
    end
    @(posedge clk_reg);
    expect_read(REG_STATUS, 32'd0, "STATUS after rst_n");
    expect_read(REG_HOST_COUNT, 32'd0, "HOST_COUNT after rst_n");
    sink_rate = 100;
    source_rate = 100;
  endtask

  // an access in the first clk_reg cycle after each reset ends
  task automatic test_first_access();
    $display("access in the first cycle after each reset");
    for (int i = 0; i < 8; i++) begin
      #(($urandom % 20000) * 1ps);
      rst_n = 1'b0;
      wait_clk(16);
      #(($urandom % 8500) * 1ps);
      rst_n = 1'b1;
      expect_read(REG_CONFIG, CONFIG_WORD, "first access after rst_n");
      reg_write(REG_SWEEPS, 32'(i + 100));
      #(($urandom % 20000) * 1ps);
      rst_reg_n = 1'b0;
      repeat (6) @(posedge clk_reg);
      #(($urandom % 20000) * 1ps);
      rst_reg_n = 1'b1;
      expect_read(REG_SWEEPS, 32'(i + 100), "first access after rst_reg_n");
      #(($urandom % 20000) * 1ps);
      reset_both();
      expect_read(REG_SWEEPS, 32'd0, "first access after both resets");
    end
  endtask

  initial begin
    logic [31:0] rdata;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 3100;
    end
    $timeformat(-9, 3, " ns", 0);
    $display("clk_reg phase %0d ps", phase_ps);

    // Start from a random state with the resets high for a few cycles. A reset
    // that is low from time zero gives no edge, and the simulator would then
    // leave flops behind a closed clock gate uncleared.
    #(($urandom % 30000) * 1ps);
    reset_both();
    armed = 1'b1;

    // no control output unknown after the reset
    check(!$isunknown({reg_ack, reg_rdata, host_in_ready, host_out_valid, stat_busy, stat_done, stat_error}),
          "unknown port output after reset");
    check(!$isunknown({port_acc_valid, eng_start, eng_stop, xfer_start, xfer_busy, cfg_wake, cfg_valid, hw_valid, hr_valid}),
          "unknown internal control after reset");
    start_pulses = 0;
    stop_pulses = 0;
    start_stop_pairs = 0;
    acks = 0;
    performed = 0;
    expect_read(REG_CONFIG, CONFIG_WORD, "first access after both resets");

    measure_latency = 1'b1;
    test_register_map();
    measure_latency = 1'b0;
    test_collisions();
    test_host();
    test_first_access();
    test_core_reset_in_read();
    test_reg_reset_in_write(1'b0);
    test_reg_reset_in_write(1'b1);
    test_reg_reset_in_run();
    test_core_reset_in_transfer(1'b0);
    test_core_reset_in_transfer(1'b1);

    // both again in mid-run, then an access in the first cycle
    reg_write(REG_SWEEPS, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    wait_clk(30);
    reset_both();
    expect_read(REG_STATUS, 32'd0, "STATUS after both resets in a run");
    check(!eng_busy, "engine stopped by rst_n");

    $display("register accesses performed %0d, acknowledged %0d", performed, acks);
    $display("FIGURE reg_latency_ns min %0.1f max %0.1f (reg_req to reg_ack at clk_reg edges, register map test)", latency_min, latency_max);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "control unit test failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "control unit test timed out");
  end

endmodule
