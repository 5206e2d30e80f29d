// Directed test of the datapath: schedule, alignment, write-back and host access
`timescale 1ns/1ps

module tb_datapath;
  import mce_pkg::*;

  localparam int SIZE = 32;
  localparam int SWEEP_CYCLES = 2 * 8 * (4 + SIZE * 2 * HALVES);
  localparam int DRAIN = 10;
  localparam int SPIN_BEATS = 1024;
  localparam int BOND_BEATS = 4096;

  // Thresholds of the check: a site turns +1 when at least LIMIT[r] of its
  // six terms are satisfied, and -1 otherwise.
  localparam int LIMIT [2] = '{3, 4};

  typedef struct packed {
    logic                  replica;
    logic [5:0][LANES-1:0] spin;
    logic [5:0][LANES-1:0] bond;
  } operands_t;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic host_in_ready;
  logic host_out_valid;
  logic [63:0] host_out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic stat_busy;
  logic stat_done;
  logic stat_error;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #5 clk = ~clk;
  always #10 clk_reg = ~clk_reg;

  mce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .host_in_valid (1'b0),
    .host_in_data  (64'h0),
    .host_in_ready (host_in_ready),
    .host_out_valid(host_out_valid),
    .host_out_data (host_out_data),
    .host_out_ready(1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (10'h0),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .stat_busy     (stat_busy),
    .stat_done     (stat_done),
    .stat_error    (stat_error),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // lattice model, [replica][z][y][x] and [direction][z][y][x]
  bit spin [2][SIZE][SIZE][SIZE];
  bit bond [6][SIZE][SIZE][SIZE];

  operands_t expected [TILES][$];
  int errors = 0;
  bit checking = 1'b1;
  int operand_checks = 0;
  int read_checks = 0;
  int unsigned ticks = 0;

  always @(posedge clk) begin
    ticks <= ticks + 1;
  end

  function automatic int wrap(input int value);
    return (value + SIZE) % SIZE;
  endfunction

  function automatic bit [15:0] spin_word(input int r, input int c, input int z, input int y);
    bit [15:0] word;
    int p;
    p = (c + y + z) % 2;
    for (int i = 0; i < 16; i++) begin
      word[i] = spin[r][z][y][2*i+p];
    end
    return word;
  endfunction

  function automatic bit [63:0] spin_beat(input int beat);
    bit [63:0] word;
    int address;
    int bank;
    address = beat % 512;
    for (int q = 0; q < 4; q++) begin
      bank = 4 * (beat / 512) + q;
      word[16*q +: 16] = spin_word(address / 256, (address / 128) % 2, 8 * ((address / 32) % 4) + bank, address % 32);
    end
    return word;
  endfunction

  function automatic bit [63:0] bond_beat(input int beat);
    bit [63:0] word;
    int d;
    int c;
    int g;
    int y;
    int z;
    d = beat / 512;
    c = (beat / 256) % 2;
    g = (beat / 32) % 8;
    y = beat % 32;
    word = '0;
    if (d < 6) begin
      for (int t = 0; t < 4; t++) begin
        z = 4 * g + t;
        for (int i = 0; i < 16; i++) begin
          word[16*t+i] = bond[d][z][y][2*i+(c+y+z)%2];
        end
      end
    end
    return word;
  endfunction

  // One sweep in the engine's order. Within a color every update reads only
  // the other color, so applying each row at once gives the engine's result.
  task automatic model_sweep();
    operands_t operands;
    bit [5:0][15:0] spins;
    bit [5:0][15:0] bonds;
    bit [15:0] result;
    int z;
    int x;
    int p;
    int count;
    for (int c = 0; c < 2; c++) begin
      for (int g = 0; g < 8; g++) begin
        for (int y = 0; y < SIZE; y++) begin
          for (int r = 0; r < 2; r++) begin
            for (int t = 0; t < 4; t++) begin
              z = 4 * g + t;
              p = (c + y + z) % 2;
              for (int i = 0; i < 16; i++) begin
                x = 2 * i + p;
                spins[0][i] = spin[r][z][y][wrap(x+1)];
                spins[1][i] = spin[r][z][y][wrap(x-1)];
                spins[2][i] = spin[r][z][wrap(y+1)][x];
                spins[3][i] = spin[r][z][wrap(y-1)][x];
                spins[4][i] = spin[r][wrap(z+1)][y][x];
                spins[5][i] = spin[r][wrap(z-1)][y][x];
                count = 0;
                for (int d = 0; d < 6; d++) begin
                  bonds[d][i] = bond[d][z][y][x];
                  count += int'(spins[d][i] ^ bonds[d][i]);
                end
                result[i] = (count >= LIMIT[r]);
              end
              for (int h = 0; h < HALVES; h++) begin
                operands.replica = 1'(r);
                for (int d = 0; d < 6; d++) begin
                  operands.spin[5-d] = spins[d][LANES*h +: LANES];
                  operands.bond[5-d] = bonds[d][LANES*h +: LANES];
                end
                expected[t].push_back(operands);
              end
              for (int i = 0; i < 16; i++) begin
                spin[r][z][y][2*i+p] = result[i];
              end
            end
          end
        end
      end
    end
  endtask

  // operands at the tile pins
  always @(negedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (checking && dut.op_valid[t]) begin
        operands_t seen;
        seen.replica = dut.op_replica[t];
        seen.spin = {dut.op_spin_xp[t], dut.op_spin_xm[t], dut.op_spin_yp[t], dut.op_spin_ym[t], dut.op_spin_zp[t], dut.op_spin_zm[t]};
        seen.bond = {dut.op_bond_xp[t], dut.op_bond_xm[t], dut.op_bond_yp[t], dut.op_bond_ym[t], dut.op_bond_zp[t], dut.op_bond_zm[t]};
        if (expected[t].size() == 0) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR tick %0d tile %0d: operands with none expected", ticks, t);
          end
        end else begin
          operands_t want;
          want = expected[t].pop_front();
          operand_checks++;
          if (seen !== want) begin
            errors++;
            if (errors < 10) begin
              $display("ERROR tick %0d tile %0d: operands %h, expected %h", ticks, t, seen, want);
            end
          end
        end
      end
    end
  end

  // host reads return after exactly HOST_READ_LATENCY cycles
  typedef struct packed {
    logic [31:0] due;
    logic [63:0] data;
  } read_t;

  read_t reads [$];

  always @(negedge clk) begin
    if (reads.size() > 0 && reads[0].due == ticks) begin
      read_t want;
      want = reads.pop_front();
      read_checks++;
      if (!dut.hr_data_valid || dut.hr_data !== want.data) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR tick %0d: host read valid %b data %h, expected %h", ticks, dut.hr_data_valid, dut.hr_data, want.data);
        end
      end
    end else if (dut.hr_data_valid) begin
      errors++;
      $display("ERROR tick %0d: host read data without a read", ticks);
    end
  end

  // sweep count and busy
  int unsigned busy_rise = 0;
  int unsigned busy_fall = 0;
  int unsigned count_ticks [$];
  logic busy_seen = 1'b0;
  logic [31:0] count_seen = '0;

  always @(negedge clk) begin
    if (dut.eng_busy && !busy_seen) begin
      busy_rise = ticks;
    end
    if (!dut.eng_busy && busy_seen) begin
      busy_fall = ticks;
    end
    busy_seen = dut.eng_busy;
    if (dut.eng_sweep_count != count_seen && dut.eng_sweep_count != 0) begin
      count_ticks.push_back(ticks);
    end
    count_seen = dut.eng_sweep_count;
  end

  // drivers, all changed between rising edges
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic host_write(input bit bonds, input int beat, input bit [63:0] data);
    @(negedge clk);
    datapath_bench_pkg::hw_valid = 1'b1;
    datapath_bench_pkg::hw_bonds = bonds;
    datapath_bench_pkg::hw_beat = 12'(beat);
    datapath_bench_pkg::hw_data = data;
    @(negedge clk);
    datapath_bench_pkg::hw_valid = 1'b0;
    datapath_bench_pkg::hw_data = 64'hx;
  endtask

  task automatic host_read(input bit bonds, input int beat, input bit [63:0] data);
    read_t entry;
    @(negedge clk);
    datapath_bench_pkg::hr_valid = 1'b1;
    datapath_bench_pkg::hr_bonds = bonds;
    datapath_bench_pkg::hr_beat = 12'(beat);
    entry.due = ticks + HOST_READ_LATENCY;
    entry.data = data;
    reads.push_back(entry);
    @(negedge clk);
    datapath_bench_pkg::hr_valid = 1'b0;
  endtask

  // Beats go back to back, with a gap now and then
  task automatic load_all();
    bit [63:0] junk;
    for (int b = 0; b < SPIN_BEATS; b++) begin
      host_write(1'b0, b, spin_beat(b));
      if ($urandom_range(7) == 0) idle(1);
    end
    for (int b = 0; b < BOND_BEATS; b++) begin
      junk = {$urandom, $urandom};
      host_write(1'b1, b, (b < 3072) ? bond_beat(b) : junk);
      if ($urandom_range(7) == 0) idle(1);
    end
  endtask

  task automatic dump_spins();
    for (int b = 0; b < SPIN_BEATS; b++) begin
      host_read(1'b0, b, spin_beat(b));
      if ($urandom_range(5) == 0) idle($urandom_range(3));
    end
    idle(HOST_READ_LATENCY + 2);
  endtask

  task automatic dump_bonds();
    for (int b = 0; b < BOND_BEATS; b++) begin
      host_read(1'b1, b, bond_beat(b));
      if ($urandom_range(5) == 0) idle($urandom_range(3));
    end
    idle(HOST_READ_LATENCY + 2);
  endtask

  task automatic tile_write(input bit [3:0] tiles, input bit [6:0] addr, input bit [31:0] data);
    @(negedge clk);
    datapath_bench_pkg::cfg_wake = tiles;
    @(negedge clk);
    datapath_bench_pkg::cfg_wake = '0;
    datapath_bench_pkg::cfg_valid = tiles;
    datapath_bench_pkg::cfg_addr = addr;
    datapath_bench_pkg::cfg_data = data;
    @(negedge clk);
    datapath_bench_pkg::cfg_valid = '0;
  endtask

  task automatic configure_tiles();
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 7; k++) begin
        tile_write(4'hf, 7'(8 * r + k), (k >= LIMIT[r]) ? 32'hffff_ffff : 32'h0);
      end
    end
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < 61; j++) begin
        tile_write(4'(1 << t), 7'(64 + j), 32'(j * 32'h9e37_79b9 + t + 1));
      end
    end
  endtask

  // A run: the slot count, busy and the sweep counter are checked against
  // the expected number of sweeps.
  task automatic run(input int sweeps, input bit stop_with_start, input int stop_after, input int expected_sweeps);
    int unsigned start;
    for (int s = 0; s < expected_sweeps; s++) begin
      model_sweep();
    end
    count_ticks.delete();
    @(negedge clk);
    datapath_bench_pkg::eng_start = 1'b1;
    datapath_bench_pkg::eng_sweeps = 32'(sweeps);
    datapath_bench_pkg::eng_stop = stop_with_start;
    start = ticks;
    @(negedge clk);
    datapath_bench_pkg::eng_start = 1'b0;
    datapath_bench_pkg::eng_stop = 1'b0;
    if (stop_after > 0) begin
      repeat (stop_after - 1) @(negedge clk);
      datapath_bench_pkg::eng_stop = 1'b1;
      @(negedge clk);
      datapath_bench_pkg::eng_stop = 1'b0;
    end
    wait (!dut.eng_busy);
    idle(4);
    $display("run of %0d sweeps: busy from cycle %0d to %0d after start (%0d cycles), sweep count %0d",
             expected_sweeps, busy_rise - start, busy_fall - start, busy_fall - busy_rise, dut.eng_sweep_count);
    for (int s = 0; s < count_ticks.size(); s++) begin
      $display("  sweep %0d counted %0d cycles after start", s + 1, count_ticks[s] - start);
    end
    if (busy_rise != start + 1) begin
      errors++;
      $display("ERROR busy rose %0d cycles after start", busy_rise - start);
    end
    if (busy_fall - busy_rise != expected_sweeps * SWEEP_CYCLES + DRAIN) begin
      errors++;
      $display("ERROR busy lasted %0d cycles, expected %0d", busy_fall - busy_rise, expected_sweeps * SWEEP_CYCLES + DRAIN);
    end
    if (dut.eng_sweep_count != 32'(expected_sweeps) || count_ticks.size() != expected_sweeps) begin
      errors++;
      $display("ERROR sweep count %0d, expected %0d", dut.eng_sweep_count, expected_sweeps);
    end
    for (int s = 0; s < count_ticks.size(); s++) begin
      if (count_ticks[s] - start != (s + 1) * SWEEP_CYCLES + 1) begin
        errors++;
        $display("ERROR sweep %0d counted %0d cycles after start", s + 1, count_ticks[s] - start);
      end
    end
    for (int t = 0; t < TILES; t++) begin
      if (expected[t].size() != 0) begin
        errors++;
        $display("ERROR tile %0d: %0d updates never arrived", t, expected[t].size());
        expected[t].delete();
      end
    end
    if (dut.eng_stop_pending) begin
      errors++;
      $display("ERROR stop still pending after the run");
    end
    if (dut.spin_rd_en != 0 || dut.spin_wr_en != 0 || dut.bond_en != 0 || dut.op_valid != 0) begin
      errors++;
      $display("ERROR bank enables or operand valid still set after the run");
    end
  endtask

  initial begin
    for (int z = 0; z < SIZE; z++) begin
      for (int y = 0; y < SIZE; y++) begin
        for (int x = 0; x < SIZE; x++) begin
          spin[0][z][y][x] = 1'($urandom);
          spin[1][z][y][x] = 1'($urandom);
          for (int d = 0; d < 6; d++) begin
            bond[d][z][y][x] = 1'($urandom);
          end
        end
      end
    end

    idle(8);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    idle(8);

    $display("LANES %0d, sweep of %0d cycles", LANES, SWEEP_CYCLES);
    load_all();
    dump_spins();
    dump_bonds();
    $display("host load and dump: %0d reads checked, %0d errors", read_checks, errors);

    configure_tiles();

    run(2, 1'b0, 0, 2);
    dump_spins();
    $display("two sweeps: %0d operand sets and %0d reads checked, %0d errors", operand_checks, read_checks, errors);

    run(0, 1'b0, SWEEP_CYCLES + 500, 2);
    dump_spins();
    $display("endless run stopped in sweep 2: %0d operand sets checked, %0d errors", operand_checks, errors);

    run(5, 1'b1, 0, 1);
    dump_spins();
    $display("start and stop together: %0d operand sets checked, %0d errors", operand_checks, errors);

    // A reset in mid-sweep must leave the engine idle and ready for the next
    // load and run, whatever the slot and window registers held.
    checking = 1'b0;
    @(negedge clk);
    datapath_bench_pkg::eng_start = 1'b1;
    datapath_bench_pkg::eng_sweeps = '0;
    @(negedge clk);
    datapath_bench_pkg::eng_start = 1'b0;
    idle(700);
    rst_n = 1'b0;
    idle(16);
    checking = 1'b1;
    if (dut.eng_busy || dut.eng_sweep_count != 0 || dut.spin_rd_en != 0 || dut.spin_wr_en != 0 || dut.bond_en != 0 || dut.op_valid != 0) begin
      errors++;
      $display("ERROR engine still active in reset");
    end
    rst_n = 1'b1;
    idle(8);
    for (int t = 0; t < TILES; t++) begin
      expected[t].delete();
    end
    for (int z = 0; z < SIZE; z++) begin
      for (int y = 0; y < SIZE; y++) begin
        for (int x = 0; x < SIZE; x++) begin
          spin[0][z][y][x] = 1'($urandom);
          spin[1][z][y][x] = 1'($urandom);
        end
      end
    end
    for (int b = 0; b < SPIN_BEATS; b++) begin
      host_write(1'b0, b, spin_beat(b));
    end
    run(1, 1'b0, 0, 1);
    dump_spins();
    $display("reset in mid-sweep, reload and one sweep: %0d operand sets checked, %0d errors", operand_checks, errors);

    if (errors == 0) begin
      $display("PASS datapath, %0d operand sets and %0d host reads checked", operand_checks, read_checks);
    end else begin
      $display("FAIL datapath, %0d errors", errors);
    end
    $finish;
  end

endmodule
