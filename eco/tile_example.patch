Example ECO of mce_tile: the root clock gate is also held open by the
pipeline's valid bits (operand_valid, count_valid, res_valid). A run that
falls with updates in flight then drains the pipeline and delivers their
results, where the released tile froze them behind the closed gate. The port
rule that run must outlast the pipeline becomes a check that the pipeline is
empty four edges after run falls. The check counts those edges with $past,
because the sign-off's simulator does not take the [*4] repetition. With the
engine stopped the pipeline is empty, so the gate closes as before. This
demonstrates the ECO stage on the tile and is no release change. The top
always keeps run high until the drain, so the testbench needs no change.
Apply with patch -p1 from the project root.

--- a/rtl/mce_tile.sv
+++ b/rtl/mce_tile.sv
@@ -63,9 +63,11 @@
     else
       config_wake <= cfg_wake;
 
+  // The root gate stays open while an update is in the pipeline, so that a
+  // run that falls with updates in flight still delivers their results.
   mce_clock_gate u_root_gate (
     .clk        (clk),
-    .enable     (run || config_wake || config_valid),
+    .enable     (run || config_wake || config_valid || operand_valid || count_valid || res_valid),
     .test_enable(scan_en),
     .gclk       (root_clk)
   );
@@ -157,9 +159,9 @@
 
   cfg_valid_needs_wake: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) cfg_valid |-> config_wake);
 
-  // run must outlast the pipeline, or a valid bit is frozen behind the root gate
+  // the pipeline is empty once run has been sampled low four times
   pipeline_empty_when_stopped: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
-    !run |-> !(operand_valid || count_valid || res_valid));
+    !run && !$past(run) && !$past(run, 2) && !$past(run, 3) |-> !(operand_valid || count_valid || res_valid));
 
   // A seed write during an update would leave the other words shifted
   seed_write_not_in_update: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
