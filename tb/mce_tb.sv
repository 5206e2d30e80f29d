// Self-checking top-level testbench of mce_top
module mce_tb;
  import mce_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam bit [9:0] ADDR_CTRL = 10'h000;
  localparam bit [9:0] ADDR_SWEEPS = 10'h001;
  localparam bit [9:0] ADDR_STATUS = 10'h002;
  localparam bit [9:0] ADDR_SWEEP_COUNT = 10'h003;
  localparam bit [9:0] ADDR_HOST_BASE = 10'h004;
  localparam bit [9:0] ADDR_HOST_COUNT = 10'h005;
  localparam bit [9:0] ADDR_HOST_CMD = 10'h006;
  localparam bit [9:0] ADDR_CONFIG = 10'h007;
  localparam bit [9:0] ADDR_THRESHOLD = 10'h010;
  localparam bit [9:0] ADDR_SEED = 10'h100;

  localparam bit [31:0] CTRL_START = 32'h1;
  localparam bit [31:0] CTRL_STOP = 32'h2;
  localparam bit [31:0] STATUS_BUSY = 32'h001;
  localparam bit [31:0] STATUS_DONE = 32'h002;
  localparam bit [31:0] STATUS_XFER = 32'h004;
  localparam bit [31:0] STATUS_ERR_CFG = 32'h100;
  localparam bit [31:0] STATUS_ERR_START = 32'h200;
  localparam bit [31:0] STATUS_ERR_XFER = 32'h400;

  localparam real REG_PERIOD_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 6;

  // Slot issue relative to the first cycle of stat_busy, and slot to
  // write-back, as bounds. The pipeline table gives 11 cycles from slot to
  // write-back and the read to write-back limit allows up to 15.
  localparam int SLOT_OFFSET_MIN = -2;
  localparam int SLOT_OFFSET_MAX = 4;
  localparam int WRITE_BACK_MIN = 9;
  localparam int WRITE_BACK_MAX = 15;

  // register access slower than this is not prompt
  localparam int PROMPT_ACK_CYCLES = 12;

  // stat_busy is high for this many cycles beyond the sweeps of a run
  localparam int RUN_TAIL_CYCLES = 11;

  // ports
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic host_in_valid = 1'b0;
  logic [63:0] host_in_data = '0;
  logic host_in_ready;
  logic host_out_valid;
  logic [63:0] host_out_data;
  logic host_out_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic stat_busy;
  logic stat_done;
  logic stat_error;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  mce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .host_in_valid(host_in_valid),
    .host_in_data(host_in_data),
    .host_in_ready(host_in_ready),
    .host_out_valid(host_out_valid),
    .host_out_data(host_out_data),
    .host_out_ready(host_out_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .stat_busy(stat_busy),
    .stat_done(stat_done),
    .stat_error(stat_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mce_model model = new;

  // run settings
  string test_name = "workload";
  int run_seed = 1;
  real period_ns = 8.5;
  real reg_phase_ns = 3.7;
  int lanes = 16;
  int halves = 1;
  int sweep_length = 1088;
  int failures = 0;
  bit monitors_on = 1'b0;

  // CONFIG bits 23:16, from +expected_revision=HEX
  bit [7:0] expected_revision;

  // Don't-care data and write order come from a source of their own, so the
  // problem instances stay those of the model's stream.
  bit [31:0] bench_random_state = 32'h2545_f491;

  function automatic bit [31:0] bench_random();
    bench_random_state ^= bench_random_state << 13;
    bench_random_state ^= bench_random_state >> 17;
    bench_random_state ^= bench_random_state << 5;
    return bench_random_state;
  endfunction

  // Port inputs between accesses and the timed reads draw from a source of
  // their own, so that they leave the runs' other random choices alone.
  bit [31:0] idle_random_state = 32'h1234_5679;

  function automatic bit [31:0] idle_random();
    idle_random_state ^= idle_random_state << 13;
    idle_random_state ^= idle_random_state >> 17;
    idle_random_state ^= idle_random_state << 5;
    return idle_random_state;
  endfunction

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (%s, %0.1f ns)", reason, test_name, $realtime);
    $error("%s", reason);
  endfunction

  // one or two hex digits, as in +expected_revision=12
  function automatic bit parse_revision(input string text, output bit [7:0] value);
    value = '0;
    if (text.len() < 1 || text.len() > 2) return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]})) return 1'b0;
    value = 8'(text.atohex());
    return 1'b1;
  endfunction

  // activity counts for the power windows
  longint register_accesses = 0;
  longint config_writes = 0;
  longint host_beats = 0;

  // cycle count and stat_busy
  longint cycle = 0;
  longint busy_cycles = 0;
  longint busy_rise_cycle = 0;
  realtime busy_rise_time = 0;
  realtime busy_fall_time = 0;
  longint busy_fall_cycle = 0;
  longint accesses_at_busy_rise = 0;
  longint accesses_at_busy_fall = 0;
  longint beats_at_busy_rise = 0;
  longint beats_at_busy_fall = 0;
  int busy_rises = 0;
  int busy_falls = 0;
  logic busy_last = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (stat_busy) busy_cycles++;
    if (stat_busy && !busy_last) begin
      busy_rises++;
      busy_rise_cycle = cycle;
      busy_rise_time = $realtime;
      accesses_at_busy_rise = register_accesses;
      beats_at_busy_rise = host_beats;
    end
    if (!stat_busy && busy_last) begin
      busy_falls++;
      busy_fall_cycle = cycle;
      busy_fall_time = $realtime;
      accesses_at_busy_fall = register_accesses;
      beats_at_busy_fall = host_beats;
    end
    busy_last = stat_busy;
  end

  // ports held quiet in reset
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  realtime core_reset_fall_time = 0;

  always @(negedge rst_n) core_reset_fall_time = $realtime;
  always @(posedge clk) core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  always @(posedge clk_reg) reg_reset_edges <= rst_reg_n ? 0 : reg_reset_edges + 1;

  always @(negedge clk) begin
    if (core_reset_edges >= 3) begin
      if (host_in_ready) fail("host_in_ready high in compute reset");
      if (host_out_valid) fail("host_out_valid high in compute reset");
      if (stat_busy || stat_done || stat_error) fail("stat outputs high in compute reset");
    end
  end

  // DONE is set at the edge after the one at which BUSY falls, so
  // stat_done rises one cycle after stat_busy falls. A START taken in that
  // cycle keeps DONE low and raises BUSY again, and a compute reset clears
  // both, so windows near either are not judged.
  logic [1:0] busy_seen = '0;
  logic done_at_fall = 1'b0;
  int core_run_edges = 0;

  always @(negedge clk) begin
    core_run_edges = rst_n ? core_run_edges + 1 : 0;
    if (monitors_on && core_run_edges >= 8 && busy_seen == 2'b10 && !stat_busy) begin
      if (done_at_fall) fail("stat_done high in the cycle in which stat_busy fell");
      if (!stat_done) fail("stat_done not high one cycle after stat_busy fell");
    end
    done_at_fall = stat_done;
    busy_seen = {busy_seen[0], stat_busy};
  end

  always @(negedge clk_reg) begin
    if (reg_ack && reg_reset_edges >= 3) fail("reg_ack high in register reset");
    if (reg_ack && !rst_n && $realtime - core_reset_fall_time > 4 * period_ns + 4 * REG_PERIOD_NS)
      fail("reg_ack high in compute reset");
  end

  // Four-phase handshake as seen at clk_reg edges. A master in register
  // reset drops its request at once, while the port may still finish the
  // access until its synchronizer acts, so those edges are not judged.
  logic ack_last = 1'b0;
  logic req_last = 1'b0;
  logic reg_reset_last = 1'b0;

  always @(posedge clk_reg) begin
    if (monitors_on && reg_ack && !ack_last && !req_last && rst_reg_n && !reg_reset_last)
      fail("reg_ack rose with no request");
    ack_last = reg_ack;
    req_last = reg_req;
    reg_reset_last = !rst_reg_n;
  end

  // reg_rdata is valid while reg_ack is high, so it holds until the fall
  logic [31:0] rdata_last = '0;
  logic rdata_ack_last = 1'b0;

  always @(negedge clk_reg) begin
    if (monitors_on && reg_ack && rdata_ack_last && reg_rdata != rdata_last)
      fail($sformatf("reg_rdata changed from 0x%0h to 0x%0h while reg_ack was high", rdata_last, reg_rdata));
    rdata_last = reg_rdata;
    rdata_ack_last = reg_ack;
  end

  // Edge C0 of each access: the first clk edge after the clk_reg edge that
  // follows the one at which reg_req is first sampled high. A read returns
  // the register as held in the clk cycle from C2, or from C3. Cycle k runs
  // from edge k, and the counter cycle holds k through it.
  int access_stage = 0;
  bit access_write = 1'b0;
  bit [9:0] access_address = '0;
  bit access_near_reset = 1'b0;
  longint access_c0 = 0;
  longint read_c0 = 0;
  realtime reset_low_time = -1.0e9;

  always @(posedge clk_reg) begin
    if (!rst_n || !rst_reg_n) reset_low_time = $realtime;
    if (!reg_req) begin
      access_stage = 0;
    end else if (access_stage == 0) begin
      access_stage = 1;
      access_write = reg_we;
      access_address = reg_addr;
      access_near_reset = $realtime - reset_low_time < 8 * REG_PERIOD_NS;
    end else if (access_stage == 1) begin
      access_stage = 2;
    end
  end

  // An access that meets a reset, or follows one closely, may be taken at
  // another edge or performed twice, so it is not timed.
  always @(negedge rst_n or negedge rst_reg_n) begin
    reset_low_time = $realtime;
    access_near_reset = 1'b1;
  end

  always @(posedge clk) begin
    if (access_stage == 2) begin
      access_c0 = cycle + 1;
      access_stage = 3;
    end
  end

  // stat_busy, stat_done and stat_error show STATUS one cycle late, so a
  // STATUS read must match them in cycle C3 or C4.
  localparam int STAT_HISTORY = 64;
  logic [2:0] stat_history [STAT_HISTORY];
  int status_reads_timed = 0;

  always @(negedge clk) stat_history[cycle % STAT_HISTORY] = {stat_error, stat_done, stat_busy};

  function automatic bit [2:0] status_outputs(input bit [31:0] status);
    return {|status[10:8], status[1], status[0]};
  endfunction

  // accesses and beats counted for the power windows
  function automatic bit is_table_address(input bit [9:0] address);
    if (address[9:4] == ADDR_THRESHOLD[9:4]) return address[2:0] != 3'd7;
    return address[9:8] == ADDR_SEED[9:8] && address[5:0] < 6'(STATE_WORDS);
  endfunction

  logic ack_counted_last = 1'b0;

  always @(negedge clk)
    if ((host_in_valid && host_in_ready) || (host_out_valid && host_out_ready)) host_beats++;

  always @(negedge clk_reg) begin
    if (reg_ack && !ack_counted_last && access_stage == 3) begin
      register_accesses++;
      if (access_write && is_table_address(access_address)) config_writes++;
      read_c0 = access_c0;
      if (monitors_on && !access_write && access_address == ADDR_STATUS && !access_near_reset
          && cycle - access_c0 < STAT_HISTORY - 8) begin
        status_reads_timed++;
        if (status_outputs(reg_rdata) != stat_history[(access_c0 + 3) % STAT_HISTORY]
            && status_outputs(reg_rdata) != stat_history[(access_c0 + 4) % STAT_HISTORY])
          fail($sformatf("STATUS 0x%03h read with C0 at edge %0d, but stat_error/done/busy were %03b and %03b in cycles C3 and C4",
                         reg_rdata, access_c0, stat_history[(access_c0 + 3) % STAT_HISTORY],
                         stat_history[(access_c0 + 4) % STAT_HISTORY]));
      end
    end
    ack_counted_last = reg_ack;
  end

  // host streams: a dump beat holds until taken, no beats outside a transfer
  bit load_window = 1'b0;
  bit dump_window = 1'b0;
  logic out_valid_last = 1'b0;
  logic out_ready_last = 1'b0;
  logic [63:0] out_data_last = '0;

  always @(posedge clk) begin
    if (monitors_on && rst_n && core_reset_edges == 0 && out_valid_last && !out_ready_last) begin
      if (!host_out_valid) fail("host_out_valid fell before its beat moved");
      else if (host_out_data != out_data_last) fail("host_out_data changed before its beat moved");
    end
    if (monitors_on && !load_window && host_in_ready) fail("host_in_ready high with no load active");
    if (monitors_on && !dump_window && host_out_valid) fail("host_out_valid high with no dump active");
    if (monitors_on && stat_busy && (host_in_ready || host_out_valid)) fail("host stream active while busy");
    out_valid_last = host_out_valid;
    out_ready_last = host_out_ready;
    out_data_last = host_out_data;
  end

  // Register port master. One process drives the port, so its code is built
  // once, and callers post a request and wait until it is served.
  bit reg_master_abort = 1'b0;
  int reg_latency = 0;
  realtime reg_ack_time = 0;
  realtime reg_ack_rise_time = 0;
  event reg_request;
  bit reg_pending = 1'b0;
  bit request_write;
  bit [9:0] request_address;
  bit [31:0] request_data;
  bit [31:0] request_result;
  bit request_acked;

  always @(posedge reg_ack) reg_ack_rise_time = $realtime;

  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit acked);
    request_write = write;
    request_address = address;
    request_data = data;
    reg_pending = 1'b1;
    wait (!reg_pending);
    read_data = request_result;
    acked = request_acked;
  endtask

  initial forever begin
    wait (reg_pending);
    serve_register_access(request_write, request_address, request_data, request_result, request_acked);
    reg_pending = 1'b0;
  end

  task automatic serve_register_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                                       output bit [31:0] read_data, output bit acked);
    int waited = 0;
    acked = 1'b0;
    read_data = '0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    ->reg_request;
    forever begin
      @(negedge clk_reg);
      if (reg_master_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    acked = 1'b1;
    reg_latency = waited + 1;
    reg_ack_time = $realtime;
    reg_req = 1'b0;
    if (write && read_data != 0) fail($sformatf("reg_rdata 0x%0h after a write to 0x%03h", read_data, address));

    // the other inputs are free while reg_req is low
    reg_we = idle_random() % 2 == 1;
    reg_addr = 10'(idle_random());
    reg_wdata = idle_random();
    waited = 0;
    while (reg_ack) begin
      @(negedge clk_reg);
      if (reg_master_abort) return;
      waited++;
      if (waited > 400) begin
        fail("reg_ack stuck high");
        return;
      end
    end
  endtask

  task automatic reg_write(input bit [9:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    bit acked;
    reg_access(1'b1, address, data, ignored, acked);
    if (!acked) fail($sformatf("write to 0x%03h not acknowledged", address));
  endtask

  // reg_wdata means nothing in a read, so reads drive random data on it
  task automatic reg_read(input bit [9:0] address, output bit [31:0] data);
    reg_read_filled(address, bench_random(), data);
  endtask

  task automatic reg_read_filled(input bit [9:0] address, input bit [31:0] fill, output bit [31:0] data);
    bit acked;
    reg_access(1'b0, address, fill, data, acked);
    if (!acked) fail($sformatf("read of 0x%03h not acknowledged", address));
  endtask

  task automatic reg_expect(input bit [9:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  function automatic bit [9:0] threshold_address(input int replica, input int k);
    return ADDR_THRESHOLD + 10'(8 * replica + k);
  endfunction

  function automatic bit [9:0] seed_address(input int tile, input int word);
    return ADDR_SEED + 10'(64 * tile + word);
  endfunction

  // resets
  task automatic power_on_reset(input bit minimum);
    // A simulator clears a flop asynchronously only at a falling edge of its
    // reset, and a flop behind a closed clock gate sees no clock edge either,
    // so the resets start high and fall once the clocks are running.
    #(REG_PERIOD_NS * 4);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        #(period_ns * (minimum ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + 8));
        rst_n = 1'b1;
      end
      begin
        #(reg_phase_ns + REG_PERIOD_NS * (minimum ? REG_RESET_CYCLES : REG_RESET_CYCLES + 4));
        rst_reg_n = 1'b1;
      end
    join

    // forget what the outputs did before the reset acted
    busy_rises = 0;
    busy_falls = 0;
    busy_cycles = 0;
    monitors_on = 1'b1;
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input bit drop_request);
    rst_reg_n = 1'b0;
    if (drop_request) begin
      reg_master_abort = 1'b1;
      reg_req = 1'b0;
    end
    #(REG_PERIOD_NS * REG_RESET_CYCLES);
    rst_reg_n = 1'b1;
  endtask

  // Both resets start together and each lasts its own minimum.
  task automatic both_reset_pulse();
    reg_master_abort = 1'b1;
    reg_req = 1'b0;
    fork
      core_reset_pulse();
      reg_reset_pulse(1'b1);
    join
  endtask

  // CONFIG fields, one message each
  function automatic void check_config(input bit [31:0] config_word, input string what);
    if (config_word[7:0] != 8'(lanes))
      fail($sformatf("%s: CONFIG LANES %0d, expected %0d", what, config_word[7:0], lanes));
    if (config_word[15:8] != 8'(TILES))
      fail($sformatf("%s: CONFIG tiles %0d, expected %0d", what, config_word[15:8], TILES));
    if (config_word[23:16] != expected_revision)
      fail($sformatf("%s: CONFIG REVISION 0x%02h, expected 0x%02h", what, config_word[23:16], expected_revision));
    if (config_word[31:24] != 0)
      fail($sformatf("%s: CONFIG bits 31:24 0x%02h, expected 0", what, config_word[31:24]));
  endfunction

  task automatic config_expect(input string what);
    bit [31:0] config_word;
    reg_read(ADDR_CONFIG, config_word);
    check_config(config_word, what);
  endtask

  // The lane count is taken from CONFIG, and every run checks it through the
  // length of its sweeps.
  task automatic read_config();
    bit [31:0] config_word;
    reg_read(ADDR_CONFIG, config_word);
    lanes = config_word[7:0];
    if (lanes != 8 && lanes != 16) begin
      fail($sformatf("CONFIG gives %0d lanes, and only 8 and 16 are supported", lanes));
      lanes = 16;
    end
    check_config(config_word, "first read");
    halves = ROW_BITS / lanes;
    sweep_length = model.sweep_cycles(lanes);
    $display("config: %0d lanes, sweep of %0d cycles, clk %0.2f ns, clk_reg phase %0.2f ns", lanes, sweep_length,
             period_ns, reg_phase_ns);
  endtask

  task automatic check_cleared(input string what);
    reg_expect(ADDR_CTRL, 0, {what, ": CTRL"});
    reg_expect(ADDR_SWEEPS, 0, {what, ": SWEEPS"});
    reg_expect(ADDR_STATUS, 0, {what, ": STATUS"});
    reg_expect(ADDR_SWEEP_COUNT, 0, {what, ": SWEEP_COUNT"});
    reg_expect(ADDR_HOST_BASE, 0, {what, ": HOST_BASE"});
    reg_expect(ADDR_HOST_COUNT, 0, {what, ": HOST_COUNT"});
    reg_expect(ADDR_HOST_CMD, 0, {what, ": HOST_CMD"});
    config_expect(what);
    @(negedge clk);
    if (stat_busy || stat_done || stat_error) fail({what, ": stat outputs not cleared"});
    if (host_in_ready || host_out_valid) fail({what, ": host stream not idle"});
  endtask

  task automatic check_status(input bit [31:0] expected, input string what);
    bit [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status != expected) fail($sformatf("%s: STATUS 0x%03h, expected 0x%03h", what, status, expected));
    @(negedge clk);
    if (stat_done != expected[1]) fail($sformatf("%s: stat_done %0d", what, stat_done));
    if (stat_error != |expected[10:8]) fail($sformatf("%s: stat_error %0d", what, stat_error));
  endtask

  // Error bits are cleared only by a write with 1 in them
  task automatic check_errors_sticky(input bit [31:0] expected, input string what);
    bit [31:0] status;
    repeat (2) begin
      reg_read_filled(ADDR_STATUS, 32'hffff_ffff, status);
      if (status != expected)
        fail($sformatf("%s: STATUS 0x%03h after a read with ones on reg_wdata, expected 0x%03h", what, status,
                       expected));
    end
    reg_write(ADDR_STATUS, ~(STATUS_ERR_CFG | STATUS_ERR_START | STATUS_ERR_XFER));
    check_status(expected, {what, ": write with the error bits at 0"});
  endtask

  task automatic wait_reg_ack(input logic level, input string what);
    int waited = 0;
    while (reg_ack !== level) begin
      @(negedge clk_reg);
      if (++waited > 400) begin
        fail($sformatf("%s: reg_ack not %0d", what, level));
        return;
      end
    end
  endtask

  // Tables. Words 0 to 13 are thresholds and the rest seeds, tile by tile.
  // The order of table writes is free, so it is shuffled, and a caller can
  // have seed word last_seed_word of a random tile written last.
  localparam int TABLE_WORDS = 14 + TILES * STATE_WORDS;

  task automatic write_table_word(input int index);
    if (index < 14) begin
      reg_write(threshold_address(index / 7, index % 7), model.threshold[index / 7][index % 7]);
    end else begin
      int tile = (index - 14) / STATE_WORDS;
      int word = (index - 14) % STATE_WORDS;
      reg_write(seed_address(tile, word), model.seed_word(tile, word));
    end
  endtask

  task automatic write_tables(input bit thresholds, input bit seeds, input int last_seed_word = -1);
    int order [TABLE_WORDS];
    int count = 0;
    if (thresholds)
      for (int index = 0; index < 14; index++) order[count++] = index;
    if (seeds)
      for (int index = 14; index < TABLE_WORDS; index++) order[count++] = index;
    for (int index = count - 1; index > 0; index--) begin
      int other = int'(bench_random() % (index + 1));
      int moved = order[index];
      order[index] = order[other];
      order[other] = moved;
    end

    if (seeds && last_seed_word >= 0) begin
      int chosen = 14 + int'(bench_random() % TILES) * STATE_WORDS + last_seed_word;
      for (int index = 0; index < count - 1; index++)
        if (order[index] == chosen) begin
          order[index] = order[count - 1];
          order[count - 1] = chosen;
        end
    end

    for (int index = 0; index < count; index++) write_table_word(order[index]);
  endtask

  task automatic write_thresholds();
    write_tables(1'b1, 1'b0);
  endtask

  task automatic write_seeds(input int last_seed_word = -1);
    write_tables(1'b0, 1'b1, last_seed_word);
  endtask

  // host transfers
  bit host_abort = 1'b0;
  int beats_moved = 0;
  bit [63:0] received [BOND_BEATS];
  bit [63:0] sent [BOND_BEATS];
  longint moved_edge [BOND_BEATS];

  task automatic host_command(input bit dump, input bit bonds, input int base, input int count);
    beats_moved = 0;
    reg_write(ADDR_HOST_BASE, base);
    reg_write(ADDR_HOST_COUNT, count);
    if (dump) dump_window = 1'b1;
    else load_window = 1'b1;
    reg_write(ADDR_HOST_CMD, {30'h0, bonds, dump});
  endtask

  bit send_pending = 1'b0;
  bit receive_pending = 1'b0;
  bit transfer_bonds;
  bit transfer_flag;
  int transfer_base;
  int transfer_count;
  int transfer_percent;

  task automatic host_send(input bit bonds, input int base, input int count, input int gap_percent,
                           input bit fresh);
    transfer_bonds = bonds;
    transfer_base = base;
    transfer_count = count;
    transfer_percent = gap_percent;
    transfer_flag = fresh;
    send_pending = 1'b1;
    wait (!send_pending);
  endtask

  task automatic host_receive(input bit bonds, input int base, input int count, input int ready_percent,
                              input bit compare);
    transfer_bonds = bonds;
    transfer_base = base;
    transfer_count = count;
    transfer_percent = ready_percent;
    transfer_flag = compare;
    receive_pending = 1'b1;
    wait (!receive_pending);
  endtask

  initial forever begin
    wait (send_pending || receive_pending);
    if (send_pending) begin
      serve_load(transfer_bonds, transfer_base, transfer_count, transfer_percent, transfer_flag);
      send_pending = 1'b0;
    end else begin
      serve_dump(transfer_bonds, transfer_base, transfer_count, transfer_percent, transfer_flag);
      receive_pending = 1'b0;
    end
  end

  // Offers count beats with random gaps. Fresh data goes into the model as
  // each beat moves; otherwise the model's own beats are sent.
  task automatic serve_load(input bit bonds, input int base, input int count, input int gap_percent,
                            input bit fresh);
    int index = 0;
    int stalled = 0;
    bit taken = 1'b0;
    beats_moved = 0;
    for (int i = 0; i < count; i++) begin
      int beat = (base + i) % model.space_beats(bonds);
      sent[i] = fresh ? model.random64() : model.space_beat(bonds, beat);
      moved_edge[i] = -1;
    end
    while (index < count) begin
      @(negedge clk);
      if (taken) begin
        host_in_valid = 1'b0;
        taken = 1'b0;
      end
      if (host_abort) break;
      if (index < count && !host_in_valid && model.random_below(100) >= gap_percent) begin
        host_in_valid = 1'b1;
        host_in_data = sent[index];
      end
      if (host_in_valid && host_in_ready) begin
        if (fresh) model.load_space_beat(bonds, (base + index) % model.space_beats(bonds), sent[index]);
        moved_edge[index] = cycle + 1;
        index++;
        beats_moved = index;
        taken = 1'b1;
        stalled = 0;
      end else if (++stalled > 2000) begin
        fail($sformatf("load beat %0d of %0d not accepted", index, count));
        break;
      end
    end

    // one more beat must not be taken
    @(negedge clk);
    host_in_valid = 1'b0;
    load_window = 1'b0;
    if (!host_abort && index == count) begin
      host_in_valid = 1'b1;
      host_in_data = model.random64();
      repeat (6) begin
        if (host_in_ready) fail("load took a beat beyond HOST_COUNT");
        @(negedge clk);
      end
      host_in_valid = 1'b0;
    end
  endtask

  task automatic serve_dump(input bit bonds, input int base, input int count, input int ready_percent,
                            input bit compare);
    int index = 0;
    int stalled = 0;
    int mismatches = 0;
    beats_moved = 0;
    while (index < count) begin
      @(negedge clk);
      if (host_abort) break;
      host_out_ready = model.random_below(100) < ready_percent;
      if (host_out_valid && host_out_ready) begin
        received[index] = host_out_data;
        if (compare && host_out_data != model.space_beat(bonds, (base + index) % model.space_beats(bonds))) begin
          mismatches++;
          if (mismatches <= 6)
            $display("  %s beat %0d: got %016h, expected %016h", bonds ? "bond" : "spin",
                     (base + index) % model.space_beats(bonds), host_out_data,
                     model.space_beat(bonds, (base + index) % model.space_beats(bonds)));
        end
        index++;
        beats_moved = index;
        stalled = 0;
      end else if (++stalled > 2000) begin
        fail($sformatf("dump beat %0d of %0d not offered", index, count));
        break;
      end
    end

    // no beat beyond the count
    @(negedge clk);
    host_out_ready = 1'b1;
    dump_window = 1'b0;
    if (!host_abort && index == count) begin
      repeat (6) begin
        if (host_out_valid) fail("dump offered a beat beyond HOST_COUNT");
        @(negedge clk);
      end
    end
    host_out_ready = 1'b0;
    if (mismatches > 0)
      fail($sformatf("%0d of %0d %s beats differ from the model", mismatches, count, bonds ? "bond" : "spin"));
  endtask

  task automatic load(input bit bonds, input int base, input int count, input int gap_percent, input bit fresh);
    host_command(1'b0, bonds, base, count);
    host_send(bonds, base, count, gap_percent, fresh);
  endtask

  task automatic dump(input bit bonds, input int base, input int count, input int ready_percent,
                      input bit compare);
    host_command(1'b1, bonds, base, count);
    host_receive(bonds, base, count, ready_percent, compare);
  endtask

  task automatic check_spins(input string what, input int ready_percent = 100);
    int failures_before = failures;
    dump(1'b0, 0, SPIN_BEATS, ready_percent, 1'b1);
    if (failures == failures_before) $display("%s: all 65536 spins match the model", what);
    else fail({what, ": spins differ from the model"});
  endtask

  // problem instance and loading
  task automatic prepare_problem(input real beta_0, input real beta_1);
    model.random_couplings();
    model.random_spins();
    model.random_generators();
    model.heat_bath_table(0, beta_0);
    model.heat_bath_table(1, beta_1);
  endtask

  task automatic load_everything(input int gap_percent, input int last_seed_word = -1);
    write_tables(1'b1, 1'b1, last_seed_word);
    load(1'b0, 0, SPIN_BEATS, gap_percent, 1'b0);
    load(1'b1, 0, BOND_BANKS * BANK_WORDS, gap_percent, 1'b0);
  endtask

  // runs
  longint spin_flips = 0;
  spin_image_t previous_spins;
  int busy_falls_at_start = 0;
  int busy_rises_at_start = 0;

  task automatic start_run(input int sweeps, input bit [31:0] command = CTRL_START);
    reg_write(ADDR_SWEEPS, sweeps);
    start_command(command);
  endtask

  task automatic start_command(input bit [31:0] command);
    busy_cycles = 0;
    busy_falls_at_start = busy_falls;
    busy_rises_at_start = busy_rises;
    reg_write(ADDR_CTRL, command);
  endtask

  task automatic wait_run_end(input int limit_cycles);
    longint deadline = cycle + limit_cycles;
    while (busy_falls == busy_falls_at_start) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail($sformatf("run did not end within %0d cycles", limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_busy_cycles(input longint count);
    longint deadline = cycle + count + 4 * sweep_length;
    while (busy_cycles < count) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail("engine not busy");
        return;
      end
    end
  endtask

  task automatic finish_run(input int sweeps, input bit [31:0] status, input string what);
    longint expected_busy = longint'(sweeps) * sweep_length + RUN_TAIL_CYCLES;
    if (busy_cycles != expected_busy)
      fail($sformatf("%s: stat_busy high for %0d cycles, expected %0d", what, busy_cycles, expected_busy));
    check_status(status, what);
    reg_expect(ADDR_SWEEP_COUNT, sweeps, {what, ": SWEEP_COUNT"});
    reg_expect(ADDR_CTRL, 0, {what, ": CTRL after the run"});
    repeat (sweeps) begin
      previous_spins = model.spin_bank;
      model.sweep(lanes);
      for (int word = 0; word < SPIN_BANKS * BANK_WORDS; word++)
        spin_flips += $countones(previous_spins[word / BANK_WORDS][word % BANK_WORDS]
                                 ^ model.spin_bank[word / BANK_WORDS][word % BANK_WORDS]);
    end
  endtask

  task automatic checked_run(input int sweeps, input string what);
    start_run(sweeps);
    wait_run_end(sweeps * sweep_length * 3 + 2000);
    finish_run(sweeps, STATUS_DONE, what);
    check_spins(what);
  endtask

  // Timed STATUS reads. The clocks run free, so the edge C0 of a read is
  // known before it is raised, from the time of the last clk edge.
  realtime clk_rise_time = 0;
  longint clk_rise_edge = 0;
  int window_reads_old = 0;
  int window_reads_new = 0;
  int window_offsets [16] = '{default: 0};

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    clk_rise_edge = cycle + 1;
  end

  function automatic longint edge_after(input realtime moment);
    return clk_rise_edge + longint'($floor((moment - clk_rise_time) / period_ns)) + 1;
  endfunction

  // C0 of a read posted at this rising edge of clk_reg, or periods later:
  // the master raises the request at the falling edge, the port samples it
  // at the next rising edge, and C0 follows the rising edge after that.
  function automatic longint posted_read_c0(input int periods);
    return edge_after($realtime + (2 + periods) * REG_PERIOD_NS);
  endfunction

  // A register that changes at edge C2 or earlier is read new, and one that
  // changes at C4 or later is read old.
  function automatic void judge_window(input bit value, input bit old_value, input longint c0, input longint change,
                                       input string what);
    if (change >= c0 - 4 && change < c0 + 12) window_offsets[change - c0 + 4]++;
    if (change >= c0 + 4) begin
      window_reads_old++;
      if (value != old_value)
        fail($sformatf("%s %0d read with C0 at edge %0d, before it changes at edge %0d", what, value, c0, change));
    end else if (change <= c0 + 2) begin
      window_reads_new++;
      if (value == old_value)
        fail($sformatf("%s %0d read with C0 at edge %0d, after it changes at edge %0d", what, value, c0, change));
    end else begin
      fail($sformatf("%s read with C0 at edge %0d is not clear of its change at edge %0d", what, c0, change));
    end
  endfunction

  function automatic string window_summary();
    string text = $sformatf("%0d before the change and %0d after it, at C0 plus", window_reads_old, window_reads_new);
    foreach (window_offsets[offset])
      if (window_offsets[offset] > 0) text = {text, $sformatf(" %0d (%0d)", offset - 4, window_offsets[offset])};
    return text;
  endfunction

  // Posts a STATUS read at the last clk_reg edge whose C0 is at most target,
  // or at the first whose C0 is at least target.
  task automatic timed_status_read(input longint target, input bit at_least, output bit [31:0] status,
                                   output longint c0);
    longint planned;
    forever begin
      @(posedge clk_reg);
      planned = posted_read_c0(0);
      if (at_least ? planned >= target : posted_read_c0(1) > target) break;
    end
    reg_read_filled(ADDR_STATUS, idle_random(), status);
    c0 = read_c0;
    if (c0 != planned) fail($sformatf("STATUS read taken with C0 at edge %0d, planned %0d", c0, planned));
  endtask

  // Ends a run of known length with a STATUS read whose window ends margin + 1
  // cycles before BUSY falls, or begins margin cycles after. The run's length
  // gives the fall in advance, and stat_busy shows it a cycle late.
  task automatic run_end_with_read(input int sweeps, input bit after, input int margin, input string what);
    longint fall;
    longint c0;
    bit [31:0] status;
    wait_busy_cycles(1);
    fall = busy_rise_cycle + longint'(sweeps) * sweep_length + RUN_TAIL_CYCLES - 1;
    timed_status_read(after ? fall - 2 + margin : fall - 4 - margin, after, status, c0);
    wait_run_end(sweeps * sweep_length * 3 + 2000);
    judge_window(status[0], 1'b1, c0, busy_fall_cycle - 1, {what, ": BUSY"});
  endtask

  // Moves one beat at the next edge at which the stream lets it, and gives
  // that edge. The load beat's data goes into the model, the dump beat is
  // compared with it.
  task automatic move_beat(input bit dump, input int beat, input string what, output longint moved);
    bit [63:0] data = {idle_random(), idle_random()};
    int waited = 0;
    moved = -1;
    while (moved < 0 && waited < 100) begin
      @(negedge clk);
      waited++;
      if (dump) begin
        host_out_ready = 1'b1;
        if (host_out_valid) begin
          moved = cycle + 1;
          if (host_out_data != model.spin_beat(beat))
            fail($sformatf("%s: beat %0d is %016h, expected %016h", what, beat, host_out_data, model.spin_beat(beat)));
        end
      end else begin
        host_in_valid = 1'b1;
        host_in_data = data;
        if (host_in_ready) begin
          moved = cycle + 1;
          model.load_spin_beat(beat, data);
        end
      end
    end
    @(negedge clk);
    host_out_ready = 1'b0;
    host_in_valid = 1'b0;
    if (moved < 0) fail({what, ": beat not moved"});
  endtask

  // Transfer whose last beat the bench moves at an edge chosen against a
  // STATUS read. XFER falls two edges after that beat, margin + 1 cycles
  // after the read's window or margin cycles before it.
  task automatic status_at_transfer_end(input bit dump, input int count, input bit after, input int margin);
    int base = int'(idle_random() % SPIN_BEATS);
    string what = $sformatf("XFER at the end of a %s of %0d beats", dump ? "dump" : "load", count);
    longint c0;
    longint moved;
    longint last_moved;
    bit [31:0] status;
    host_command(dump, 1'b0, base, count);
    for (int index = 0; index < count - 1; index++) move_beat(dump, (base + index) % SPIN_BEATS, what, moved);

    // the last beat waits at its edge
    @(posedge clk_reg);
    c0 = posted_read_c0(0);
    moved = after ? c0 - margin : c0 + 2 + margin;
    fork
      reg_read_filled(ADDR_STATUS, idle_random(), status);
      begin
        while (cycle < moved - 2) @(negedge clk);
        move_beat(dump, (base + count - 1) % SPIN_BEATS, what, last_moved);
      end
    join
    if (last_moved != moved) fail($sformatf("%s: last beat moved at edge %0d, planned %0d", what, last_moved, moved));
    if (read_c0 != c0) fail($sformatf("%s: STATUS read taken with C0 at edge %0d, planned %0d", what, read_c0, c0));
    judge_window(status[2], 1'b1, read_c0, last_moved + 2, what);
    load_window = 1'b0;
    dump_window = 1'b0;
  endtask

  // After a compute reset in mid-sweep every row segment holds its word from
  // before the sweep or after it: new if its write-back surely landed before
  // the reset took effect, old if its write-back was surely still to come.
  spin_image_t image_before;
  spin_image_t image_after;

  task automatic check_interrupted_sweep(input longint first_busy, input longint fall_edge, input string what);
    int newer = 0;
    int older = 0;
    int either = 0;
    int bad = 0;
    for (int beat = 0; beat < SPIN_BEATS; beat++) begin
      int address = beat % BANK_WORDS;
      for (int q = 0; q < 4; q++) begin
        int bank = 4 * (beat / BANK_WORDS) + q;
        int replica = (address >> 8) & 1;
        int color = (address >> 7) & 1;
        int z = 8 * ((address >> 5) & 3) + bank;
        int y = address & 31;
        bit [15:0] got = received[beat][16 * q +: 16];
        for (int half = 0; half < halves; half++) begin
          bit [15:0] mask = 16'((32'h1 << lanes) - 1) << (half * lanes);
          longint slot = first_busy + model.slot_cycle(lanes, color, z / 4, y, replica, half);
          bit must_be_new = slot + SLOT_OFFSET_MAX + WRITE_BACK_MAX <= fall_edge + 2;
          bit must_be_old = slot + SLOT_OFFSET_MIN + WRITE_BACK_MIN > fall_edge + 3;
          bit is_old = (got & mask) == (image_before[bank][address] & mask);
          bit is_new = (got & mask) == (image_after[bank][address] & mask);
          if (!(is_old || is_new) || (must_be_new && !is_new) || (must_be_old && !is_old)) begin
            bad++;
            if (bad <= 6)
              $display("  bank %0d address %0d bits %0d+: got %04h, before %04h, after %04h, slot edge %0d, reset after edge %0d",
                       bank, address, half * lanes, got & mask, image_before[bank][address] & mask,
                       image_after[bank][address] & mask, slot, fall_edge);
          end
          if (must_be_new) newer++;
          else if (must_be_old) older++;
          else either++;
        end
        model.spin_bank[bank][address] = got;
      end
    end
    $display("%s: %0d row segments updated, %0d untouched, %0d near the reset", what, newer, older, either);
    if (bad > 0) fail($sformatf("%s: %0d row segments hold neither the allowed old nor new word", what, bad));
  endtask

  // Fires the compute reset at a random point of a one-sweep run and checks
  // the banks afterwards. With stop_pending the run is endless, is stopped in
  // its second sweep and is reset in that sweep, with SWEEP_COUNT at 1.
  task automatic reset_in_sweep(input bit both, input string what, input bit stop_pending = 1'b0);
    longint first_busy;
    longint fall_edge;
    int delay;
    generator_state_t generator_saved;
    int head_saved [TILES];

    generator_saved = model.generator;
    head_saved = model.generator_head;
    if (stop_pending) model.sweep(lanes);
    image_before = model.spin_bank;
    model.sweep(lanes);
    image_after = model.spin_bank;
    model.spin_bank = image_before;
    model.generator = generator_saved;
    model.generator_head = head_saved;

    start_run(stop_pending ? 0 : 1);
    while (busy_rises == busy_rises_at_start) @(negedge clk);
    first_busy = busy_rise_cycle;
    delay = 40 + model.random_below(sweep_length - 80);

    // sweeps follow each other with no gap
    if (stop_pending) begin
      first_busy += sweep_length;
      while (cycle < first_busy + 8) @(negedge clk);
      reg_write(ADDR_CTRL, CTRL_STOP);
      reg_expect(ADDR_CTRL, CTRL_STOP, {what, ": stop pending"});
      reg_expect(ADDR_SWEEP_COUNT, 1, {what, ": SWEEP_COUNT in the second sweep"});
      delay = 200 + model.random_below(sweep_length - 280);
    end

    while (cycle < first_busy + delay) @(negedge clk);
    #(period_ns * model.random_below(100) / 100.0);
    fall_edge = cycle;
    $display("%s: reset %0d cycles into the sweep", what, fall_edge - first_busy);
    if (both) both_reset_pulse();
    else core_reset_pulse();
    reg_master_abort = 1'b0;

    // an access in the first cycle after the reset
    check_cleared({what, ": after reset"});
    dump(1'b0, 0, SPIN_BEATS, 100, 1'b0);
    check_interrupted_sweep(first_busy, fall_edge, what);
  endtask

  // A finished run with refused requests leaves every register that rst_n
  // clears at a value other than its cleared one.
  task automatic reset_after_run(input string what);
    bit [31:0] status = STATUS_DONE | STATUS_ERR_CFG | STATUS_ERR_START | STATUS_ERR_XFER;
    start_run(2);
    wait_busy_cycles(100);
    reg_write(threshold_address(1, 2), ~model.threshold[1][2]);
    reg_write(ADDR_CTRL, CTRL_START);
    reg_write(ADDR_HOST_CMD, 32'h2);
    wait_run_end(2 * sweep_length * 3 + 2000);
    finish_run(2, status, what);
    check_spins(what);

    reg_write(ADDR_SWEEPS, bench_random() | 32'h1);
    reg_write(ADDR_HOST_BASE, 1 + bench_random() % 4095);
    reg_write(ADDR_HOST_COUNT, 1 + bench_random() % 4096);
    reg_expect(ADDR_HOST_CMD, 1, {what, ": HOST_CMD after a dump"});
    reg_expect(ADDR_SWEEP_COUNT, 2, {what, ": SWEEP_COUNT before the reset"});
    check_status(status, {what, ": before the reset"});

    core_reset_pulse();
    check_cleared({what, ": after the reset"});
  endtask

  // rst_n while the master holds a read request, either acknowledged already
  // (the master is slow to drop it) or raised inside the reset. reg_ack must
  // be low once the reset has crossed into clk_reg, no request is acknowledged
  // before the reset ends, and the request still high afterwards is performed
  // again, so it reads SWEEPS as cleared.
  task automatic request_across_core_reset(input int trials);
    for (int trial = 0; trial < trials; trial++) begin
      bit [31:0] value = bench_random() | 32'h1;
      bit acknowledged = trial % 2 == 0;
      realtime fall_time;
      realtime release_time;
      bit released = 1'b0;
      reg_write(ADDR_SWEEPS, value);

      @(negedge clk_reg);
      reg_we = 1'b0;
      reg_addr = ADDR_SWEEPS;
      reg_wdata = bench_random();
      if (acknowledged) begin
        reg_req = 1'b1;
        wait_reg_ack(1'b1, "read before compute reset");
        if (reg_rdata != value)
          fail($sformatf("read before compute reset gives 0x%0h, expected 0x%0h", reg_rdata, value));
        repeat (trial % 3) @(negedge clk_reg);
      end
      #(bench_random() % 20);

      fork
        begin
          fall_time = $realtime;
          core_reset_pulse();
          release_time = $realtime;
          released = 1'b1;
        end
        begin
          if (!acknowledged) begin
            #(bench_random() % 90);
            @(negedge clk_reg);
            reg_req = 1'b1;
          end
          while (!released) begin
            @(negedge clk_reg);
            if (!released && reg_ack && (!acknowledged || $realtime - fall_time > 4 * period_ns + 4 * REG_PERIOD_NS))
              fail($sformatf("reg_ack high %0.1f ns into a compute reset with the request %s", $realtime - fall_time,
                             acknowledged ? "acknowledged before it" : "raised inside it"));
          end
        end
      join

      wait_reg_ack(1'b1, "request held across compute reset");
      if (reg_ack_rise_time < release_time) fail("request held across compute reset acknowledged inside it");
      if (reg_rdata != 0)
        fail($sformatf("read held across compute reset gives 0x%0h, expected the cleared SWEEPS", reg_rdata));
      @(negedge clk_reg);
      reg_req = 1'b0;
      wait_reg_ack(1'b0, "request dropped after compute reset");
    end
  endtask

  //--------------------------------------------------------------------------
  // workload: sustained sweeps, throughput and power window
  task automatic test_workload();
    int sweeps = 4;
    int per_sweep;
    power_on_reset(1'b0);
    read_config();
    check_cleared("after power-on");
    prepare_problem(0.45, 0.9);
    load_everything(0, 31);

    start_run(sweeps);
    wait_run_end(sweeps * sweep_length * 3 + 2000);
    per_sweep = int'(busy_cycles / sweeps);
    $display("FIGURE sustained_begin_ns %0d", longint'(busy_rise_time));
    $display("FIGURE sustained_end_ns %0d", longint'(busy_fall_time));
    $display("FIGURE sweep_cycles %0d", per_sweep);
    $display("workload: %0d busy cycles for %0d sweeps", busy_cycles, sweeps);
    if (per_sweep > ((lanes == 16) ? 1152 : 2304)) fail($sformatf("sweep takes %0d cycles", per_sweep));
    if (busy_rises != 1 || busy_falls != 1) fail("stat_busy did not stay high through the sweeps");
    spin_flips = 0;
    finish_run(sweeps, STATUS_DONE, "workload");

    // activity of the sustained window, for power
    $display("FIGURE sustained_cycles %0d", busy_cycles);
    $display("FIGURE sustained_site_updates %0d", longint'(sweeps) * 2 * SITES);
    $display("FIGURE sustained_spin_flips %0d", spin_flips);
    $display("FIGURE sustained_register_accesses %0d", accesses_at_busy_fall - accesses_at_busy_rise);
    $display("FIGURE sustained_host_beats %0d", beats_at_busy_fall - beats_at_busy_rise);
    check_spins("workload");
  endtask

  // idle: configuration writes while stopped must land
  task automatic test_idle();
    longint idle_start;
    longint accesses;
    longint writes;
    longint beats;
    power_on_reset(1'b0);
    read_config();
    prepare_problem(0.3, 0.7);
    load_everything(0);
    checked_run(1, "idle, first tables");

    model.random_generators();
    model.heat_bath_table(0, 1.1);
    model.heat_bath_table(1, 0.15);
    write_thresholds();
    write_seeds();

    // swap the temperatures and back, as a host does between runs
    idle_start = cycle;
    accesses = register_accesses;
    writes = config_writes;
    beats = host_beats;
    $display("FIGURE idle_begin_ns %0d", longint'($realtime));
    repeat (500) @(negedge clk);
    model.heat_bath_table(0, 0.15);
    model.heat_bath_table(1, 1.1);
    write_thresholds();
    repeat (700) @(negedge clk);
    model.heat_bath_table(0, 0.6);
    model.heat_bath_table(1, 0.25);
    write_thresholds();
    repeat (500) @(negedge clk);
    while (cycle - idle_start < 2200) @(negedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    $display("idle: %0d cycles stopped", cycle - idle_start);

    // activity of the idle window, for power
    $display("FIGURE idle_cycles %0d", cycle - idle_start);
    $display("FIGURE idle_config_writes %0d", config_writes - writes);
    $display("FIGURE idle_register_accesses %0d", register_accesses - accesses);
    $display("FIGURE idle_host_beats %0d", host_beats - beats);
    if (busy_rises != 1) fail("engine ran while idle");

    checked_run(1, "idle, rewritten tables");
  endtask

  // reset_core: rst_n alone in mid-sweep and in each cycle of a read
  task automatic test_reset_core();
    bit [31:0] read_data;
    bit acked;
    int offsets = 15;
    int answered_before = 0;
    int repeated_after = 0;
    power_on_reset(1'b0);
    read_config();
    prepare_problem(0.5, 0.2);
    load_everything(0);

    reset_in_sweep(1'b0, "compute reset in sweep");
    model.random_generators();
    write_seeds();
    checked_run(1, "sweep after compute reset");

    reset_after_run("compute reset after a run");
    reset_in_sweep(1'b0, "compute reset with a stop pending", 1'b1);
    model.random_generators();
    write_seeds(31);
    checked_run(1, "sweep after reset with a stop pending");

    for (int offset = 0; offset < offsets; offset++) begin
      bit [31:0] before_value = model.random32() | 32'h1;
      bit [31:0] after_value = model.random32() | 32'h1;
      realtime fall_time = 1.0e9;
      realtime release_time = 1.0e9;
      bit released = 1'b0;
      reg_write(ADDR_SWEEPS, before_value);
      fork
        begin
          reg_access(1'b0, ADDR_SWEEPS, '0, read_data, acked);
          if (!acked)
            fail("read across compute reset not acknowledged");
          else if (reg_ack_time < fall_time && read_data != before_value)
            fail($sformatf("read before compute reset gives 0x%0h", read_data));
          else if (released && reg_ack_time > release_time && read_data != 0)
            fail($sformatf("read repeated after compute reset gives 0x%0h, expected 0", read_data));
          else if (read_data != before_value && read_data != 0)
            fail($sformatf("read across compute reset gives 0x%0h", read_data));
          if (acked && reg_ack_time < fall_time) answered_before++;
          if (acked && released && reg_ack_time > release_time) repeated_after++;
          wait (released);
          reg_write(ADDR_SWEEPS, after_value);
        end
        begin
          @(reg_request);
          #(REG_PERIOD_NS * offset + 0.37 + (offset * 7.3) - 20.0 * $floor((offset * 7.3) / 20.0));
          fall_time = $realtime;
          core_reset_pulse();
          release_time = $realtime;
          released = 1'b1;
        end
      join
      reg_expect(ADDR_SWEEPS, after_value, $sformatf("access after compute reset at offset %0d", offset));
      reg_expect(ADDR_STATUS, 0, "STATUS after compute reset");
    end

    $display("reads across compute reset: %0d answered before it, %0d repeated after it, of %0d", answered_before,
             repeated_after, offsets);
    request_across_core_reset(8);
    reg_expect(ADDR_STATUS, 0, "STATUS after requests held across compute reset");
    checked_run(1, "sweep after reads across compute resets");
  endtask

  // reset_reg: rst_reg_n alone in each cycle of a write during a run
  task automatic test_reset_reg();
    bit [31:0] value [3];
    bit [31:0] field_mask [3];
    bit [9:0] field_address [3];
    int offsets = 14;
    int landed = 0;
    int lost = 0;
    field_address = '{ADDR_HOST_BASE, ADDR_HOST_COUNT, ADDR_SWEEPS};
    field_mask = '{32'hfff, 32'h1fff, 32'hffff_ffff};
    value = '{0, BOND_BANKS * BANK_WORDS, 3};
    power_on_reset(1'b0);
    read_config();
    prepare_problem(0.8, 0.35);
    load_everything(0);

    start_run(3);
    for (int offset = 0; offset < offsets; offset++) begin
      int target = offset % 3;
      bit drop = offset % 2 == 0;
      bit [31:0] new_value = model.random32() & field_mask[target];
      bit [31:0] read_data;
      bit acked = 1'b0;
      realtime fall_time = 1.0e9;
      if (new_value == value[target]) new_value ^= 1;
      fork
        begin
          bit [31:0] ignored;
          reg_access(1'b1, field_address[target], new_value, ignored, acked);
        end
        begin
          @(reg_request);
          #(REG_PERIOD_NS * offset + 1.1 + (offset * 5.9) - 20.0 * $floor((offset * 5.9) / 20.0));
          fall_time = $realtime;
          reg_reset_pulse(drop);
        end
      join
      reg_master_abort = 1'b0;

      // an access in the first clk_reg cycle after the reset
      reg_read(field_address[target], read_data);
      if (read_data != value[target] && read_data != new_value)
        fail($sformatf("register 0x%03h holds 0x%0h after a write across reset, neither 0x%0h nor 0x%0h",
                       field_address[target], read_data, value[target], new_value));
      else if ((!drop || (acked && reg_ack_time < fall_time)) && read_data != new_value)
        fail($sformatf("completed write to 0x%03h lost across register reset", field_address[target]));
      value[target] = read_data;
      if (read_data == new_value) landed++;
      else lost++;
      if (!stat_busy || busy_falls != 0) fail("engine stopped by the register reset");
    end

    $display("writes across register reset: %0d landed, %0d dropped, of %0d", landed, lost, offsets);
    wait_run_end(3 * sweep_length * 3 + 2000);
    if (busy_rises != 1 || busy_falls != 1) fail("stat_busy did not stay high through the run");
    finish_run(3, STATUS_DONE, "run across register resets");
    check_spins("run across register resets");
    read_across_register_reset(24);
    transfers_across_register_reset();
  endtask

  // rst_reg_n in the middle of a load and of a dump, which carry on
  task automatic transfers_across_register_reset();
    fork
      load(1'b0, int'(idle_random() % SPIN_BEATS), 300, 20, 1'b1);
      begin
        wait (load_window && beats_moved >= 100);
        reg_reset_pulse(1'b0);
      end
    join
    fork
      dump(1'b1, int'(idle_random() % BOND_BEATS), 600, 50, 1'b1);
      begin
        wait (dump_window && beats_moved >= 200);
        reg_reset_pulse(1'b0);
      end
    join
    check_status(STATUS_DONE, "after transfers across register resets");
    check_spins("load across a register reset");
  endtask

  // rst_reg_n in the first cycles of a read of SWEEPS. The master drops its
  // request and, since reg_we and reg_wdata are free while reg_req is low,
  // sets up a write at once. The read is performed or not, and SWEEPS keeps
  // its value either way.
  task automatic read_across_register_reset(input int trials);
    for (int trial = 0; trial < trials; trial++) begin
      bit [31:0] value = bench_random();
      bit [31:0] read_data;
      reg_write(ADDR_SWEEPS, value);
      @(negedge clk_reg);
      reg_we = 1'b0;
      reg_addr = ADDR_SWEEPS;
      reg_wdata = ~value;
      reg_req = 1'b1;
      #(2.5 * trial);
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      reg_we = 1'b1;
      reg_wdata = bench_random();
      #(REG_PERIOD_NS * REG_RESET_CYCLES);
      rst_reg_n = 1'b1;
      wait_reg_ack(1'b0, "read across register reset");
      reg_read(ADDR_SWEEPS, read_data);
      if (read_data != value)
        fail($sformatf("SWEEPS 0x%0h after a read across register reset %0.1f ns into it, expected 0x%0h", read_data,
                       2.5 * trial, value));
    end
  endtask

  // reset_transfer: rst_n, rst_reg_n and both together at their minimum
  // lengths, falling in every clk cycle of a register access from its request
  // to its acknowledge, at a random point of that cycle. Each trial starts from
  // random register contents, and the access right after the reset reads the
  // target back.
  localparam int TRANSFER_STEPS = 20;

  task automatic test_reset_transfer();
    bit [9:0] field_address [3];
    bit [31:0] field_mask [3];
    string reset_name [3];
    string access_name [2];
    string request_name [2];
    int landed = 0;
    int dropped = 0;
    int repeated = 0;
    field_address = '{ADDR_SWEEPS, ADDR_HOST_BASE, ADDR_HOST_COUNT};
    field_mask = '{32'hffff_ffff, 32'hfff, 32'h1fff};
    reset_name = '{"rst_n", "rst_reg_n", "both resets"};
    access_name = '{"read", "write"};
    request_name = '{"dropped", "held"};
    power_on_reset(1'b1);
    read_config();
    check_cleared("after power-on");
    prepare_problem(0.7, 0.3);
    load_everything(0);

    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < TRANSFER_STEPS; step++) begin
        int target = int'(bench_random() % 3);
        bit write = step % 4 != 3;
        bit drop = kind != 0 && bench_random() % 2 == 1;
        bit held = !drop;
        bit [31:0] old_value = bench_random() & field_mask[target];
        bit [31:0] new_value = bench_random() & field_mask[target];
        bit [31:0] read_data;
        bit [31:0] after;
        bit acked = 1'b0;
        bit acked_after;
        realtime ack_time = 0;
        realtime fall_time = 1.0e9;
        realtime release_time = 1.0e9;
        real delay = period_ns * (step + (bench_random() % 100) / 100.0);
        string what;
        if (new_value == old_value) new_value ^= 1;
        what = $sformatf("%s %0.1f ns into a %s of 0x%03h with the request %s", reset_name[kind], delay,
                         access_name[write], field_address[target], request_name[held]);

        // random contents, the target last
        for (int field = 1; field <= 3; field++)
          reg_write(field_address[(target + field) % 3],
                    field == 3 ? old_value : bench_random() & field_mask[(target + field) % 3]);

        fork
          begin
            bit [31:0] data;
            reg_access(write, field_address[target], write ? new_value : bench_random(), data, acked);
            read_data = data;
            ack_time = reg_ack_time;
          end
          begin
            @(reg_request);
            #(delay);
            fall_time = $realtime;
            case (kind)
              0: core_reset_pulse();
              1: reg_reset_pulse(drop);
              default: begin
                if (drop) begin
                  reg_master_abort = 1'b1;
                  reg_req = 1'b0;
                end
                fork
                  core_reset_pulse();
                  reg_reset_pulse(drop);
                join
              end
            endcase
            release_time = $realtime;
          end
        join
        reg_master_abort = 1'b0;

        // an access in the first clk_reg cycle after the reset
        reg_read(field_address[target], after);

        // A held request is performed again once both sides are out of
        // reset. rst_n clears the target, so it keeps the new value only
        // from a write performed after the reset. rst_reg_n alone leaves a
        // dropped write performed or not.
        acked_after = acked && ack_time > release_time;
        if (acked) what = {what, $sformatf(", acknowledged %0.1f ns after the reset fell", ack_time - fall_time)};
        if (held && !acked) fail({what, ": held request not acknowledged"});
        if (write) begin
          if (kind == 1) begin
            if (after != old_value && after != new_value)
              fail($sformatf("%s: target 0x%0h, neither 0x%0h nor 0x%0h", what, after, old_value, new_value));
            else if ((held || (acked && ack_time < fall_time)) && after != new_value)
              fail($sformatf("%s: target 0x%0h, the write was lost", what, after));
          end else if (after != (acked_after ? new_value : 32'h0)) begin
            fail($sformatf("%s: target 0x%0h, expected 0x%0h", what, after, acked_after ? new_value : 32'h0));
          end
          if (after == new_value) landed++;
          else dropped++;
        end else begin
          if (after != (kind == 1 ? old_value : 32'h0))
            fail($sformatf("%s: target 0x%0h after a read", what, after));
          if (acked && read_data != (acked_after && kind != 1 ? 32'h0 : old_value))
            fail($sformatf("%s: read gives 0x%0h", what, read_data));
        end
        if (acked_after) repeated++;
        reg_expect(ADDR_STATUS, 0, {what, ": STATUS"});
      end
    end

    $display("accesses across resets: %0d writes landed, %0d dropped, %0d acknowledged after the reset, of %0d",
             landed, dropped, repeated, 3 * TRANSFER_STEPS);
    checked_run(1, "sweep after resets in accesses");
  endtask

  // reset_both: both resets from an unknown start, in mid-sweep and mid-transfer
  task automatic test_reset_both();
    int stop_at;
    longint fall_edge;
    bit [31:0] status;
    power_on_reset(1'b1);
    reg_expect(ADDR_STATUS, 0, "first access after power-on reset");
    read_config();
    check_cleared("after power-on");
    prepare_problem(0.6, 0.4);
    load_everything(0, 31);

    reset_in_sweep(1'b1, "both resets in sweep");

    // mid-load: fresh spins, reset after a random number of beats
    image_before = model.spin_bank;
    stop_at = 100 + model.random_below(800);
    fork
      load(1'b0, 0, SPIN_BEATS, 20, 1'b1);
      begin
        wait (load_window && beats_moved >= stop_at);
        @(negedge clk);
        #(period_ns * model.random_below(100) / 100.0);
        fall_edge = cycle;
        both_reset_pulse();
        reg_master_abort = 1'b0;
        load_window = 1'b0;
        repeat (4) @(negedge clk);
        host_abort = 1'b1;
      end
    join
    host_abort = 1'b0;
    reg_read(ADDR_STATUS, status);
    if (status != 0) fail($sformatf("STATUS 0x%0h after reset in a load", status));
    model.spin_bank = image_before;
    dump(1'b0, 0, SPIN_BEATS, 100, 1'b0);
    begin
      int bad = 0;
      int written = 0;
      for (int beat = 0; beat < SPIN_BEATS; beat++) begin
        bit moved = moved_edge[beat] >= 0;
        bit surely = moved && moved_edge[beat] <= fall_edge;
        if (surely) written++;
        if ((surely && received[beat] != sent[beat]) || (!moved && received[beat] != model.spin_beat(beat))
            || (moved && received[beat] != sent[beat] && received[beat] != model.spin_beat(beat))) begin
          bad++;
          if (bad <= 6)
            $display("  spin beat %0d: got %016h, sent %016h, before %016h, moved at edge %0d, reset after edge %0d",
                     beat, received[beat], sent[beat], model.spin_beat(beat), moved_edge[beat], fall_edge);
        end
      end
      $display("reset in a load: %0d beats moved before the reset", written);
      if (bad > 0) fail($sformatf("%0d spin beats wrong after reset in a load", bad));
      for (int beat = 0; beat < SPIN_BEATS; beat++) model.load_spin_beat(beat, received[beat]);
    end

    // mid-dump
    stop_at = 50 + model.random_below(1000);
    fork
      dump(1'b1, 0, BOND_BEATS, 70, 1'b1);
      begin
        wait (dump_window && beats_moved >= stop_at);
        #(period_ns * model.random_below(100) / 100.0);
        both_reset_pulse();
        reg_master_abort = 1'b0;
        dump_window = 1'b0;
        repeat (4) @(negedge clk);
        host_abort = 1'b1;
      end
    join
    host_abort = 1'b0;
    check_cleared("after reset in a dump");

    model.random_generators();
    write_seeds();
    checked_run(1, "sweep after both resets");
  endtask

  // cfg_busy: configuration writes during an endless run are refused at once
  task automatic test_cfg_busy();
    int tile = model.random_below(TILES);
    int word = model.random_below(STATE_WORDS);
    int replica = model.random_below(2);
    int k = 2 + model.random_below(3);
    int stop_sweep;
    bit [31:0] control;
    power_on_reset(1'b0);
    read_config();
    prepare_problem(0.7, 0.3);
    load_everything(0);

    start_run(0);
    wait_busy_cycles(100);
    reg_write(threshold_address(replica, k), ~model.threshold[replica][k]);
    $display("threshold write while busy acknowledged after %0d clk_reg cycles", reg_latency);
    if (reg_latency > PROMPT_ACK_CYCLES) fail($sformatf("threshold write while busy took %0d clk_reg cycles", reg_latency));
    reg_write(seed_address(tile, word), ~model.seed_word(tile, word));
    $display("seed write while busy acknowledged after %0d clk_reg cycles", reg_latency);
    if (reg_latency > PROMPT_ACK_CYCLES) fail($sformatf("seed write while busy took %0d clk_reg cycles", reg_latency));
    check_status(STATUS_BUSY | STATUS_ERR_CFG, "configuration write while busy");
    check_errors_sticky(STATUS_BUSY | STATUS_ERR_CFG, "ERR_CFG while busy");

    // stop a quarter into the second sweep
    stop_sweep = 2;
    wait_busy_cycles(sweep_length + sweep_length / 4);
    reg_write(ADDR_CTRL, CTRL_STOP);
    reg_read(ADDR_CTRL, control);
    if (control != CTRL_STOP) fail($sformatf("CTRL 0x%0h with a stop pending", control));
    wait_run_end(3 * sweep_length + 2000);
    finish_run(stop_sweep, STATUS_DONE | STATUS_ERR_CFG, "endless run stopped");
    check_errors_sticky(STATUS_DONE | STATUS_ERR_CFG, "ERR_CFG after the run");
    check_spins("endless run with refused writes");

    // error bit is write-one-to-clear only
    reg_write(ADDR_STATUS, 0);
    check_status(STATUS_DONE | STATUS_ERR_CFG, "STATUS write of zeros");
    reg_write(ADDR_STATUS, STATUS_ERR_CFG | STATUS_DONE | STATUS_BUSY | STATUS_XFER);
    check_status(STATUS_DONE, "ERR_CFG cleared");

    // the refused writes must not have landed later either
    checked_run(1, "sweep after refused writes");
  endtask

  // collide: register map and colliding requests
  task automatic test_collide();
    bit [31:0] control;
    int rises;
    bit [9:0] unlisted [$];
    power_on_reset(1'b0);
    read_config();
    check_cleared("after power-on");

    // register map
    reg_write(ADDR_SWEEPS, 32'hffff_ffff);
    reg_expect(ADDR_SWEEPS, 32'hffff_ffff, "SWEEPS");
    reg_write(ADDR_SWEEPS, 32'h5a5a_a5a5);
    reg_expect(ADDR_SWEEPS, 32'h5a5a_a5a5, "SWEEPS");
    reg_write(ADDR_HOST_BASE, 32'hffff_ffff);
    reg_expect(ADDR_HOST_BASE, 32'h0000_0fff, "HOST_BASE");
    reg_write(ADDR_HOST_BASE, 32'h1234_5abc);
    reg_expect(ADDR_HOST_BASE, 32'h0000_0abc, "HOST_BASE");
    reg_write(ADDR_HOST_COUNT, 32'hffff_ffff);
    reg_expect(ADDR_HOST_COUNT, 32'h0000_1fff, "HOST_COUNT");
    reg_write(ADDR_HOST_COUNT, 32'habcd_1234);
    reg_expect(ADDR_HOST_COUNT, 32'h0000_1234, "HOST_COUNT");
    reg_write(ADDR_CTRL, 32'hffff_fffc);
    reg_expect(ADDR_CTRL, 0, "CTRL without START or STOP");
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 0, "STATUS after writing ones");
    reg_write(ADDR_SWEEP_COUNT, 32'hffff_ffff);
    reg_expect(ADDR_SWEEP_COUNT, 0, "SWEEP_COUNT is read-only");
    reg_write(ADDR_CONFIG, 32'h0);
    config_expect("CONFIG is read-only");
    reg_expect(threshold_address(1, 6), 0, "THRESHOLD is write-only");
    reg_expect(seed_address(3, 60), 0, "SEED is write-only");
    if (busy_rises != 0) fail("engine started by a CTRL write without START");
    unlisted = '{10'h008, 10'h00f, 10'h017, 10'h01f, 10'h020, 10'h0ff, 10'h13d, 10'h13e, 10'h13f, 10'h17d,
                 10'h1bf, 10'h1fd, 10'h1ff, 10'h200, 10'h2aa, 10'h3ff};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], model.random32());
      reg_expect(unlisted[i], 0, "unlisted address");
    end
    reg_expect(ADDR_SWEEPS, 32'h5a5a_a5a5, "SWEEPS after unlisted writes");
    reg_expect(ADDR_HOST_BASE, 32'h0000_0abc, "HOST_BASE after unlisted writes");
    reg_expect(ADDR_HOST_COUNT, 32'h0000_1234, "HOST_COUNT after unlisted writes");
    reg_expect(ADDR_CTRL, 0, "CTRL after unlisted writes");
    reg_expect(ADDR_STATUS, 0, "STATUS after unlisted writes");

    prepare_problem(0.55, 0.25);
    load_everything(0, 31);
    foreach (unlisted[i]) reg_write(unlisted[i], model.random32());
    reg_expect(ADDR_HOST_CMD, 2, "HOST_CMD after a bond load");

    // beats offered with no transfer
    @(negedge clk);
    host_in_valid = 1'b1;
    host_in_data = model.random64();
    host_out_ready = 1'b1;
    repeat (40) begin
      @(negedge clk);
      if (host_in_ready) fail("load beat taken with no transfer");
    end
    host_in_valid = 1'b0;
    host_out_ready = 1'b0;

    // STOP while stopped is forgotten
    reg_write(ADDR_CTRL, CTRL_STOP);
    reg_expect(ADDR_CTRL, 0, "CTRL after STOP while stopped");

    // collisions during a two-sweep run
    start_run(2);
    check_status(STATUS_BUSY, "run started");
    wait_busy_cycles(60);
    reg_write(ADDR_CTRL, CTRL_START);
    reg_write(ADDR_HOST_CMD, 32'h1);
    @(negedge clk);
    host_in_valid = 1'b1;
    host_in_data = model.random64();
    repeat (30) begin
      @(negedge clk);
      if (host_in_ready) fail("load beat taken while busy");
    end
    host_in_valid = 1'b0;
    reg_write(ADDR_SWEEPS, 1);
    reg_write(ADDR_HOST_BASE, 0);
    reg_write(ADDR_HOST_COUNT, SPIN_BEATS);
    reg_expect(ADDR_SWEEPS, 1, "SWEEPS written while busy");
    reg_expect(ADDR_HOST_CMD, 2, "HOST_CMD after a refused command");
    check_status(STATUS_BUSY | STATUS_ERR_START | STATUS_ERR_XFER, "START and HOST_CMD while busy");
    wait_run_end(2 * sweep_length * 3 + 2000);
    if (busy_rises != 1) fail("START while busy restarted the engine");
    finish_run(2, STATUS_DONE | STATUS_ERR_START | STATUS_ERR_XFER, "run with refused requests");
    check_errors_sticky(STATUS_DONE | STATUS_ERR_START | STATUS_ERR_XFER, "errors after refused requests");

    // the stored base and count serve the next command
    dump_window = 1'b1;
    reg_write(ADDR_HOST_CMD, 32'h1);
    host_receive(1'b0, 0, SPIN_BEATS, 80, 1'b1);
    reg_write(ADDR_STATUS, STATUS_ERR_START);
    check_status(STATUS_DONE | STATUS_ERR_XFER, "ERR_START cleared");
    reg_write(ADDR_STATUS, STATUS_ERR_XFER);
    check_status(STATUS_DONE, "ERR_XFER cleared");

    // the SWEEPS written while busy serves the next START
    start_command(CTRL_START);
    run_end_with_read(1, 1'b0, 0, "run of the SWEEPS written while busy");
    finish_run(1, STATUS_DONE, "run of the SWEEPS written while busy");

    // START and STOP together run one sweep
    reg_write(ADDR_SWEEPS, 7);
    start_command(CTRL_START | CTRL_STOP);
    run_end_with_read(1, 1'b1, 0, "START and STOP in one write");
    finish_run(1, STATUS_DONE, "START and STOP in one write");
    check_spins("START and STOP in one write");

    // STOP in mid-sweep
    start_run(5);
    check_status(STATUS_BUSY, "START clears DONE");
    reg_expect(ADDR_SWEEP_COUNT, 0, "SWEEP_COUNT cleared by START");
    wait_busy_cycles(sweep_length * 2 / 5);
    reg_write(ADDR_CTRL, CTRL_STOP);
    reg_read(ADDR_CTRL, control);
    if (control != CTRL_STOP) fail($sformatf("CTRL 0x%0h with a stop pending", control));
    wait_run_end(3 * sweep_length + 2000);
    finish_run(1, STATUS_DONE, "STOP in mid-sweep");
    check_spins("STOP in mid-sweep");

    // START and STOP in one write while busy: the START is refused, the STOP acts
    start_run(0);
    wait_busy_cycles(sweep_length / 3);
    reg_write(ADDR_CTRL, CTRL_START | CTRL_STOP);
    reg_expect(ADDR_CTRL, CTRL_STOP, "CTRL after START and STOP while busy");
    run_end_with_read(1, 1'b1, 1, "START and STOP while busy");
    if (busy_rises != busy_rises_at_start + 1) fail("START and STOP while busy restarted the engine");
    finish_run(1, STATUS_DONE | STATUS_ERR_START, "START and STOP while busy");
    reg_write(ADDR_STATUS, STATUS_ERR_START);

    // collisions during a load: the transfer keeps its own base and count
    rises = busy_rises;
    load_window = 1'b1;
    reg_write(ADDR_HOST_BASE, 1020);
    reg_write(ADDR_HOST_COUNT, 8);
    reg_write(ADDR_HOST_CMD, 32'h0);
    check_status(STATUS_DONE | STATUS_XFER, "load started");
    reg_write(ADDR_HOST_CMD, 32'h3);
    reg_write(ADDR_CTRL, CTRL_START);
    reg_write(ADDR_CTRL, CTRL_START | CTRL_STOP);
    reg_write(ADDR_HOST_BASE, 0);
    reg_write(ADDR_HOST_COUNT, SPIN_BEATS);
    reg_write(ADDR_SWEEPS, 1);

    // table writes during a transfer are performed
    begin
      int tile = int'(idle_random() % TILES);
      int word = int'(idle_random() % STATE_WORDS);
      model.threshold[1][3] ^= 32'h4000_0000;
      model.set_seed_word(tile, word, idle_random());
      write_table_word(7 + 3);
      write_table_word(14 + tile * STATE_WORDS + word);
    end
    check_status(STATUS_DONE | STATUS_XFER | STATUS_ERR_START | STATUS_ERR_XFER, "START and HOST_CMD during a load");
    reg_expect(ADDR_CTRL, 0, "CTRL after START and STOP during a load");
    host_send(1'b0, 1020, 8, 30, 1'b1);
    check_status(STATUS_DONE | STATUS_ERR_START | STATUS_ERR_XFER, "load finished");
    if (busy_rises != rises) fail("START during a load started the engine");
    reg_expect(ADDR_HOST_CMD, 0, "HOST_CMD after a spin load");
    dump_window = 1'b1;
    reg_write(ADDR_HOST_CMD, 32'h1);
    host_receive(1'b0, 0, SPIN_BEATS, 60, 1'b1);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    check_status(STATUS_DONE, "errors cleared");

    // the SWEEPS and table words written during the load serve the next run
    start_command(CTRL_START);
    run_end_with_read(1, 1'b0, 1, "run after writes during a load");
    finish_run(1, STATUS_DONE, "run after writes during a load");
    check_spins("run after writes during a load");

    // transfers of zero beats move nothing and end at once
    reg_write(ADDR_HOST_BASE, 5);
    reg_write(ADDR_HOST_COUNT, 0);
    reg_write(ADDR_HOST_CMD, 32'h0);
    @(negedge clk);
    host_in_valid = 1'b1;
    host_in_data = model.random64();
    repeat (20) begin
      @(negedge clk);
      if (host_in_ready) fail("load of zero beats took a beat");
    end
    host_in_valid = 1'b0;
    check_status(STATUS_DONE, "load of zero beats");
    host_out_ready = 1'b1;
    reg_write(ADDR_HOST_CMD, 32'h3);
    repeat (20) @(negedge clk);
    host_out_ready = 1'b0;
    check_status(STATUS_DONE, "dump of zero beats");
    reg_expect(ADDR_HOST_CMD, 3, "HOST_CMD after a dump of zero beats");

    // STATUS read against the last beat of a transfer
    for (int trial = 0; trial < 12; trial++)
      status_at_transfer_end(trial % 2 == 1, 1 + trial % 3, (trial / 2) % 2 == 1, trial / 4);
    $display("STATUS reads placed at a change: %s; %0d STATUS reads matched to the status outputs", window_summary(),
             status_reads_timed);
    if (window_reads_old == 0 || window_reads_new == 0) fail("STATUS reads not placed on both sides of a change");
    status_at_last_beat(40);
    check_status(STATUS_DONE, "after one-beat loads");
  endtask

  // A read is performed before its acknowledge crosses back through a
  // synchronizer, so at least one clk_reg period before reg_ack rises. XFER
  // is high until the last beat of a load has moved, so a STATUS read that is
  // acknowledged less than a period after that beat moved must show XFER.
  task automatic status_at_last_beat(input int trials);
    int close = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int beat = int'(bench_random() % SPIN_BEATS);
      bit [63:0] data = {bench_random(), bench_random()};
      realtime delay = 75.0 + 40.0 * trial / trials;
      realtime moved_time = 0;
      bit [31:0] status;
      host_command(1'b0, 1'b0, beat, 1);
      fork
        reg_read(ADDR_STATUS, status);
        begin
          @(reg_request);
          #(delay);
          @(negedge clk);
          host_in_valid = 1'b1;
          host_in_data = data;
          while (!host_in_ready) @(negedge clk);
          moved_time = $realtime + period_ns / 2.0;
          @(negedge clk);
          host_in_valid = 1'b0;
        end
      join
      load_window = 1'b0;
      model.load_spin_beat(beat, data);
      if (moved_time > reg_ack_rise_time - REG_PERIOD_NS) begin
        if (moved_time < reg_ack_rise_time) close++;
        if ((status & STATUS_XFER) == 0)
          fail($sformatf("STATUS 0x%03h without XFER, acknowledged %0.1f ns after the last beat moved", status,
                         reg_ack_rise_time - moved_time));
      end
    end
    $display("STATUS reads at the last beat of a load: %0d of %0d acknowledged less than a clk_reg period after it",
             close, trials);
    if (close == 0) fail("no STATUS read was acknowledged less than a clk_reg period after the last beat");
    check_spins("after one-beat loads");
  endtask

  // backpressure: gaps, back-pressure and wrapping partial transfers
  task automatic test_backpressure();
    power_on_reset(1'b0);
    read_config();
    prepare_problem(0.4, 0.65);
    write_thresholds();
    write_seeds();
    load(1'b0, 0, SPIN_BEATS, 50, 1'b0);
    load(1'b1, 0, BOND_BANKS * BANK_WORDS, 35, 1'b0);

    // partial loads that wrap, some into the missing bond banks
    load(1'b0, 1000, 100, 50, 1'b1);
    load(1'b1, 4000, 200, 40, 1'b1);
    load(1'b1, 3000, 150, 40, 1'b1);
    load(1'b0, 500, SPIN_BEATS, 30, 1'b1);

    // partial dumps that wrap
    dump(1'b0, 1020, 12, 50, 1'b1);
    dump(1'b1, 4090, 20, 50, 1'b1);
    dump(1'b1, 3060, 30, 50, 1'b1);
    dump(1'b1, 2048, BOND_BEATS, 50, 1'b1);
    check_spins("after wrapping loads", 40);

    start_run(1);
    wait_run_end(3 * sweep_length + 2000);
    finish_run(1, STATUS_DONE, "sweep after wrapping loads");
    check_spins("sweep after wrapping loads", 55);
  endtask

  // sweeps: a second problem through several runs
  task automatic test_sweeps();
    power_on_reset(1'b0);
    read_config();
    prepare_problem(1.4, 0.05);
    load_everything(25);
    checked_run(2, "two sweeps");
    model.heat_bath_table(0, 0.05);
    model.heat_bath_table(1, 1.4);
    write_thresholds();
    checked_run(1, "sweep with swapped temperatures");
  endtask

  // thresholds: chosen random words against chosen thresholds
  //
  // Before each sweep we rewrite seeds so that up to 61 words of each tile's
  // first updates are words we chose, and the bonds of those sites so that
  // their k is the one we chose. A word at T (T = 0) or at T - 1
  // (T = 0xffffffff) makes every bit of T[r][k] matter in its lane, one way
  // each, and 0 against T = 1 and 0xffffffff against T = 0xffffffff do the
  // same for every bit of the random word. Such tables hide the random words
  // from all other sites, so two table words per sweep keep a heat-bath
  // value, and the rest of the sweep still checks the generators.
  localparam int TABLE_ZERO = 0;
  localparam int TABLE_FULL = 1;
  localparam int TABLE_ONE = 2;
  localparam int TABLE_HEAT_BATH = 3;
  localparam int BIT_TESTS = TILES * 2 * ROW_BITS * 7 * 2;
  localparam int WORD_TESTS = TILES * ROW_BITS * 2;
  localparam int WORD_FULL = 0;
  localparam int WORD_ZERO = 1;
  localparam int THRESHOLD_SWEEPS = 12;

  bit bit_test_open [BIT_TESTS];
  bit word_test_open [WORD_TESTS];
  int table_state [14];

  function automatic int bit_test(input int tile, input int replica, input int lane, input int k, input int state);
    return (((tile * 2 + replica) * ROW_BITS + lane) * 7 + k) * 2 + state;
  endfunction

  function automatic int word_test(input int tile, input int lane, input int kind);
    return (tile * ROW_BITS + lane) * 2 + kind;
  endfunction

  function automatic bit [31:0] table_value(input int entry);
    case (table_state[entry])
      TABLE_ZERO: return 32'h0;
      TABLE_FULL: return 32'hffff_ffff;
      TABLE_ONE: return 32'h1;
      default: return model.heat_bath_threshold(0.35, entry % 7);
    endcase
  endfunction

  // Open test that a word of this lane, replica and k can take: a bit test,
  // BIT_TESTS plus a word test, or -1. Word tests go first, being fewer.
  function automatic int open_test(input int tile, input int replica, input int lane, input int k);
    int state = table_state[7 * replica + k];
    if (state == TABLE_ONE && word_test_open[word_test(tile, lane, WORD_ZERO)])
      return BIT_TESTS + word_test(tile, lane, WORD_ZERO);
    if (state == TABLE_FULL && word_test_open[word_test(tile, lane, WORD_FULL)])
      return BIT_TESTS + word_test(tile, lane, WORD_FULL);
    if ((state == TABLE_ZERO || state == TABLE_FULL) && bit_test_open[bit_test(tile, replica, lane, k, state)])
      return bit_test(tile, replica, lane, k, state);
    return -1;
  endfunction

  function automatic int open_count(input int tile, input int replica, input int lane, input int k);
    int state = table_state[7 * replica + k];
    int count = 0;
    if (state == TABLE_ONE) count += int'(word_test_open[word_test(tile, lane, WORD_ZERO)]);
    if (state == TABLE_FULL) count += int'(word_test_open[word_test(tile, lane, WORD_FULL)]);
    if (state == TABLE_ZERO || state == TABLE_FULL) count += int'(bit_test_open[bit_test(tile, replica, lane, k, state)]);
    return count;
  endfunction

  // Takes the test and gives its word: T for T = 0 and for the full word
  // test, T - 1 otherwise.
  function automatic bit [31:0] take_test(input int test, input bit [31:0] threshold);
    if (test < BIT_TESTS) begin
      bit_test_open[test] = 1'b0;
      return test % 2 == TABLE_ZERO ? threshold : threshold - 1;
    end
    word_test_open[test - BIT_TESTS] = 1'b0;
    return test % 2 == WORD_FULL ? threshold : threshold - 1;
  endfunction

  function automatic int open_total();
    int count = 0;
    foreach (bit_test_open[index]) count += int'(bit_test_open[index]);
    foreach (word_test_open[index]) count += int'(word_test_open[index]);
    return count;
  endfunction

  // Table words alternate between 0 and 0xffffffff from sweep to sweep, out
  // of step with each other, until one of the two has no open tests left.
  // One word in turn is 1 while zero word tests are open, and T[0][k] and
  // T[1][k] keep heat-bath values for one of the common counts k = 2 to 4.
  task automatic choose_table_states(input int sweep);
    int zero_left = 0;
    for (int index = WORD_ZERO; index < WORD_TESTS; index += 2) zero_left += int'(word_test_open[index]);
    for (int entry = 0; entry < 14; entry++) begin
      int open_zero = 0;
      int open_full = 0;
      for (int index = 0; index < TILES * lanes; index++) begin
        open_zero += int'(bit_test_open[bit_test(index / lanes, entry / 7, index % lanes, entry % 7, TABLE_ZERO)]);
        open_full += int'(bit_test_open[bit_test(index / lanes, entry / 7, index % lanes, entry % 7, TABLE_FULL)]);
      end
      if (open_zero > 0 && open_full > 0) table_state[entry] = (sweep + entry) % 2 == 0 ? TABLE_ZERO : TABLE_FULL;
      else table_state[entry] = open_full > 0 ? TABLE_FULL : TABLE_ZERO;
    end
    if (zero_left > 0) table_state[sweep % 14] = TABLE_ONE;
    table_state[2 + sweep % 3] = TABLE_HEAT_BATH;
    table_state[9 + sweep % 3] = TABLE_HEAT_BATH;
  endtask

  // Tests that a window can take: per lane and replica, the smaller of its
  // open tests and its words in the window.
  function automatic int window_score(input int tile, input int offset, input int weight [2][ROW_BITS]);
    int words [2][ROW_BITS];
    int score = 0;
    for (int index = 0; index < 2 * ROW_BITS; index++) words[index / ROW_BITS][index % ROW_BITS] = 0;
    for (int word = offset; word < offset + STATE_WORDS; word++) begin
      int replica, lane, x, y, z;
      model.sweep_word_site(lanes, tile, word, replica, lane, x, y, z);
      words[replica][lane]++;
    end
    for (int index = 0; index < 2 * lanes; index++)
      score += weight[index / lanes][index % lanes] < words[index / lanes][index % lanes] ?
               weight[index / lanes][index % lanes] : words[index / lanes][index % lanes];
    return score;
  endfunction

  // Picks the window start that takes the most tests, then for each site in
  // the window a k that serves both of its replicas where it can. The
  // replicas share the site's bonds, and their neighbor spins are equal
  // here, so one k holds for both. Gives the number of seed words rewritten,
  // all of them where whole is set.
  function automatic int plan_tile(input int tile, input int sweep, input bit whole);
    int replica_step = ROW_BITS;
    int weight [2][ROW_BITS];
    int best_offset = 0;
    int best_score = 0;
    int used = 0;
    int rewritten;
    bit [31:0] window [STATE_WORDS];
    bit assigned [STATE_WORDS];
    generator_state_t generator_saved;
    int head_saved [TILES];

    for (int index = 0; index < 2 * lanes; index++) begin
      int count = 0;
      for (int test = 0; test < 14; test++)
        count += int'(bit_test_open[bit_test(tile, index / lanes, index % lanes, test / 2, test % 2)]);
      weight[index / lanes][index % lanes] = count + int'(word_test_open[word_test(tile, index % lanes, WORD_FULL)])
                                             + int'(word_test_open[word_test(tile, index % lanes, WORD_ZERO)]);
    end

    // The search starts at a point that moves with the sweep, so that the
    // lanes with one word fewer change. A start at word 0 wins a tie where
    // its tests end early, because it needs fewer new seeds.
    for (int step = 0; step < lanes; step++) begin
      int offset = (step + 3 * sweep) % lanes;
      int score = window_score(tile, offset, weight);
      if (score > best_score) begin
        best_score = score;
        best_offset = offset;
      end
    end
    if (best_offset != 0 && window_score(tile, 0, weight) == best_score) begin
      int last_open = 0;
      for (int word = 0; word < STATE_WORDS; word++) begin
        int replica, lane, x, y, z;
        model.sweep_word_site(lanes, tile, word, replica, lane, x, y, z);
        if (weight[replica][lane] > 0) last_open = word + 1;
      end
      if (last_open < STATE_WORDS) best_offset = 0;
    end
    if (best_score == 0 && !whole) return 0;

    foreach (assigned[index]) assigned[index] = 1'b0;
    for (int index = 0; index < STATE_WORDS; index++) begin
      int replica, lane, x, y, z;
      int members [2];
      int present = 0;
      int best_k = 0;
      int best_value = -1;
      if (assigned[index]) continue;
      model.sweep_word_site(lanes, tile, best_offset + index, replica, lane, x, y, z);
      members[present++] = index;
      if (replica == 0 && index + replica_step < STATE_WORDS) members[present++] = index + replica_step;

      for (int k = 0; k < 7; k++) begin
        int served = 0;
        int count = 0;
        for (int member = 0; member < present; member++) begin
          int open = open_count(tile, (best_offset + members[member]) / replica_step % 2, lane, k);
          served += int'(open > 0);
          count += open;
        end
        if (10 * served + count > best_value) begin
          best_value = 10 * served + count;
          best_k = k;
        end
      end

      model.set_satisfied(0, x, y, z, best_k);
      for (int member = 0; member < present; member++) begin
        int member_replica = (best_offset + members[member]) / replica_step % 2;
        int test = open_test(tile, member_replica, lane, best_k);
        int count = model.satisfied_terms(member_replica, x, y, z);
        if (count != best_k)
          fail($sformatf("site (%0d, %0d, %0d) of replica %0d has %0d satisfied terms, planned %0d", x, y, z,
                         member_replica, count, best_k));
        if (test >= 0) begin
          window[members[member]] = take_test(test, model.threshold[member_replica][best_k]);
          used = members[member] + 1 > used ? members[member] + 1 : used;
        end else begin
          window[members[member]] = model.random_below(4) == 0 ? 32'hffff_ffff : model.random32();
        end
        assigned[members[member]] = 1'b1;
      end
    end

    // From the start of the sweep only the words up to the last test need
    // new seeds. The words must then come out of the new state as planned.
    if (best_offset > 0 || whole) used = STATE_WORDS;
    rewritten = model.seed_for_words(tile, best_offset, used, window);
    generator_saved = model.generator;
    head_saved = model.generator_head;
    for (int word = 0; word < best_offset + used; word++) begin
      bit [31:0] value = model.generator_next(tile);
      if (word >= best_offset && value != window[word - best_offset])
        fail($sformatf("tile %0d word %0d from the seeds is %08h, planned %08h", tile, word, value,
                       window[word - best_offset]));
    end
    model.generator = generator_saved;
    model.generator_head = head_saved;
    return rewritten;
  endfunction

  // The seed words at the tap boundaries take turns as the last writes
  // before a sweep, one to each tile, so that the address they leave on the
  // configuration path is held while the generators run.
  function automatic int boundary_seed_word(input int sweep);
    int words [14] = '{0, 6, 37, lanes - 1, 5 + lanes, 36 + lanes, 60, lanes, 6 + lanes, 37 + lanes, 5, 36,
                       60 - lanes, 61 - lanes};
    return words[sweep % 14];
  endfunction

  task automatic write_sweep_tables(input bit thresholds_changed [14], input int seeds_changed [TILES],
                                    input int last_word);
    int order [TABLE_WORDS];
    int count = 0;
    int last [TILES];
    for (int entry = 0; entry < 14; entry++)
      if (thresholds_changed[entry]) order[count++] = entry;
    for (int index = 0; index < TILES * STATE_WORDS; index++)
      if (index % STATE_WORDS < seeds_changed[index / STATE_WORDS] && index % STATE_WORDS != last_word)
        order[count++] = 14 + index;
    for (int index = count - 1; index > 0; index--) begin
      int other = int'(bench_random() % (index + 1));
      int moved = order[index];
      order[index] = order[other];
      order[other] = moved;
    end
    for (int tile = 0; tile < TILES; tile++) last[tile] = 14 + tile * STATE_WORDS + last_word;
    for (int index = TILES - 1; index > 0; index--) begin
      int other = int'(bench_random() % (index + 1));
      int moved = last[index];
      last[index] = last[other];
      last[other] = moved;
    end
    for (int index = 0; index < count; index++) write_table_word(order[index]);
    for (int tile = 0; tile < TILES; tile++) write_table_word(last[tile]);
  endtask

  task automatic test_thresholds();
    bit [31:0] written [14];
    bit changed [14];
    int seeds_changed [TILES];
    int sweep = 0;
    int seed_writes = 0;
    power_on_reset(1'b0);
    read_config();
    model.random_couplings();
    model.random_spins();
    model.random_generators();
    load(1'b0, 0, SPIN_BEATS, 0, 1'b0);
    load(1'b1, 0, BOND_BANKS * BANK_WORDS, 0, 1'b0);
    foreach (bit_test_open[index]) bit_test_open[index] = (index / 14) % ROW_BITS < lanes;
    foreach (word_test_open[index]) word_test_open[index] = (index / 2) % ROW_BITS < lanes;

    while (open_total() > 0 && sweep < THRESHOLD_SWEEPS) begin
      string what = $sformatf("threshold sweep %0d", sweep);
      int open_before = open_total();
      int sweep_seed_writes = 0;
      choose_table_states(sweep);
      for (int entry = 0; entry < 14; entry++) begin
        model.threshold[entry / 7][entry % 7] = table_value(entry);
        changed[entry] = sweep == 0 || written[entry] != table_value(entry);
        written[entry] = table_value(entry);
      end

      // replica 1's color-1 words copied from replica 0, for equal counts
      for (int index = 0; index < SPIN_BANKS * 128; index++)
        model.spin_bank[index / 128][384 + index % 128] = model.spin_bank[index / 128][128 + index % 128];
      for (int tile = 0; tile < TILES; tile++) begin
        seeds_changed[tile] = plan_tile(tile, sweep, sweep == 0);
        sweep_seed_writes += seeds_changed[tile];
      end
      seed_writes += sweep_seed_writes;
      $display("%s: %0d tests from %0d seed words", what, open_before - open_total(), sweep_seed_writes);

      load(1'b0, 384, 128, 0, 1'b0);
      load(1'b0, 896, 128, 0, 1'b0);
      for (int bank = 0; bank < BOND_BANKS; bank++) load(1'b1, bank * BANK_WORDS, 3, 0, 1'b0);
      write_sweep_tables(changed, seeds_changed, boundary_seed_word(sweep));

      start_run(1);
      run_end_with_read(1, sweep % 2 == 1, (sweep / 2) % 3, what);
      finish_run(1, STATUS_DONE, what);

      // rows 0 to 2 of color 0 in planes 0 to 3 hold every planned site
      dump(1'b0, 0, 3, 100, 1'b1);
      dump(1'b0, 256, 3, 100, 1'b1);
      sweep++;
    end

    $display("thresholds: %0d sweeps, %0d seed words rewritten, %0d tests left open", sweep, seed_writes,
             open_total());
    $display("STATUS reads placed at the end of a run: %s", window_summary());
    if (window_reads_old == 0 || window_reads_new == 0) fail("STATUS reads not placed on both sides of the end of a run");
    if (open_total() > 0) fail($sformatf("%0d threshold tests left open after %0d sweeps", open_total(), sweep));
    check_spins("thresholds");
  endtask

  // config: CONFIG after power-on, after writes to it and during a sweep
  task automatic test_config();
    bit [31:0] written [4];
    power_on_reset(1'b0);
    read_config();
    check_cleared("after power-on");

    // The random word is assigned alone, because Verilator reads a function
    // call inside an assignment pattern as 0.
    written = '{32'hffff_ffff, 32'h0, ~{8'h0, expected_revision, 8'(TILES), 8'(lanes)}, 32'h0};
    written[3] = bench_random();
    foreach (written[i]) begin
      reg_write(ADDR_CONFIG, written[i]);
      config_expect($sformatf("after a write of 0x%08h", written[i]));
    end

    // A CONFIG write while busy is not a table write, so it sets no error bit.
    prepare_problem(0.5, 0.5);
    load_everything(0);
    start_run(1);
    wait_busy_cycles(sweep_length / 3);
    config_expect("during a sweep");
    reg_write(ADDR_CONFIG, ~written[3]);
    config_expect("after a write during a sweep");
    if (!stat_busy) fail("sweep ended before CONFIG was read");
    wait_run_end(3 * sweep_length + 2000);
    finish_run(1, STATUS_DONE, "sweep with CONFIG accesses");
    check_spins("sweep with CONFIG accesses");
    config_expect("after the sweep");
  endtask

  //--------------------------------------------------------------------------
  initial begin
    int phase_step = 0;
    string revision_text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // Stop at once without the expected revision rather than fail every
    // CONFIG read against a made-up value.
    if (!$value$plusargs("expected_revision=%s", revision_text))
      $fatal(1, "BENCH FAIL no +expected_revision=HEX given, so CONFIG bits 23:16 cannot be checked");
    if (!parse_revision(revision_text, expected_revision))
      $fatal(1, "BENCH FAIL +expected_revision=%s is not one byte in hex", revision_text);

    for (int i = 0; i < test_name.len(); i++) phase_step += (i + 3) * test_name[i];
    phase_step += 5 * run_seed;
    reg_phase_ns = 1.3 + 1.07 * (phase_step % 17);
    model.random_seed(run_seed * 1000 + phase_step);
    bench_random_state ^= 32'(run_seed) * 32'h9e37_79b9;
    if (bench_random_state == 0) bench_random_state = 32'h1;
    $display("test %s, seed %0d", test_name, run_seed);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
      end
      begin
        #(4.0e6);
        fail("watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "reset_transfer": test_reset_transfer();
      "cfg_busy": test_cfg_busy();
      "collide": begin
        test_collide();
        test_config();
      end
      "backpressure": test_backpressure();
      "sweeps": test_sweeps();
      "thresholds": test_thresholds();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(negedge clk);
    $display("test %s finished at %0.1f ns", test_name, $realtime);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
