// Scan loads and capture pulses on the routed netlists, with a dump window per pulse
`timescale 1ns / 1ps
module capture_power_tb (
  output logic window_open,
  output int   window_index
);

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam real FUNCTIONAL_PERIOD = 8.5;

  // Window edges around the pulses. The simulation has no delays, so every
  // change caused by a pulse happens at its edges.
  localparam real WINDOW_LEAD = 1.0;
  localparam real WINDOW_TAIL = 1.0;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic host_in_valid = 1'b0;
  logic [63:0] host_in_data = '0;
  logic host_out_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  mce_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .clk_reg       (clk_reg),
    .rst_reg_n     (1'b1),
    .host_in_valid (host_in_valid),
    .host_in_data  (host_in_data),
    .host_in_ready (),
    .host_out_valid(),
    .host_out_data (),
    .host_out_ready(host_out_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_rdata     (),
    .stat_busy     (),
    .stat_done     (),
    .stat_error    (),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Only the design's nets go into the dumps. The bench's own are not
  // traced from here on, while the instance above stays traced.
  /* verilator tracing_off */

  `include "flops.svh"

  // flop table
  bit [127:0] flop_word [FLOPS];
  bit load_bits [CHAINS][LONGEST];
  bit held_q [FLOPS];
  bit expected_q [FLOPS];

  function automatic int flop_chain(int flop);
    return int'(flop_word[flop][7:0]);
  endfunction

  function automatic int flop_position(int flop);
    return int'(flop_word[flop][23:8]);
  endfunction

  function automatic bit flop_inverted(int flop);
    return flop_word[flop][24];
  endfunction

  function automatic bit flop_register_clock(int flop);
    return flop_word[flop][25];
  endfunction

  function automatic int flop_gate_count(int flop);
    return int'(flop_word[flop][39:32]);
  endfunction

  function automatic int flop_gate(int flop, int level);
    return int'(flop_word[flop][40 + 16 * level +: 16]);
  endfunction

  // pattern source
  bit [63:0] random_state;

  function automatic bit [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // settings
  int patterns;
  int atspeed_patterns;
  bit gates_follow;
  int load_errors;
  int pulse_errors;
  int gate_errors;
  int reported;

  initial begin
    string table_path;
    int unsigned seed;
    if (!$value$plusargs("table=%s", table_path)) $fatal(1, "no +table");
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 4;
    if (!$value$plusargs("atspeed_patterns=%d", atspeed_patterns)) atspeed_patterns = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    gates_follow = $test$plusargs("gates_follow");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    $readmemh(table_path, flop_word);
    window_open = 1'b0;
    window_index = 0;
  end

  // One tester cycle from a rise of clk, the register clock a quarter period
  // behind. The next cycle's scan data is applied a few ns before it starts.
  task automatic tester_cycle(input bit pulse_clk, input bit pulse_register, input bit next_data);
    if (pulse_clk) clk = 1'b1;
    #(PERIOD / 4);
    if (pulse_register) clk_reg = 1'b1;
    #(PERIOD / 4);
    clk = 1'b0;
    #(PERIOD / 4);
    clk_reg = 1'b0;
    #(PERIOD / 8);
    if (next_data) scan_in = next_scan_bits();
    #(PERIOD / 8);
  endtask

  int shift_cycle;

  function automatic logic [CHAINS-1:0] next_scan_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = load_bits[chain][shift_cycle];
    end
    shift_cycle++;
    return bits;
  endfunction

  // Load a random state through every chain, with scan_en high a tester
  // period before the first pulse, and the pattern's input values.
  task automatic load(int pattern);
    scan_en = 1'b1;
    host_in_valid = random_word()[0];
    host_in_data = random_word();
    host_out_ready = random_word()[0];
    reg_req = random_word()[0];
    reg_we = random_word()[0];
    reg_addr = random_word()[9:0];
    reg_wdata = random_word()[31:0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        load_bits[chain][cycle] = random_word()[32];
      end
    end
    shift_cycle = 0;
    tester_cycle(1'b0, 1'b0, 1'b1);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      tester_cycle(1'b1, 1'b1, cycle < LONGEST - 1);
    end
    check_load(pattern);

    // scan_en falls a tester period before the pulse
    scan_en = 1'b0;
    #(PERIOD);
  endtask

  // Every flop holds the bit shifted in for its place, through the
  // inversions on its chain.
  task automatic check_load(int pattern);
    int wrong;
    wrong = 0;
    sample_q();
    for (int flop = 0; flop < FLOPS; flop++) begin
      bit expected;
      expected = load_bits[flop_chain(flop)][LONGEST - 1 - flop_position(flop)] ^ flop_inverted(flop);
      if (flop_q[flop] != expected) begin
        wrong++;
        if (reported < 10) begin
          reported++;
          $display("load %0d: flop %0d (chain %0d position %0d) holds %0b, not %0b", pattern, flop,
                   flop_chain(flop), flop_position(flop), flop_q[flop], expected);
        end
      end
    end
    if (wrong != 0) begin
      $display("load %0d: %0d flops wrong", pattern, wrong);
    end
    load_errors += wrong;
  endtask

  // Before a pulse on clk every gate output is low and each gate's enable
  // is taken as the latch will hold it. With gates_follow every gate must
  // have its test enable low, otherwise a gate opened by its test enable
  // passes the clock as well.
  bit gate_low [GATES];
  bit gate_pulsed [GATES];
  bit gate_opened_in_load [GATES];
  bit gate_opened_ever [GATES];
  int flops_clocked;
  int gates_open;
  int gate_mismatches;
  int gate_reported;

  // Strings come from if and else, since a conditional of two literals
  // pads the shorter one with spaces.
  function automatic string level_name(bit high);
    if (high) return "high";
    return "low";
  endfunction

  function automatic string output_name(int gate);
    if (gate_pulsed[gate]) return "pulsed";
    if (gate_low[gate]) return "stayed low";
    return "was high before the pulse";
  endfunction

  task automatic expect_pulse(int pattern);
    int wrong_gates;
    sample_q();
    sample_d();
    sample_gates();
    sample_gate_outputs();
    wrong_gates = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_test[gate] != !gates_follow) begin
        wrong_gates++;
      end
      gate_low[gate] = !gate_output[gate];
    end
    if (wrong_gates != 0) begin
      $display("pattern %0d: %0d gates have their test enable %s in capture", pattern, wrong_gates,
               level_name(gates_follow));
    end
    gate_errors += wrong_gates;
    for (int flop = 0; flop < FLOPS; flop++) begin
      held_q[flop] = flop_q[flop];
    end
  endtask

  // Sampled while clk is high. A gate has pulsed when its output went from
  // low to high.
  task automatic observe_pulse();
    sample_gate_outputs();
    for (int gate = 0; gate < GATES; gate++) begin
      gate_pulsed[gate] = gate_low[gate] && gate_output[gate];
    end
  endtask

  // A gate must pulse exactly when the clock reached it and its latched
  // enable lets it through. The clock reaches a gate when the gate above it
  // pulsed, or for a top gate when it hangs on clk. A flop on clk_reg keeps
  // its value, and any other flop loads D only if every gate above it pulsed.
  task automatic check_pulse(int pattern, string pulse);
    int wrong;
    int held_wrong;
    int mismatched;
    wrong = 0;
    held_wrong = 0;
    mismatched = 0;
    gates_open = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      bit reached;
      bit expected;
      reached = gate_upper[gate] < 0 ? !gate_register_clock[gate] : gate_pulsed[gate_upper[gate]];
      expected = reached && (gates_follow ? gate_enable[gate] : gate_enable[gate] | gate_test[gate]);
      if (gate_pulsed[gate] != expected) begin
        mismatched++;
        if (gate_reported < 5) begin
          gate_reported++;
          $display("pattern %0d %s: gate %0d %s, enable %0b, test enable %0b, clock at its input %0b", pattern,
                   pulse, gate, output_name(gate), gate_enable[gate], gate_test[gate], reached);
        end
      end
      gates_open += gate_pulsed[gate];
      gate_opened_in_load[gate] |= gate_pulsed[gate];
    end
    if (mismatched != 0) begin
      $display("pattern %0d %s: %0d gates against their latched enables", pattern, pulse, mismatched);
    end
    gate_mismatches += mismatched;

    flops_clocked = 0;
    sample_q();
    for (int flop = 0; flop < FLOPS; flop++) begin
      bit clocked;
      clocked = !flop_register_clock(flop);
      for (int level = 0; level < flop_gate_count(flop); level++) begin
        clocked &= gate_pulsed[flop_gate(flop, level)];
      end
      expected_q[flop] = clocked ? flop_d[flop] : held_q[flop];
      flops_clocked += clocked;
      if (flop_q[flop] != expected_q[flop]) begin
        wrong++;
        held_wrong += expected_q[flop] == held_q[flop] && flop_d[flop] != held_q[flop];
        if (reported < 10) begin
          reported++;
          $display("pattern %0d %s: flop %0d holds %0b, not %0b (before %0b, D %0b)", pattern, pulse, flop,
                   flop_q[flop], expected_q[flop], held_q[flop], flop_d[flop]);
        end
      end
    end
    if (wrong != 0) begin
      $display("pattern %0d %s: %0d flops wrong, %0d of them changed behind a closed gate", pattern, pulse,
               wrong, held_wrong);
    end
    pulse_errors += wrong;
  endtask

  // Gate figures over the loads
  int most_open_capture;
  int most_open_atspeed;
  int loads_every_gate;
  int load_all_gates_seen = -1;

  task automatic count_open(bit atspeed);
    if (atspeed) begin
      most_open_atspeed = gates_open > most_open_atspeed ? gates_open : most_open_atspeed;
    end else begin
      most_open_capture = gates_open > most_open_capture ? gates_open : most_open_capture;
    end
  endtask

  task automatic close_load(int pattern);
    bit every_gate;
    bit every_gate_ever;
    every_gate = 1'b1;
    every_gate_ever = 1'b1;
    for (int gate = 0; gate < GATES; gate++) begin
      every_gate &= gate_opened_in_load[gate];
      gate_opened_ever[gate] |= gate_opened_in_load[gate];
      every_gate_ever &= gate_opened_ever[gate];
      gate_opened_in_load[gate] = 1'b0;
    end
    loads_every_gate += every_gate;
    if (every_gate_ever && load_all_gates_seen < 0) begin
      load_all_gates_seen = pattern;
    end
  endtask

  task automatic open_window();
    window_index++;
    window_open = 1'b1;
  endtask

  // One capture pulse on clk, clk_reg held low
  task automatic capture(int pattern);
    real begin_ns;
    expect_pulse(pattern);
    #(PERIOD - WINDOW_LEAD);
    begin_ns = $realtime;
    open_window();
    #(WINDOW_LEAD);
    clk = 1'b1;
    #(PERIOD / 4);
    observe_pulse();
    #(PERIOD / 4);
    clk = 1'b0;
    #(WINDOW_TAIL);
    window_open = 1'b0;
    check_pulse(pattern, "capture");
    count_open(1'b0);
    $display("WINDOW %0d capture %0d %.3f %.3f gates_open %0d flops_clocked %0d", window_index, pattern,
             begin_ns, $realtime, gates_open, flops_clocked);
    #(PERIOD / 2 - WINDOW_TAIL);
  endtask

  // Launch and capture on clk a functional period apart
  task automatic launch_capture(int pattern);
    real begin_ns;
    int clocked;
    int open;
    expect_pulse(pattern);
    #(PERIOD - WINDOW_LEAD);
    begin_ns = $realtime;
    open_window();
    #(WINDOW_LEAD);
    clk = 1'b1;
    #(FUNCTIONAL_PERIOD / 4);
    observe_pulse();
    #(FUNCTIONAL_PERIOD / 4);
    clk = 1'b0;
    #(FUNCTIONAL_PERIOD / 4);
    check_pulse(pattern, "launch");
    count_open(1'b1);
    clocked = flops_clocked;
    open = gates_open;
    expect_pulse(pattern);
    #(FUNCTIONAL_PERIOD / 4);
    clk = 1'b1;
    #(FUNCTIONAL_PERIOD / 4);
    observe_pulse();
    #(FUNCTIONAL_PERIOD / 4);
    clk = 1'b0;
    #(WINDOW_TAIL);
    window_open = 1'b0;
    check_pulse(pattern, "at-speed capture");
    count_open(1'b1);
    clocked += flops_clocked;
    open += gates_open;
    $display("WINDOW %0d atspeed %0d %.3f %.3f gates_open %0d flops_clocked %0d", window_index, pattern,
             begin_ns, $realtime, open, clocked);
    #(PERIOD);
  endtask

  initial begin
    string gate_rule;
    map_gates();
    #(PERIOD);
    for (int pattern = 0; pattern < patterns + atspeed_patterns; pattern++) begin
      load(pattern);
      if (pattern < patterns) begin
        capture(pattern);
      end else begin
        launch_capture(pattern);
      end
      close_load(pattern);
    end

    gate_rule = "open";
    if (gates_follow) begin
      gate_rule = "follow their enables";
    end
    $display("patterns %0d capture, %0d at-speed, %0d flops, %0d gates, gates %s", patterns, atspeed_patterns,
             FLOPS, GATES, gate_rule);
    if (load_errors == 0) begin
      $display("LOAD PASS every flop held its loaded bit before every pulse");
    end else begin
      $display("LOAD FAIL %0d flop loads wrong", load_errors);
    end
    begin
      int opened;
      opened = 0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_opened_ever[gate]) begin
          opened++;
        end else if (gate - opened < 10) begin
          $display("never opened: gate %0d", gate);
        end
      end
      $display("gates most open in one pulse %0d capture, %0d at-speed; %0d of %0d opened in some load;",
               most_open_capture, most_open_atspeed, opened, GATES);
      if (load_all_gates_seen < 0) begin
        $display("gates every one opened in %0d of %0d loads; not every gate opened by the last load",
                 loads_every_gate, patterns + atspeed_patterns);
      end else begin
        $display("gates every one opened in %0d of %0d loads; every gate had opened by load %0d",
                 loads_every_gate, patterns + atspeed_patterns, load_all_gates_seen);
      end
    end
    if (pulse_errors == 0 && gate_errors == 0 && gate_mismatches == 0) begin
      $display("PULSE PASS every gate pulsed as its latched enable says and every flop held its expected value");
    end else begin
      $display("PULSE FAIL %0d flop values wrong after the pulses, %0d gate pulses against their enables, %0d %s",
               pulse_errors, gate_mismatches, gate_errors, "gate test enables wrong");
    end
    $finish;
  end

endmodule
