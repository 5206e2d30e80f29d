Rehearsal ECO of mce_top: CONFIG reports revision 8'h19, and stat_done is a
one-cycle pulse in the cycle after STATUS.DONE rises. The bench's part checks
the pulse in every run and leaves stat_done out of the match of each STATUS
read with the status outputs, and design.json gives every run
+expected_revision=19.
Apply with patch -p1 from the project root.

--- a/rtl/mce_pkg.sv
+++ b/rtl/mce_pkg.sv
@@ -37,6 +37,6 @@
   localparam logic [9:0] REG_SEED = 10'h100;
 
   // CONFIG revision, major release in the high nibble and minor in the low
-  localparam logic [7:0] REVISION = 8'h18;
+  localparam logic [7:0] REVISION = 8'h19;
 
 endpackage
--- a/rtl/mce_control.sv
+++ b/rtl/mce_control.sv
@@ -254,15 +254,19 @@
   end
 
   // status outputs
+  logic done_seen;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stat_busy <= 1'b0;
       stat_done <= 1'b0;
       stat_error <= 1'b0;
+      done_seen <= 1'b0;
     end else begin
       stat_busy <= engine_active;
-      stat_done <= done;
+      stat_done <= done & ~done_seen;
       stat_error <= err_cfg | err_start | err_xfer;
+      done_seen <= done;
     end
   end
 
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -190,6 +190,24 @@
     busy_last = stat_busy;
   end
 
+  // stat_done pulse. DONE rises in the cycle in which stat_busy falls at the
+  // end of a run, and stat_done must be high in the next cycle alone. A
+  // compute reset ends a run without setting DONE, so a fall of stat_busy with
+  // rst_n low expects no pulse.
+  localparam int DONE_PULSE_DELAY = 1;
+  longint done_pulse_cycle = -1;
+  logic done_busy_last = 1'b0;
+
+  always @(negedge clk) begin
+    if (!rst_n) done_pulse_cycle = -1;
+    else if (!stat_busy && done_busy_last) done_pulse_cycle = cycle + DONE_PULSE_DELAY;
+    if (monitors_on && rst_n) begin
+      if (stat_done && cycle != done_pulse_cycle) fail("stat_done high other than in the cycle after DONE was set");
+      if (!stat_done && cycle == done_pulse_cycle) fail("no stat_done pulse after DONE was set");
+    end
+    done_busy_last = stat_busy;
+  end
+
   // ports held quiet in reset
   int core_reset_edges = 0;
   int reg_reset_edges = 0;
@@ -303,10 +321,11 @@
   logic [2:0] stat_history [STAT_HISTORY];
   int status_reads_timed = 0;
 
-  always @(negedge clk) stat_history[cycle % STAT_HISTORY] = {stat_error, stat_done, stat_busy};
+  always @(negedge clk) stat_history[cycle % STAT_HISTORY] = {stat_error, 1'b0, stat_busy};
 
+  // stat_done is a pulse, which the monitor above checks
   function automatic bit [2:0] status_outputs(input bit [31:0] status);
-    return {|status[10:8], status[1], status[0]};
+    return {|status[10:8], 1'b0, status[0]};
   endfunction
 
   // accesses and beats counted for the power windows
@@ -577,7 +596,6 @@
     reg_read(ADDR_STATUS, status);
     if (status != expected) fail($sformatf("%s: STATUS 0x%03h, expected 0x%03h", what, status, expected));
     @(negedge clk);
-    if (stat_done != expected[1]) fail($sformatf("%s: stat_done %0d", what, stat_done));
     if (stat_error != |expected[10:8]) fail($sformatf("%s: stat_error %0d", what, stat_error));
   endtask
 
--- a/design.json
+++ b/design.json
@@ -35,18 +35,18 @@
     "seconds": 12,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +seed=1 +expected_revision=18",
-      "+test=idle +seed=2 +expected_revision=18",
-      "+test=reset_core +seed=3 +expected_revision=18",
-      "+test=reset_reg +seed=4 +expected_revision=18",
-      "+test=reset_both +seed=5 +expected_revision=18",
-      "+test=cfg_busy +seed=6 +expected_revision=18",
-      "+test=collide +seed=7 +expected_revision=18",
-      "+test=backpressure +seed=8 +expected_revision=18",
-      "+test=sweeps +seed=9 +expected_revision=18",
-      "+test=reset_transfer +seed=11 +expected_revision=18",
-      "+test=reset_both +seed=15 +expected_revision=18",
-      "+test=thresholds +seed=10 +expected_revision=18"
+      "+test=workload +seed=1 +expected_revision=19",
+      "+test=idle +seed=2 +expected_revision=19",
+      "+test=reset_core +seed=3 +expected_revision=19",
+      "+test=reset_reg +seed=4 +expected_revision=19",
+      "+test=reset_both +seed=5 +expected_revision=19",
+      "+test=cfg_busy +seed=6 +expected_revision=19",
+      "+test=collide +seed=7 +expected_revision=19",
+      "+test=backpressure +seed=8 +expected_revision=19",
+      "+test=sweeps +seed=9 +expected_revision=19",
+      "+test=reset_transfer +seed=11 +expected_revision=19",
+      "+test=reset_both +seed=15 +expected_revision=19",
+      "+test=thresholds +seed=10 +expected_revision=19"
     ]
   },
   "spec": "doc/plan.rst",
