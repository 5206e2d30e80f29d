// Scan patterns in four states on a routed level: which registers unload unknown
`timescale 1ns / 1ps
module capture_masks_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam real CLK_PERIOD = 8.5;
  localparam real REGISTER_PERIOD = 20.0;
  localparam int KINDS = 4;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "design.svh"

  // pattern kinds in the order they run
  function automatic string kind_name(int kind);
    return kind % 2 == 0 ? "capture" : "atspeed";
  endfunction

  function automatic bit kind_register_clock(int kind);
    return kind >= 2;
  endfunction

  function automatic string clock_name(int kind);
    return kind_register_clock(kind) ? "clk_reg" : "clk";
  endfunction

  // pattern source
  bit [63:0] random_state;

  function automatic bit [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  bit load_bits [CHAINS][LONGEST];
  logic unloaded [FLOPS];
  logic captured_q [FLOPS];

  // results
  int unknown_loads [KINDS][FLOPS];
  int unknown_count [KINDS];
  int unknown_most [KINDS];
  int patterns_run [KINDS];
  int gate_opened_at [GATES];
  int gate_high [GATES];
  int gate_low [GATES];
  int gate_unknown [GATES];
  int gate_clock_unknown [GATES];
  int load_errors;
  int unload_errors;
  int reported;
  int loads;
  int last_gate_load;

  // One tester cycle from a rise of clk, the register clock a quarter period
  // behind. Unload bits are read and the next scan bits applied shortly
  // before the cycle ends, after both clocks have fallen.
  task automatic tester_cycle(int cycle, bit unloading);
    clk = 1'b1;
    #(PERIOD / 4);
    if (HAS_REGISTER_CLOCK) clk_reg = 1'b1;
    #(PERIOD / 4);
    clk = 1'b0;
    #(PERIOD / 4);
    clk_reg = 1'b0;
    #(PERIOD / 8);
    if (cycle + 1 < LONGEST) shift_bits(cycle + 1, unloading);
    #(PERIOD / 8);
  endtask

  task automatic shift_bits(int cycle, bit unloading);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unloading && cycle < LENGTH[chain]) begin
        unloaded[CHAIN_START[chain] + LENGTH[chain] - 1 - cycle] = scan_out[chain];
      end
      scan_in[chain] = load_bits[chain][cycle];
    end
  endtask

  // Shift a new random load in with scan_en high, which unloads the previous
  // pattern's capture, and apply the pattern's input values.
  task automatic shift(bit unloading);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        load_bits[chain][cycle] = random_word()[32];
      end
    end
    for (int word = 0; word < INPUT_BITS; word += 64) begin
      bit [63:0] bits;
      bits = random_word();
      for (int bit_index = 0; bit_index < 64 && word + bit_index < INPUT_BITS; bit_index++) begin
        functional_inputs[word + bit_index] = bits[bit_index];
      end
    end
    shift_bits(0, unloading);
    #(PERIOD);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      tester_cycle(cycle, unloading);
    end
  endtask

  // Every flop holds the bit shifted in for its place, through the
  // inversions on its chain, and nothing is unknown.
  task automatic check_load(int load);
    int wrong;
    wrong = 0;
    sample_q();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        int flop;
        logic expected;
        flop = CHAIN_START[chain] + position;
        expected = load_bits[chain][LONGEST - 1 - position] ^ FLOP_INVERTED[flop];
        if (flop_q[flop] !== expected) begin
          wrong++;
          if (reported < 10) begin
            reported++;
            $display("load %0d: flop %0d (chain %0d position %0d) holds %b, not %b", load, flop, chain,
                     position, flop_q[flop], expected);
          end
        end
      end
    end
    load_errors += wrong;
  endtask

  // gates at one pulse of the pattern's clock
  task automatic pulse(ref logic clock, input real high, input bit register_clock, input int load);
    sample_enables();
    clock = 1'b1;
    #(high / 2);
    sample_gate_clocks();
    for (int gate = 0; gate < GATES; gate++) begin
      if (GATE_REGISTER_CLOCK[gate] != register_clock) continue;
      if (gate_clock[gate] === 1'b1 && gate_opened_at[gate] < 0) begin
        gate_opened_at[gate] = load;
        last_gate_load = load;
      end
      gate_clock_unknown[gate] += $isunknown(gate_clock[gate]);
      if (gate_enable[gate] === 1'b1) begin
        gate_high[gate]++;
      end else if (gate_enable[gate] === 1'b0) begin
        gate_low[gate]++;
      end else begin
        gate_unknown[gate]++;
      end
    end
    #(high / 2);
    clock = 1'b0;
  endtask

  // One pattern after its load: scan_en falls in a cycle without a pulse, a
  // capture pulse or a launch and capture pair, and scan_en rises again.
  task automatic run_pattern(int kind, int load);
    real period;
    scan_en = 1'b0;
    force_off_chain();
    #(PERIOD);
    period = kind_register_clock(kind) ? REGISTER_PERIOD : CLK_PERIOD;
    if (kind_name(kind) == "capture") begin
      if (kind_register_clock(kind)) pulse(clk_reg, PERIOD / 2, 1'b1, load);
      else pulse(clk, PERIOD / 2, 1'b0, load);
    end else begin
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        if (kind_register_clock(kind)) pulse(clk_reg, period / 2, 1'b1, load);
        else pulse(clk, period / 2, 1'b0, load);
        #(period / 2);
      end
    end
    #(PERIOD / 2);
    sample_q();
    captured_q = flop_q;
    release_off_chain();
    scan_en = 1'b1;
    #(PERIOD / 2);
  endtask

  // The unload must show at scan_out exactly what the flops held, unknowns
  // included, and every unknown counts against the pattern's kind.
  task automatic score_unload(int kind, int load);
    int unknown;
    int wrong;
    unknown = 0;
    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        int flop;
        flop = CHAIN_START[chain] + position;
        if (unloaded[flop] !== (captured_q[flop] ^ (INVERTED[chain] ^ FLOP_INVERTED[flop]))) begin
          wrong++;
          if (reported < 10) begin
            reported++;
            $display("load %0d: flop %0d (chain %0d position %0d) unloaded %b, held %b", load, flop, chain,
                     position, unloaded[flop], captured_q[flop]);
          end
        end
        if ($isunknown(unloaded[flop])) begin
          unknown++;
          unknown_loads[kind][flop]++;
        end
      end
    end
    unload_errors += wrong;
    unknown_count[kind] += unknown;
    if (unknown > unknown_most[kind]) unknown_most[kind] = unknown;
    patterns_run[kind]++;
    $display("load %0d %s %s: %0d bits unloaded unknown, %0d gates opened so far", load, kind_name(kind),
             clock_name(kind), unknown, gates_opened());
  endtask

  function automatic int gates_opened();
    int opened;
    opened = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      opened += gate_opened_at[gate] >= 0;
    end
    return opened;
  endfunction

  initial begin
    int unsigned seed;
    int most_loads;
    int least_loads;
    int kinds;
    int previous_kind;
    if (!$value$plusargs("loads=%d", most_loads)) most_loads = 8;
    if (!$value$plusargs("min_loads=%d", least_loads)) least_loads = 4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    kinds = HAS_REGISTER_CLOCK ? 4 : 2;
    for (int gate = 0; gate < GATES; gate++) gate_opened_at[gate] = -1;
    last_gate_load = -1;

    // The first load starts from an unknown state, so it unloads nothing.
    previous_kind = -1;
    loads = 0;
    while (loads < most_loads && (loads < least_loads || loads % kinds != 0 || gates_opened() < GATES)) begin
      int kind;
      kind = loads % kinds;
      shift(previous_kind >= 0);
      if (previous_kind >= 0) score_unload(previous_kind, loads - 1);
      check_load(loads);
      run_pattern(kind, loads);
      previous_kind = kind;
      loads++;
    end
    shift(1'b1);
    score_unload(previous_kind, loads - 1);

    // result lines
    for (int kind = 0; kind < kinds; kind++) begin
      int union_count;
      union_count = 0;
      for (int flop = 0; flop < FLOPS; flop++) begin
        union_count += unknown_loads[kind][flop] > 0;
      end
      $display("PATTERNS %s %s %0d loads, %0d registers unknown in at least one, at most %0d in one, %0d in all",
               kind_name(kind), clock_name(kind), patterns_run[kind], union_count, unknown_most[kind],
               unknown_count[kind]);
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (unknown_loads[kind][flop] > 0) begin
          $display("UNKNOWN %s %s %0d %0d", kind_name(kind), clock_name(kind), flop, unknown_loads[kind][flop]);
        end
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("GATE %0d opened_at %0d enable_high %0d enable_low %0d enable_unknown %0d clock_unknown %0d", gate,
               gate_opened_at[gate], gate_high[gate], gate_low[gate], gate_unknown[gate], gate_clock_unknown[gate]);
    end
    $display("GATES %0d of %0d opened, the last at load %0d", gates_opened(), GATES, last_gate_load);
    $display("OFF_CHAIN %0d flops forced unknown through the pulses", OFF_CHAIN);
    $display("LOADS %0d load errors %0d unload errors %0d", loads, load_errors, unload_errors);
    $display("CAPTURE MASKS DONE");
    $finish;
  end

endmodule
