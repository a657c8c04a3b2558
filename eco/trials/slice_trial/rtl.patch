--- a/slice/tsi_slice.v
+++ b/slice/tsi_slice.v
@@ -423,15 +423,31 @@
         .result_data   (result_data)
     );
 
-    // Count a cycle when the select unit or a pass read loses a bank
+    // Trial: raise stall for the two cycles after a command that the slice
+    // cannot take, one with an unused code or a DECIDE that names no bucket
+    wire         trial_unused_code = (in_command_code == 3'd0) || (in_command_code > 3'd4);
+    wire         trial_no_bucket = (in_command_code == 3'd3) && (in_bucket == 2'd3);
+    wire         trial_refused = in_command_valid && (trial_unused_code || trial_no_bucket);
+    reg  [1:0]   trial_refused_delay;
+
     always @(posedge core_clk) begin
         if (reset) begin
-            stall <= 1'b0;
+            trial_refused_delay <= 2'd0;
         end else begin
-            stall <= select_blocked || pass_lost;
+            trial_refused_delay <= {trial_refused_delay[0], trial_refused};
         end
     end
 
+    // Count a cycle when the select unit or a pass read loses a bank
+    // The released next state stays on a kept net, so that the patch only
+    // adds the trial's term behind it.
+    (* keep *) wire stall_base = !reset && (select_blocked || pass_lost);
+    wire         trial_stall = !reset && (trial_refused_delay != 2'd0);
+
+    always @(posedge core_clk) begin
+        stall <= stall_base || trial_stall;
+    end
+
     // Arm the checks after a long reset
     // A simulation may start from any register state, and the reset pipeline
     // then passes random values for a few cycles, so the checks wait until the
