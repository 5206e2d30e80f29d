// Unit test of mce_tile against a sequential model of the generator

module mce_tile_tb;
  import mce_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic op_valid = 1'b0;
  logic op_replica = 1'b0;
  logic [5:0][LANES-1:0] op_spin = '0;
  logic [5:0][LANES-1:0] op_bond = '0;
  logic res_valid;
  logic [LANES-1:0] res_spin;
  logic cfg_wake = 1'b0;
  logic cfg_valid = 1'b0;
  logic [6:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  always #4.25 clk = ~clk;

  mce_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .op_valid  (op_valid),
    .op_replica(op_replica),
    .op_spin_xp(op_spin[0]),
    .op_spin_xm(op_spin[1]),
    .op_spin_yp(op_spin[2]),
    .op_spin_ym(op_spin[3]),
    .op_spin_zp(op_spin[4]),
    .op_spin_zm(op_spin[5]),
    .op_bond_xp(op_bond[0]),
    .op_bond_xm(op_bond[1]),
    .op_bond_yp(op_bond[2]),
    .op_bond_ym(op_bond[3]),
    .op_bond_zp(op_bond[4]),
    .op_bond_zm(op_bond[5]),
    .res_valid (res_valid),
    .res_spin  (res_spin),
    .cfg_wake  (cfg_wake),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // reference model, every generated word in order
  int unsigned words[$];
  int consumed;
  int unsigned thresholds[2][7];

  function automatic int unsigned model_word(input int index);
    while (words.size() <= index) begin
      int n = words.size();
      words.push_back((words[n - LFG_TAP_A] + words[n - LFG_TAP_B]) ^ words[n - LFG_WORDS]);
    end
    return words[index];
  endfunction

  // expected outputs, one entry per edge
  typedef struct {
    logic valid;
    logic [LANES-1:0] spin;
    logic [LANES-1:0][31:0] random;
  } expect_t;
  expect_t pending[$];

  int passed = 0;
  int failed = 0;
  int updates = 0;
  int equal_cases = 0;
  int count_seen[7];

  task automatic fail(input string what);
    failed++;
    if (failed <= 10)
      $display("FAIL at %0t: %s", $time, what);
  endtask

  // one clock cycle with the given inputs, then check what the edge produced
  task automatic cycle();
    expect_t entry;
    entry.valid = op_valid;
    entry.spin = '0;
    entry.random = '0;
    if (op_valid) begin
      for (int i = 0; i < LANES; i++) begin
        int k = 0;
        int unsigned word = model_word(LFG_WORDS + consumed + i);
        int unsigned threshold;
        for (int d = 0; d < 6; d++)
          k += (op_spin[d][i] ^ op_bond[d][i]) ? 1 : 0;
        threshold = thresholds[op_replica][k];
        entry.spin[i] = word < threshold;
        entry.random[i] = word;
        count_seen[k]++;
        if (word == threshold)
          equal_cases++;
      end
      consumed += LANES;
      updates++;
    end
    pending.push_back(entry);

    @(negedge clk);

    // generator words of the update captured one edge ago
    if (pending[pending.size() - 2].valid) begin
      if (dut.random === pending[pending.size() - 2].random)
        passed++;
      else
        fail($sformatf("lane words %h, expected %h", dut.random, pending[pending.size() - 2].random));
    end

    // results of the update captured two edges ago
    if (pending.size() > 2) begin
      expect_t oldest = pending.pop_front();
      if (res_valid !== oldest.valid)
        fail($sformatf("res_valid %b, expected %b", res_valid, oldest.valid));
      else if (oldest.valid && res_spin !== oldest.spin)
        fail($sformatf("res_spin %h, expected %h", res_spin, oldest.spin));
      else
        passed++;
    end
  endtask

  task automatic idle(input int cycles);
    op_valid = 1'b0;
    cfg_wake = 1'b0;
    cfg_valid = 1'b0;
    repeat (cycles) cycle();
  endtask

  // a burst of writes, each announced by cfg_wake in the cycle before
  task automatic cfg_burst(input logic [6:0] addr[$], input logic [31:0] data[$]);
    cfg_wake = 1'b1;
    cfg_valid = 1'b0;
    cycle();
    for (int w = 0; w < addr.size(); w++) begin
      cfg_valid = 1'b1;
      cfg_addr = addr[w];
      cfg_data = data[w];
      cfg_wake = w + 1 < addr.size();
      cycle();
      if (addr[w][6] && addr[w][5:0] < 6'(LFG_WORDS))
        words[addr[w][5:0]] = data[w];
      else if (!addr[w][6] && addr[w][2:0] != 3'd7)
        thresholds[addr[w][3]][addr[w][2:0]] = data[w];
    end
    cfg_valid = 1'b0;
    cfg_wake = 1'b0;
    cfg_addr = 7'($urandom);
    cfg_data = $urandom;
  endtask

  task automatic cfg_single(input logic [6:0] addr, input logic [31:0] data);
    logic [6:0] addr_list[$];
    logic [31:0] data_list[$];
    addr_list.push_back(addr);
    data_list.push_back(data);
    cfg_burst(addr_list, data_list);
  endtask

  // seeding restarts the model from the written state
  task automatic start_seed();
    words.delete();
    for (int j = 0; j < LFG_WORDS; j++)
      words.push_back('0);
    consumed = 0;
  endtask

  task automatic check_state();
    for (int j = 0; j < LFG_WORDS; j++)
      if (dut.u_lfg.state[j] !== words[consumed + j])
        fail($sformatf("state word %0d is %h, expected %h", j, dut.u_lfg.state[j], words[consumed + j]));
      else
        passed++;
  endtask

  task automatic traffic(input int cycles, input int valid_percent);
    run = 1'b1;
    idle(3);
    for (int c = 0; c < cycles; c++) begin
      op_valid = ($urandom % 100) < valid_percent;
      op_replica = 1'($urandom);
      for (int d = 0; d < 6; d++) begin
        op_spin[d] = LANES'($urandom);
        op_bond[d] = LANES'($urandom);
      end
      cycle();
    end
    idle(4);
    run = 1'b0;
    idle(2);
  endtask

  // root clock activity
  int root_edges = 0;
  always @(posedge dut.root_clk) root_edges++;

  logic [6:0] addr_list[$];
  logic [31:0] data_list[$];

  initial begin
    int edges_before;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    // closed root gate while stopped
    edges_before = root_edges;
    idle(20);
    if (root_edges != edges_before)
      fail($sformatf("root clock ran %0d edges while idle", root_edges - edges_before));
    else
      passed++;

    // seeds one at a time, every word odd; unused indices in between
    start_seed();
    for (int j = 0; j < LFG_WORDS; j++) begin
      edges_before = root_edges;
      cfg_single({1'b1, 6'(j)}, 32'h9e37_79b9 * (j + 1) | 32'h1);
      idle(2);
      if (root_edges - edges_before != 2)
        fail($sformatf("a single write took %0d root edges, expected 2", root_edges - edges_before));
      else
        passed++;
    end
    cfg_single(7'h7d, 32'hdead_beef);
    cfg_single(7'h7e, 32'hdead_beef);
    cfg_single(7'h7f, 32'hdead_beef);
    idle(2);
    check_state();

    // thresholds with both ends and three exact ties with the first update
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < 7; k++) begin
        addr_list.push_back(7'(8 * r + k));
        data_list.push_back($urandom);
      end
    data_list[0] = 32'h0000_0000;
    data_list[6] = 32'hffff_ffff;
    data_list[7] = 32'h8000_0000;
    data_list[3] = model_word(LFG_WORDS);
    data_list[4] = model_word(LFG_WORDS + 1) + 1;
    data_list[5] = model_word(LFG_WORDS + 2);
    addr_list.push_back(7'h07);
    data_list.push_back(32'h0);
    addr_list.push_back(7'h0f);
    data_list.push_back(32'h0);
    cfg_burst(addr_list, data_list);
    idle(2);

    // first update: lanes 0 to 2 meet their thresholds exactly
    run = 1'b1;
    idle(2);
    op_valid = 1'b1;
    op_replica = 1'b0;
    op_spin = '0;
    op_bond = '0;
    op_bond[2:0] = {3{LANES'(1)}};
    op_bond[3:0] |= {4{LANES'(2)}};
    op_bond[4:0] |= {5{LANES'(4)}};
    cycle();
    idle(3);
    run = 1'b0;
    idle(2);
    if (equal_cases < 2)
      fail("directed ties not reached");

    // random traffic, sparse and dense
    traffic(600, 60);
    check_state();
    traffic(600, 100);
    check_state();

    // reseed at random with back-to-back writes while stopped, new tables
    start_seed();
    addr_list.delete();
    data_list.delete();
    for (int j = LFG_WORDS - 1; j >= 0; j--) begin
      addr_list.push_back({1'b1, 6'(j)});
      data_list.push_back($urandom);
    end
    for (int index = 0; index < 16; index++) begin
      addr_list.push_back(7'(index));
      data_list.push_back($urandom);
    end
    cfg_burst(addr_list, data_list);
    idle(2);
    check_state();
    traffic(800, 80);
    check_state();

    for (int k = 0; k < 7; k++)
      if (count_seen[k] == 0)
        fail($sformatf("no lane saw count %0d", k));

    $display("updates %0d, generator words %0d, exact ties %0d", updates, consumed, equal_cases);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("mce_tile unit test failed");
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
