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
--- a/top/tsi_index_port.v
+++ b/top/tsi_index_port.v
@@ -3,6 +3,7 @@
 module tsi_index_port (
   input  wire         core_clk,
   input  wire         core_reset_n,
+  input  wire         port_reset_n,
   input  wire         beat_valid,
   input  wire [103:0] beat_data,
   input  wire [3:0]   beat_count,
@@ -37,6 +38,13 @@
   // The port ready only enables the output register, because a ready seen a
   // cycle late cannot keep a beat stable and still move one beat a cycle.
   wire transferred = valid_q & index_ready;
+
+  // index_valid is valid_q gated with the raw reset, so query_done takes the
+  // same gate and a query counts as finished only where the port showed its
+  // last beat. In the cycles before the synchronized reset arrives, the output
+  // register and its occupancy may still move on unseen, since index_valid
+  // stays low until the reset clears them.
+  (* keep *) wire query_done_base = core_reset_n & transferred & index_last;
   wire out_free = !valid_q | index_ready;
   wire from_skid = out_free & (skid_count != 2'd0);
   wire direct = out_free & (skid_count == 2'd0) & beat_valid;
@@ -45,14 +53,11 @@
 
   // Load the output register
   always @(posedge core_clk) begin
-    if (!core_reset_n) begin
+    if (!core_reset_n)
       valid_q <= 1'b0;
-      query_done <= 1'b0;
-    end else begin
-      if (out_free)
-        valid_q <= from_skid | direct;
-      query_done <= transferred & index_last;
-    end
+    else if (out_free)
+      valid_q <= from_skid | direct;
+    query_done <= query_done_base & port_reset_n;
   end
 
   always @(posedge core_clk) begin
--- a/top/tsi_indexer.v
+++ b/top/tsi_indexer.v
@@ -43,6 +43,7 @@
   wire core_reset_n;
   wire core_crossing_reset_n;
   wire slice_reset_middle_n;
+  wire core_crossing_next_n;
   wire core_settled;
   wire apb_reset_n;
   wire apb_core_up;
@@ -56,6 +57,7 @@
     .apb_rst_n             (apb_rst_n),
     .core_reset_n          (core_reset_n),
     .core_crossing_reset_n (core_crossing_reset_n),
+    .core_crossing_next_n  (core_crossing_next_n),
     .slice_reset_middle_n  (slice_reset_middle_n),
     .core_settled          (core_settled),
     .apb_reset_n           (apb_reset_n),
@@ -73,11 +75,13 @@
   wire [31:0] response_data;
   wire        core_ready;
   wire        key_open;
+  wire        output_busy;
   wire        query_enable;
   wire [13:0] valid_tokens;
   wire        query_active;
   wire        key_path_empty;
   wire        query_done;
+  wire        query_accept;
   wire        pass_started;
   wire [7:0]  slice_stall;
 
@@ -122,8 +126,10 @@
     .query_enable          (query_enable),
     .valid_tokens          (valid_tokens),
     .query_active          (query_active),
+    .output_busy           (output_busy),
     .key_path_empty        (key_path_empty),
     .query_done            (query_done),
+    .query_accept          (query_accept),
     .pass_started          (pass_started),
     .slice_stall           (slice_stall)
   );
@@ -131,7 +137,6 @@
   // Query port at the south edge
   wire         query_ready_q;
   wire         query_open;
-  wire         query_accept;
   wire         query_offered;
   wire         query_waiting;
   wire [127:0] query_vector_q;
@@ -139,8 +144,10 @@
   wire [7:0]   query_head_q;
 
   tsi_query_port u_query (
-    .core_clk     (core_clk),
-    .core_reset_n (core_reset_n),
+    .core_clk        (core_clk),
+    .core_reset_n    (core_reset_n),
+    .port_reset_n    (core_rst_n),
+    .crossing_next_n (core_crossing_next_n),
     .scan_en      (scan_en),
     .query_valid  (query_valid),
     .query_vector (query_vector),
@@ -168,6 +175,7 @@
   tsi_key_path u_key (
     .core_clk         (core_clk),
     .core_reset_n     (core_reset_n),
+    .port_reset_n     (core_rst_n),
     .scan_en          (scan_en),
     .key_valid        (key_valid),
     .key_data         (key_data),
@@ -318,6 +326,7 @@
 
   // Drain arbiter and index port
   wire [2:0]   output_occupancy;
+  assign output_busy = (output_occupancy != 3'd0);
   wire         beat_valid;
   wire [103:0] beat_data;
   wire [3:0]   beat_count;
@@ -347,6 +356,7 @@
   tsi_index_port u_index (
     .core_clk     (core_clk),
     .core_reset_n (core_reset_n),
+    .port_reset_n (core_rst_n),
     .beat_valid   (beat_valid),
     .beat_data    (beat_data),
     .beat_count   (beat_count),
--- a/top/tsi_key_path.v
+++ b/top/tsi_key_path.v
@@ -3,6 +3,7 @@
 module tsi_key_path (
   input  wire         core_clk,
   input  wire         core_reset_n,
+  input  wire         port_reset_n,
   input  wire         scan_en,
   input  wire         key_valid,
   input  wire [127:0] key_data,
@@ -22,6 +23,9 @@
 
   reg          valid_q;
   reg          ready_seen;
+  // The released logic's next state of ready_seen, on a kept net that the
+  // ECO joins at the register input
+  (* keep *) wire ready_seen_base = core_reset_n & ready_q;
   reg  [127:0] data_q;
   reg  [11:0]  address_q;
   wire         input_clock;
@@ -34,14 +38,16 @@
   reg  [2:0]   count;
 
   // Register the port
+  // key_ready is ready_q gated with the raw reset, so the port shows no ready
+  // from the moment core_rst_n falls. ready_seen takes the same gate, so a
+  // pair counts as accepted exactly where the port showed a transfer, also in
+  // the cycles before the synchronized reset arrives.
   always @(posedge core_clk) begin
-    if (!core_reset_n) begin
+    if (!core_reset_n)
       valid_q <= 1'b0;
-      ready_seen <= 1'b0;
-    end else begin
+    else
       valid_q <= key_valid;
-      ready_seen <= ready_q;
-    end
+    ready_seen <= ready_seen_base & port_reset_n;
   end
 
   tsi_clock_gate u_input_gate (
--- a/top/tsi_query_port.v
+++ b/top/tsi_query_port.v
@@ -3,6 +3,8 @@
 module tsi_query_port (
   input  wire         core_clk,
   input  wire         core_reset_n,
+  input  wire         port_reset_n,
+  input  wire         crossing_next_n,
   input  wire         scan_en,
   input  wire         query_valid,
   input  wire [127:0] query_vector,
@@ -20,18 +22,25 @@
   reg  ready_seen;
   wire payload_clock;
 
+  // The released logic's next state of ready_seen and ready_q, on kept nets
+  // that the ECO joins at the register inputs
+  (* keep *) wire ready_seen_base = core_reset_n & ready_q;
+  (* keep *) wire ready_base = core_reset_n & open & !ready_q & !accept;
+
   // Offer ready for one cycle at a time, because a handshake is only seen a
   // cycle after it happened and a second query must not slip in behind it.
+  // query_ready is ready_q gated with the raw reset, and ready_seen takes the
+  // same gate, so a query counts as accepted exactly where the port showed a
+  // transfer. Ready also closes on the next state of the crossing reset, the
+  // synchronizer's output, a cycle before the crossing reset clears
+  // core_ready, so that it falls within three cycles of apb_rst_n.
   always @(posedge core_clk) begin
-    if (!core_reset_n) begin
+    if (!core_reset_n)
       offered <= 1'b0;
-      ready_seen <= 1'b0;
-      ready_q <= 1'b0;
-    end else begin
+    else
       offered <= query_valid;
-      ready_seen <= ready_q;
-      ready_q <= open & !ready_q & !accept;
-    end
+    ready_seen <= ready_seen_base & port_reset_n;
+    ready_q <= ready_base & crossing_next_n;
   end
 
   assign accept = offered & ready_seen;
--- a/top/tsi_register_bridge.v
+++ b/top/tsi_register_bridge.v
@@ -18,8 +18,10 @@
   output reg         query_enable,
   output reg  [13:0] valid_tokens,
   input  wire        query_active,
+  input  wire        output_busy,
   input  wire        key_path_empty,
   input  wire        query_done,
+  input  wire        query_accept,
   input  wire        pass_started,
   input  wire [7:0]  slice_stall
 );
@@ -32,6 +34,15 @@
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
@@ -81,24 +92,51 @@
   end
 
   // Snapshot the selected value
+  // The response loads only on a request, so it holds from the acknowledge
+  // toggle until the next request, also through a core reset, while the APB
+  // side may still take it.
   tsi_clock_gate u_response_gate (
     .clock       (core_clk),
-    .enable      (request_event | !core_crossing_reset_n),
+    .enable      (request_event),
     .test_enable (scan_en),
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
+  // STATUS.query_active also holds while a query's beats, its last among
+  // them, wait in the index output
+  wire status_busy = core_crossing_reset_n & (request_select == 2'd0) & output_busy;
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
+                      last_cycles_read ? last_cycles_value[2]
+                                       : response_base[2],
+                      last_cycles_read ? last_cycles_value[1]
+                                       : response_base[1] | status_busy,
+                      last_cycles_read ? last_cycles_value[0]
+                                       : response_base[0]};
   end
 
   // Count queries, passes and stalls
@@ -127,4 +165,81 @@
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
--- a/top/tsi_reset_control.v
+++ b/top/tsi_reset_control.v
@@ -8,6 +8,7 @@
   input  wire       apb_rst_n,
   output wire       core_reset_n,
   output reg        core_crossing_reset_n,
+  output wire       core_crossing_next_n,
   output reg        slice_reset_middle_n,
   output reg        core_settled,
   output wire       apb_reset_n,
@@ -41,8 +42,13 @@
   // register just as the column registers reset, and never reaches a slice.
   assign core_reset_n = core_own_reset_n;
 
+  // The crossing reset's next state, on a kept net that the ECO reads at the
+  // register input
+  (* keep *) wire crossing_next_n = core_own_reset_n & core_apb_reset_n;
+  assign core_crossing_next_n = crossing_next_n;
+
   always @(posedge core_clk) begin
-    core_crossing_reset_n <= core_own_reset_n & core_apb_reset_n;
+    core_crossing_reset_n <= crossing_next_n;
     slice_reset_middle_n <= core_own_reset_n;
   end
 
