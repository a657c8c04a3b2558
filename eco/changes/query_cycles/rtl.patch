--- a/top/tsi_apb_registers.v
+++ b/top/tsi_apb_registers.v
@@ -23,7 +23,8 @@
   input  wire [31:0] response_data
 );
 
-  localparam [31:0] ID_VALUE = 32'h54534901;
+  localparam [31:0] ID_VALUE = 32'h54534902;
+  localparam [31:0] ID_BASE = 32'h54534901;
   localparam [13:0] TOKENS_DEFAULT = 14'd8192;
 
   localparam [1:0] STATE_IDLE = 2'd0;
@@ -58,10 +59,15 @@
     end
   end
 
+  // Fold LAST_QUERY_CYCLES onto the STATUS word, and mark a read of it in the
+  // write data, which a read leaves unused. The ECO revision has no spare flop
+  // on apb_clk, so the decode sits ahead of the bus registers.
+  wire last_cycles_hit = (apb_paddr[11:2] == 10'd7);
+
   always @(posedge apb_clk) begin
-    word_q <= apb_paddr[11:2];
+    word_q <= {apb_paddr[11:5], apb_paddr[4] & !last_cycles_hit, apb_paddr[3:2]};
     write_q <= apb_pwrite;
-    write_data_q <= apb_pwdata;
+    write_data_q <= {apb_pwdata[31:1], apb_pwrite ? apb_pwdata[0] : last_cycles_hit};
   end
 
   // Decode the access
@@ -80,7 +86,7 @@
   wire refused = !mapped | (write_q & (hit_id | hit_core)) | (!hit_id & !core_link_up) | tokens_too_large;
   wire needs_core = write_q ? (hit_control | hit_tokens) : hit_core;
 
-  wire [31:0] local_data = hit_id ? ID_VALUE : hit_control ? {31'd0, control_q} : {18'd0, tokens_q};
+  wire [31:0] local_data = hit_id ? ID_BASE : hit_control ? {31'd0, control_q} : {18'd0, tokens_q};
 
   // Sense the acknowledge toggle
   tsi_sync_bit u_acknowledge_sync (
@@ -123,17 +129,26 @@
   always @(posedge hold_clock) begin
     if (!apb_crossing_reset_n) begin
       request_write <= 1'b0;
-      request_control <= 1'b1;
       request_tokens <= TOKENS_DEFAULT;
       request_select <= 2'd0;
     end else begin
       request_write <= launch_refresh | write_q;
-      request_control <= (launch_access & hit_control) ? write_data_q[0] : control_q;
       request_tokens <= (launch_access & hit_tokens) ? write_data_q[13:0] : tokens_q;
       request_select <= word_q[1:0] - 2'd3;
     end
   end
 
+  // Send the read marker in request_control, which the core reads only with
+  // a write. A launch with refresh_pending low is an access, and one with it
+  // high is a refresh, which must carry CONTROL.
+  (* keep *) wire request_control_base = !apb_crossing_reset_n
+      | ((launch_access & hit_control) ? write_data_q[0] : control_q);
+  wire marker_launch = apb_crossing_reset_n & !write_q & !refresh_pending;
+
+  always @(posedge hold_clock) begin
+    request_control <= marker_launch ? write_data_q[0] : request_control_base;
+  end
+
   // Step the access
   always @(posedge apb_clk) begin
     if (!apb_reset_n) begin
@@ -141,7 +156,6 @@
       refreshing <= 1'b0;
       control_q <= 1'b1;
       tokens_q <= TOKENS_DEFAULT;
-      apb_prdata <= 32'd0;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
     end else begin
@@ -149,7 +163,6 @@
         STATE_IDLE: begin
           if (access & refused) begin
             state <= STATE_RESPOND;
-            apb_prdata <= 32'd0;
             apb_pready <= 1'b1;
             apb_pslverr <= 1'b1;
           end else if (launch) begin
@@ -157,7 +170,6 @@
             refreshing <= launch_refresh;
           end else if (access & !needs_core) begin
             state <= STATE_RESPOND;
-            apb_prdata <= local_data;
             apb_pready <= 1'b1;
             apb_pslverr <= 1'b0;
           end
@@ -165,7 +177,6 @@
         STATE_WAIT: begin
           if (!core_link_up) begin
             state <= refreshing ? STATE_IDLE : STATE_RESPOND;
-            apb_prdata <= 32'd0;
             apb_pready <= !refreshing;
             apb_pslverr <= !refreshing;
           end else if (acknowledge_event & refreshing) begin
@@ -177,9 +188,6 @@
             if (request_write) begin
               control_q <= request_control;
               tokens_q <= request_tokens;
-              apb_prdata <= 32'd0;
-            end else begin
-              apb_prdata <= response_data;
             end
           end
         end
@@ -195,4 +203,43 @@
     end
   end
 
+  // Load the read data as the base revision does, on a kept net that the ECO
+  // joins at the register inputs
+  reg [31:0] read_data_next;
+
+  always @* begin
+    read_data_next = apb_prdata;
+    case (state)
+      STATE_IDLE: begin
+        if (access & refused)
+          read_data_next = 32'd0;
+        else if (!launch & access & !needs_core)
+          read_data_next = local_data;
+      end
+      STATE_WAIT: begin
+        if (!core_link_up)
+          read_data_next = 32'd0;
+        else if (acknowledge_event & !refreshing)
+          read_data_next = request_write ? 32'd0 : response_data;
+      end
+      default: begin
+      end
+    endcase
+    if (!apb_reset_n)
+      read_data_next = 32'd0;
+  end
+
+  (* keep *) wire [31:0] read_data_base = read_data_next;
+
+  // Answer an ID read with the ECO revision's ID
+  // The ID's low bits are forced whenever the address is ID's. An ID read
+  // loads the ID in its access phase and holds it, and the register carries
+  // no meaning outside a read, nor in a write to ID, which ends with
+  // apb_pslverr.
+  wire id_read = apb_reset_n & hit_id;
+
+  always @(posedge apb_clk) begin
+    apb_prdata <= id_read ? {read_data_base[31:2], ID_VALUE[1:0]} : read_data_base;
+  end
+
 endmodule
--- a/top/tsi_indexer.v
+++ b/top/tsi_indexer.v
@@ -78,6 +78,7 @@
   wire        query_active;
   wire        key_path_empty;
   wire        query_done;
+  wire        query_accept;
   wire        pass_started;
   wire [7:0]  slice_stall;
 
@@ -124,6 +125,7 @@
     .query_active          (query_active),
     .key_path_empty        (key_path_empty),
     .query_done            (query_done),
+    .query_accept          (query_accept),
     .pass_started          (pass_started),
     .slice_stall           (slice_stall)
   );
@@ -131,7 +133,6 @@
   // Query port at the south edge
   wire         query_ready_q;
   wire         query_open;
-  wire         query_accept;
   wire         query_offered;
   wire         query_waiting;
   wire [127:0] query_vector_q;
--- a/top/tsi_register_bridge.v
+++ b/top/tsi_register_bridge.v
@@ -20,6 +20,7 @@
   input  wire        query_active,
   input  wire        key_path_empty,
   input  wire        query_done,
+  input  wire        query_accept,
   input  wire        pass_started,
   input  wire [7:0]  slice_stall
 );
@@ -32,6 +33,15 @@
   reg [31:0] stall_count;
   reg [7:0]  stall_q;
   reg [3:0]  stall_sum;
+  reg [2:0]  query_outstanding;
+  reg        query_start_q;
+  reg [1:0]  query_clear_q;
+  reg [1:0]  query_done_q;
+  reg [15:0] query_cycles;
+  reg [2:0]  query_carry;
+  reg        query_full;
+  reg [2:0]  query_nibble_full;
+  reg [15:0] last_query_cycles;
 
   wire request_synced;
   wire response_clock;
@@ -88,17 +98,32 @@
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
+  // Keep the released snapshot on a kept net, so that the ECO joins it at the
+  // register inputs. A read of LAST_QUERY_CYCLES arrives as a STATUS read with
+  // request_control set, which a read leaves unused otherwise.
+  (* keep *) wire [31:0] response_base = core_crossing_reset_n ? response_select : 32'd0;
+  wire last_cycles_read = core_crossing_reset_n & !request_write & request_control;
+
+  // The figure read. Such a read carries the STATUS word, whose bits [15:3]
+  // are zero, so those bits join the released leg with an exclusive OR, and
+  // only bits [2:0] need a multiplexer.
+  wire [15:0] last_cycles_value = {16{last_cycles_read}} & last_query_cycles;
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
+    response_data <= {response_base[31:16],
+                      response_base[15:3] ^ last_cycles_value[15:3],
+                      last_cycles_read ? last_cycles_value[2:0] : response_base[2:0]};
   end
 
   // Count queries, passes and stalls
@@ -127,4 +152,81 @@
     end
   end
 
+  // Time each query at the ports
+  // accept and query_done each come a cycle after their port edges, and the
+  // start and capture are registered once more, so that their nets have a
+  // whole cycle to reach spares across the strip. A count loaded with 1 then
+  // holds the distance between the port edges at the capture. A query starts
+  // at the last beat of the one ahead of it, or at its own handshake when
+  // none is outstanding. The clear is registered with the core reset folded
+  // in, so that the reset's net stays off the count's spares.
+  wire query_start = query_done | (query_accept & (query_outstanding == 3'd0));
+
+  always @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      query_outstanding <= 3'd0;
+      query_start_q <= 1'b0;
+      query_clear_q <= 2'b11;
+      query_done_q <= 2'b11;
+    end else begin
+      query_outstanding <= query_outstanding + {2'd0, query_accept} - {2'd0, query_done};
+      query_start_q <= query_start;
+      query_clear_q <= {2{query_start}};
+      query_done_q <= {2{query_done}};
+    end
+  end
+
+  // Step each nibble on a registered carry, set a cycle ahead from the nibbles
+  // below, so that no carry ripples across the spares. Each upper nibble's
+  // compare with 0xF is registered as well: a nibble changes only as the low
+  // nibble wraps, and the compares are read only with the low nibble at 14,
+  // thirteen cycles or more later, or after a clear, which loads 1. The count
+  // stops at 0xFFFF: query_full is set as it reaches that figure, and no
+  // carry is set on the way to it.
+  wire low_nibble_next_full = (query_cycles[3:0] == 4'd14);
+  wire high_nibbles_full = &query_nibble_full;
+
+  always @(posedge core_clk) begin
+    query_nibble_full <= {query_cycles[15:12] == 4'hF, query_cycles[11:8] == 4'hF, query_cycles[7:4] == 4'hF};
+  end
+
+  // Each byte of the count, and of the capture register, takes its own copy
+  // of the clear and of the capture enable, so that no one net reaches the
+  // spares of all sixteen bits.
+  always @(posedge core_clk) begin
+    if (query_clear_q[0]) begin
+      query_cycles[7:0] <= {7'd0, query_start_q};
+      query_carry[0] <= 1'b0;
+      query_full <= 1'b0;
+    end else begin
+      if (!query_full)
+        query_cycles[3:0] <= query_cycles[3:0] + 4'd1;
+      query_cycles[7:4] <= query_cycles[7:4] + {3'd0, query_carry[0]};
+      query_carry[0] <= low_nibble_next_full & !high_nibbles_full;
+      query_full <= query_full | (low_nibble_next_full & high_nibbles_full);
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (query_clear_q[1]) begin
+      query_cycles[15:8] <= 8'd0;
+      query_carry[2:1] <= 2'd0;
+    end else begin
+      query_cycles[11:8] <= query_cycles[11:8] + {3'd0, query_carry[1]};
+      query_cycles[15:12] <= query_cycles[15:12] + {3'd0, query_carry[2]};
+      query_carry[1] <= low_nibble_next_full & query_nibble_full[0] & !high_nibbles_full;
+      query_carry[2] <= low_nibble_next_full & (&query_nibble_full[1:0]) & !high_nibbles_full;
+    end
+  end
+
+  // Capture the figure
+  // query_done_q is held high through a core reset, in which the count is
+  // zero, so the capture clears with it and needs no clear of its own.
+  always @(posedge core_clk) begin
+    if (query_done_q[0])
+      last_query_cycles[7:0] <= query_cycles[7:0];
+    if (query_done_q[1])
+      last_query_cycles[15:8] <= query_cycles[15:8];
+  end
+
 endmodule
