  // start after a few edges, then wait for every chain
  initial begin
    int failed;
    int wrong;
    repeat (4) @(posedge clk);
    start = 1'b1;
    fork
      wait (&done);
      #(PERIOD * (CYCLES + 100));
    join_any
    failed = 0;
    wrong = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!done[i] || mismatches[i] != 0 || measured[i] != LENGTH[i]) begin
        failed++;
      end
      wrong += mismatches[i];
      $display("chain %2d %s length %4d measured %4d mismatches %4d%s", i,
               REGISTER_CLOCK[i] ? "clk_reg" : "clk", LENGTH[i], measured[i], mismatches[i],
               done[i] ? "" : " unfinished");
    end
    if (failed == 0) begin
      $display("SHIFT PASS %0d shift cycles, every chain measured at its length, 0 mismatches", CYCLES);
    end else begin
      $display("SHIFT FAIL %0d shift cycles, %0d of %0d chains wrong, %0d mismatches", CYCLES, failed, CHAINS, wrong);
    end
    $finish;
  end
