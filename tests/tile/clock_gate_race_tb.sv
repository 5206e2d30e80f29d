// Data passing between clk and gated clocks one and two gates deep
module clock_gate_race_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b1;
  logic root_request = 1'b0;
  logic word_request = 1'b0;

  always #5 clk = ~clk;

  // enables registered like the tile's, root on clk, word on the root clock
  logic root_enable;
  logic word_enable;
  logic root_clk;
  logic word_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      root_enable <= 1'b0;
    else
      root_enable <= root_request;

  mce_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_enable(test_enable),
    .gclk       (root_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n)
    if (!rst_n)
      word_enable <= 1'b0;
    else
      word_enable <= word_request;

  mce_clock_gate u_word_gate (
    .clk        (root_clk),
    .enable     (word_enable),
    .test_enable(test_enable),
    .gclk       (word_clk)
  );

  // one register per depth, each fed from the other depths
  logic [15:0] depth0_count;
  logic [15:0] depth1_copy;
  logic [15:0] depth2_mix;
  logic [15:0] depth0_sum;
  logic [15:0] depth1_back;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      depth0_count <= '0;
    else
      depth0_count <= depth0_count + 16'd1;

  always_ff @(posedge root_clk or negedge rst_n)
    if (!rst_n)
      depth1_copy <= '0;
    else
      depth1_copy <= depth0_count;

  always_ff @(posedge word_clk or negedge rst_n)
    if (!rst_n)
      depth2_mix <= '0;
    else
      depth2_mix <= depth1_copy ^ {depth0_count[7:0], depth0_count[15:8]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      depth0_sum <= '0;
    else
      depth0_sum <= depth2_mix + depth1_copy;

  always_ff @(posedge root_clk or negedge rst_n)
    if (!rst_n)
      depth1_back <= '0;
    else
      depth1_back <= depth2_mix + depth0_sum;

  // shadow model, checked at every falling edge
  logic [15:0] model_count;
  logic [15:0] model_copy;
  logic [15:0] model_mix;
  logic [15:0] model_sum;
  logic [15:0] model_back;
  logic model_root_enable;
  logic model_word_enable;
  int cycles = 0;
  int passed = 0;
  int failed = 0;
  int root_edges = 0;
  int word_edges = 0;

  always @(posedge root_clk) root_edges++;
  always @(posedge word_clk) word_edges++;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    model_count = depth0_count;
    model_copy = depth1_copy;
    model_mix = depth2_mix;
    model_sum = depth0_sum;
    model_back = depth1_back;
    model_root_enable = root_enable;
    model_word_enable = word_enable;

    for (cycles = 0; cycles < 4000; cycles++) begin
      logic root_open;
      logic word_open;
      logic [15:0] count_before;
      logic [15:0] copy_before;
      logic [15:0] mix_before;
      logic [15:0] sum_before;

      // new requests and test mode, driven away from the rising edge
      root_request = ($urandom % 4) != 0;
      word_request = ($urandom % 2) != 0;
      test_enable = (cycles >= 3000) && (cycles < 3200);

      // gates open at the coming edge with the enables latched while clk is low
      root_open = model_root_enable | test_enable;
      word_open = root_open & (model_word_enable | test_enable);
      count_before = model_count;
      copy_before = model_copy;
      mix_before = model_mix;
      sum_before = model_sum;

      model_count = count_before + 16'd1;
      model_sum = mix_before + copy_before;
      model_root_enable = root_request;
      if (root_open) begin
        model_copy = count_before;
        model_back = mix_before + sum_before;
        model_word_enable = word_request;
      end
      if (word_open)
        model_mix = copy_before ^ {count_before[7:0], count_before[15:8]};

      @(negedge clk);

      if (depth0_count === model_count && depth1_copy === model_copy &&
          depth2_mix === model_mix && depth0_sum === model_sum &&
          depth1_back === model_back && root_enable === model_root_enable &&
          word_enable === model_word_enable)
        passed++;
      else begin
        failed++;
        if (failed < 10)
          $display("cycle %0d: count %h/%h copy %h/%h mix %h/%h sum %h/%h back %h/%h",
                   cycles, depth0_count, model_count, depth1_copy, model_copy,
                   depth2_mix, model_mix, depth0_sum, model_sum, depth1_back, model_back);
      end
    end

    $display("root clock edges %0d, word clock edges %0d of %0d", root_edges, word_edges, cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("clock gate race test failed");
    $finish;
  end

endmodule
