--- a/top/tsi_register_bridge.v
+++ b/top/tsi_register_bridge.v
@@ -32,6 +32,7 @@
   reg [31:0] stall_count;
   reg [7:0]  stall_q;
   reg [3:0]  stall_sum;
+  reg [1:0]  trial_stall_seen;
 
   wire request_synced;
   wire response_clock;
@@ -88,17 +89,25 @@
     .gated_clock (response_clock)
   );
 
+  reg [31:0] response_select;
+
+  always @* begin
+    case (request_select)
+      2'd0: response_select = {29'd0, key_path_empty, query_active, core_ready};
+      2'd1: response_select = query_count;
+      2'd2: response_select = pass_count;
+      default: response_select = stall_count;
+    endcase
+  end
+
+  // The released snapshot stays on a kept net, so that the patch only adds
+  // the trial's status bits behind it
+  (* keep *) wire [31:0] response_base = core_crossing_reset_n ? response_select : 32'd0;
+  wire [31:0] trial_status = {27'd0, trial_stall_seen, 3'd0};
+  wire        trial_status_read = core_crossing_reset_n && (request_select == 2'd0);
+
   always @(posedge response_clock) begin
-    if (!core_crossing_reset_n) begin
-      response_data <= 32'd0;
-    end else begin
-      case (request_select)
-        2'd0: response_data <= {29'd0, key_path_empty, query_active, core_ready};
-        2'd1: response_data <= query_count;
-        2'd2: response_data <= pass_count;
-        default: response_data <= stall_count;
-      endcase
-    end
+    response_data <= trial_status_read ? (response_base | trial_status) : response_base;
   end
 
   // Count queries, passes and stalls
@@ -127,4 +136,14 @@
     end
   end
 
+  // Trial: note since the last core reset whether any slice stalled, and
+  // whether all eight stalled in one cycle (a stall sum of 8)
+  always @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      trial_stall_seen <= 2'd0;
+    end else begin
+      trial_stall_seen <= trial_stall_seen | {stall_sum[3], |stall_sum};
+    end
+  end
+
 endmodule
