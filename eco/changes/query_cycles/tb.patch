--- a/tsi_indexer_tb.sv
+++ b/tsi_indexer_tb.sv
@@ -13,10 +13,23 @@
   localparam int MAX_PASSES = 11;
   localparam int QUERY_CYCLE_LIMIT = 1200;
   localparam int WATCHDOG_CYCLES = 30000;
+  localparam int STALL_WATCHDOG_CYCLES = 100000;
   localparam int APB_TIMEOUT = 400;
   localparam int MAX_ERRORS = 25;
   localparam int SWEEP_ROUNDS = 16;
   localparam int RESET_CYCLES = 50;
+  localparam int SCORE_LOW = -16256;
+  localparam int SCORE_HIGH = 16384;
+  localparam int STREAM_RESET_CYCLES = 55;
+  localparam int STREAM_PHASES = 18;
+  localparam int STREAM_ROUNDS = 1;
+  localparam int STREAM_K = 50;
+  localparam int APB_PHASES = 19;
+  localparam int APB_PHASE_ROUNDS = 3;
+  localparam real READ_RESET_STEP_NS = 0.5;
+  localparam real READ_RESET_SPAN_NS = 40.0;
+  localparam int FIGURE_MAX = 65535;
+  localparam real APB_HALF_NS = 5.0;
 
   // Register map
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -26,7 +39,9 @@
   localparam logic [11:0] ADDR_QUERY_COUNT = 12'h010;
   localparam logic [11:0] ADDR_PASS_COUNT = 12'h014;
   localparam logic [11:0] ADDR_STALL_COUNT = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h5453_4901;
+  localparam logic [11:0] ADDR_LAST_QUERY_CYCLES = 12'h01C;
+  localparam logic [11:0] ADDR_UNMAPPED = 12'h020;
+  localparam logic [31:0] ID_VALUE = 32'h5453_4902;
 
   // Token classes
   localparam int CLASS_NONE = 0;
@@ -37,6 +52,7 @@
   localparam int READY_HIGH = 0;
   localparam int READY_LOW = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_AT_EDGE = 3;
 
   // Clocks and resets
   real core_period_ns = 0.889;
@@ -123,6 +139,7 @@
   logic [127:0] write_mem [0:2*MAX_WRITES-1];
 
   string test_name = "";
+  string next_name = "";
   int query_total = 0;
   int key_set = 0;
   int pairs_to_load = 0;
@@ -130,9 +147,12 @@
 
   // Bench state
   longint cycle = 0;
+  longint watchdog_start = 0;
+  int watchdog_cycles = WATCHDOG_CYCLES;
   int error_count = 0;
   bit checks_enabled = 1'b0;
   int ready_mode = READY_HIGH;
+  longint ready_edge = -1;
   logic [31:0] random_state = 32'h2f6e_2b1d;
   int valid_tokens_now = TOKENS;
 
@@ -142,6 +162,7 @@
   logic [127:0] key_data_queue [$];
   bit pair_with_query = 1'b0;
   bit paired_accept = 1'b0;
+  bit keys_after_edge = 1'b0;
 
   // Accepted transfers
   int outstanding [$];
@@ -151,6 +172,7 @@
   int beat_count = 0;
   int expected_queries = 0;
   longint expected_passes = 0;
+  bit passes_known = 1'b1;
   longint last_stall_count = 0;
 
   // Per-query results
@@ -162,8 +184,42 @@
   longint last_beat_cycle [MAX_QUERIES];
   int returned [MAX_QUERIES];
   int must_returned [MAX_QUERIES];
+  int figure_of [MAX_QUERIES];
   int seen_mark [TOKENS];
 
+  // Key banks as the accepted pairs leave them, for queries the bench scores itself
+  logic [63:0] key_image [TOKENS];
+  bit modelled [MAX_QUERIES];
+
+  // Query time at the ports, and the register values over time
+  longint previous_last_edge = -1;
+  bit figure_due = 1'b0;
+  int figure_due_value = 0;
+  int figure_due_query = -1;
+  bit figure_staged = 1'b0;
+  int figure_staged_value = 0;
+  int figure_staged_query = -1;
+  bit figure_cleared = 1'b0;
+  real update_time [$];
+  int update_value [$];
+  int update_query [$];
+
+  // Reads of LAST_QUERY_CYCLES after each last beat
+  bit figure_read_due = 1'b0;
+  bit figure_reads_paused = 1'b0;
+  bit figure_reader_busy = 1'b0;
+  int figure_reads = 0;
+  int figures_alone = 0;
+  int figures_shared = 0;
+  real core_reset_start_ns = -1.0;
+  real core_reset_end_ns = -1.0;
+
+  // APB bus owner and access edges
+  bit apb_busy = 1'b0;
+  real access_start_ns = 0.0;
+  real access_sample_ns = 0.0;
+  real access_ready_ns = 0.0;
+
   // Outputs sampled between edges
   logic query_ready_seen = 1'b0;
   logic key_ready_seen = 1'b0;
@@ -185,6 +241,7 @@
   int apb_reset_negedges = 0;
   longint core_release_cycle = -1;
   bit watch_ready_rise = 1'b0;
+  real apb_reset_start_ns = 0.0;
 
   // Report and stop
   function automatic void finish_bench();
@@ -278,7 +335,7 @@
   // APB clock, started off the core clock's grid
   initial begin : apb_clock
     #3.7;
-    forever #5.0 apb_clk = ~apb_clk;
+    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
   end
 
   // Sample outputs half a cycle after the edge
@@ -364,25 +421,67 @@
     case (ready_mode)
       READY_LOW: index_ready = 1'b0;
       READY_RANDOM: index_ready = next_random() > 32'h8000_0000;
+      READY_AT_EDGE: index_ready = cycle + 1 == ready_edge;
       default: index_ready = 1'b1;
     endcase
   end
 
+  // Offer the next pair just after the edge as well, so that a core reset
+  // anywhere in the cycle meets the pair that the next edge would take
+  always @(posedge core_clk) begin
+    #(0.02 * core_period_ns);
+    if (keys_after_edge) begin
+      key_valid = key_address_queue.size() > 0;
+      if (key_valid) begin
+        key_address = key_address_queue[0];
+        key_data = key_data_queue[0];
+      end
+    end
+  end
+
+  // APB reset times
+  always @(negedge apb_rst_n)
+    apb_reset_start_ns = $realtime;
+
+  // Check query_ready at every edge more than three cycles into an APB reset.
+  // The sample of the negedge before stands for the edge, since only the core
+  // reset, which this leaves out, moves query_ready between edges.
+  always @(posedge core_clk) begin
+    if (checks_enabled && apb_rst_n === 1'b0 && core_rst_n === 1'b1
+        && $realtime - apb_reset_start_ns > 3.0 * core_period_ns && query_ready_seen !== 1'b0)
+      fail($sformatf("query_ready is high at the edge %0.3f ns after apb_rst_n fell",
+                     $realtime - apb_reset_start_ns));
+  end
+
   // Transfers at the rising edge
   always @(posedge core_clk) begin
     cycle = cycle + 1;
-    if (cycle == longint'(WATCHDOG_CYCLES)) begin
+    if (cycle - watchdog_start == longint'(watchdog_cycles)) begin
       fail($sformatf("watchdog: %0d cycles, %0d queries still outstanding", cycle, outstanding.size()));
       finish_bench();
     end
 
+    // The register takes a figure at the second edge after its last beat
+    if (figure_staged && core_rst_n === 1'b1)
+      note_update(figure_staged_value, figure_staged_query);
+    figure_staged = figure_due && core_rst_n === 1'b1;
+    figure_staged_value = figure_due_value;
+    figure_staged_query = figure_due_query;
+    figure_due = 1'b0;
+
     if (core_rst_n !== 1'b1) begin
       abandon_outstanding();
       hold_pending = 1'b0;
       expected_queries = 0;
       expected_passes = 0;
+      passes_known = 1'b1;
       last_stall_count = 0;
+      previous_last_edge = -1;
+      if (!figure_cleared)
+        note_update(0, -1);
+      figure_cleared = 1'b1;
     end else begin
+      figure_cleared = 1'b0;
       if (watch_ready_rise && query_ready_seen === 1'b1) begin
         if (test_mode)
           $display("bench: query_ready rose %0d cycles after the core reset ended, in test mode", cycle - core_release_cycle);
@@ -390,10 +489,11 @@
           $display("bench: query_ready rose %0d cycles after the core reset ended", cycle - core_release_cycle);
         watch_ready_rise = 1'b0;
       end
-      if (query_valid && query_ready_seen === 1'b1)
-        take_query();
+      // A pair taken in the handshake cycle counts before the query
       if (key_valid && key_ready_seen === 1'b1)
         take_key();
+      if (query_valid && query_ready_seen === 1'b1)
+        take_query();
       if (index_valid_seen === 1'b1 && index_ready)
         take_beat();
 
@@ -413,6 +513,8 @@
     accept_cycle[query] = cycle;
     query_accepts++;
     outstanding.push_back(query);
+    if (modelled[query])
+      model_query(query);
     $display("bench: query %0d accepted at cycle %0d (k %0d, N %0d, T %0d)",
              query, cycle, k_of(query), n_of(query), total_of(query));
     if (n_of(query) != valid_tokens_now)
@@ -425,8 +527,12 @@
   endfunction
 
   function automatic void take_key();
-    void'(key_address_queue.pop_front());
-    void'(key_data_queue.pop_front());
+    int address;
+    logic [127:0] data;
+    address = int'(key_address_queue.pop_front());
+    data = key_data_queue.pop_front();
+    key_image[2 * address] = data[63:0];
+    key_image[2 * address + 1] = data[127:64];
     key_accepts++;
     last_key_accept_cycle = cycle;
   endfunction
@@ -484,6 +590,7 @@
   endfunction
 
   function automatic void complete_query(input int query);
+    longint start;
     if (returned[query] != total_of(query))
       fail($sformatf("query %0d: %0d indices returned, expected T = %0d", query, returned[query],
                      total_of(query)));
@@ -493,12 +600,67 @@
     done[query] = 1'b1;
     last_beat_cycle[query] = cycle;
     void'(outstanding.pop_front());
+
+    // Time from the later of the handshake and the previous last beat
+    start = accept_cycle[query] > previous_last_edge ? accept_cycle[query] : previous_last_edge;
+    figure_of[query] = cycle - start > longint'(FIGURE_MAX) ? FIGURE_MAX : int'(cycle - start);
+    previous_last_edge = cycle;
+    figure_due = 1'b1;
+    figure_due_value = figure_of[query];
+    figure_due_query = query;
+    figure_read_due = 1'b1;
     expected_queries++;
     expected_passes += longint'(passes_of(query));
+    if (modelled[query] && total_of(query) > 0)
+      passes_known = 1'b0;
     $display("bench: query %0d done at cycle %0d, %0d indices, %0d cycles from its handshake",
              query, cycle, returned[query], cycle - accept_cycle[query]);
   endfunction
 
+  function automatic void note_update(input int value, input int query);
+    update_time.push_back($realtime);
+    update_value.push_back(value);
+    update_query.push_back(query);
+  endfunction
+
+  // Compare a read of LAST_QUERY_CYCLES with every value the register held
+  // from the access phase's first sample to the edge that sampled apb_pready
+  function automatic void check_figure(input logic [31:0] data, input string name);
+    int allowed;
+    int matched;
+    string values;
+    while (update_time.size() > 1 && update_time[1] <= access_sample_ns) begin
+      void'(update_time.pop_front());
+      void'(update_value.pop_front());
+      void'(update_query.pop_front());
+    end
+    allowed = 0;
+    matched = -1;
+    values = "";
+    foreach (update_time[position])
+      if (position == 0 || update_time[position] < access_ready_ns) begin
+        allowed++;
+        values = {values, $sformatf(" %0d", update_value[position])};
+        if (matched < 0 && data === 32'(update_value[position]))
+          matched = position;
+      end
+    figure_reads++;
+    if (allowed == 0 || matched < 0) begin
+      fail($sformatf("%s: LAST_QUERY_CYCLES reads %0d, the ports give%s", name, data,
+                     allowed == 0 ? " nothing" : values));
+      return;
+    end
+    if (allowed == 1)
+      figures_alone++;
+    else
+      figures_shared++;
+    if (update_query[matched] >= 0)
+      $display("bench: LAST_QUERY_CYCLES reads %0d, the time of query %0d%s", data, update_query[matched],
+               allowed == 1 ? "" : $sformatf(" (any of%s)", values));
+    else
+      $display("bench: LAST_QUERY_CYCLES reads %0d, cleared by the core reset", data);
+  endfunction
+
   function automatic void abandon_outstanding();
     foreach (outstanding[position]) begin
       abandoned[outstanding[position]] = 1'b1;
@@ -565,6 +727,11 @@
     error = 1'b0;
     aborted = 1'b0;
 
+    // Wait for the bus
+    while (apb_busy)
+      @(posedge apb_clk);
+    apb_busy = 1'b1;
+
     // Setup and access phases
     @(negedge apb_clk);
     apb_paddr = address;
@@ -572,12 +739,15 @@
     apb_pwdata = write ? write_data : 32'h0;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
+    access_start_ns = $realtime;
     @(negedge apb_clk);
     apb_penable = 1'b1;
+    access_sample_ns = $realtime + APB_HALF_NS;
     while (apb_pready !== 1'b1 && apb_rst_n === 1'b1 && waited < APB_TIMEOUT) begin
       @(negedge apb_clk);
       waited++;
     end
+    access_ready_ns = $realtime + APB_HALF_NS;
 
     // Take the response, or give up in reset
     if (apb_rst_n !== 1'b1) begin
@@ -598,6 +768,72 @@
     apb_pwrite = 1'b0;
     if (write && !error && !aborted && address[11:2] == ADDR_VALID_TOKENS[11:2])
       valid_tokens_now = int'(write_data[13:0]);
+    apb_busy = 1'b0;
+  endtask
+
+  // Core reset times, for reads that it may refuse
+  always @(negedge core_rst_n)
+    core_reset_start_ns = $realtime;
+
+  always @(posedge core_rst_n)
+    core_reset_end_ns = $realtime;
+
+  // Read LAST_QUERY_CYCLES after every last beat. A read that a core reset
+  // meets may end with apb_pslverr, and one that an APB reset cuts off is
+  // repeated after it.
+  initial begin : figure_reader
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    forever begin
+      wait (figure_read_due && !figure_reads_paused);
+      figure_read_due = 1'b0;
+      figure_reader_busy = 1'b1;
+      apb_access(1'b0, ADDR_LAST_QUERY_CYCLES, 32'h0, data, error, aborted);
+      if (aborted) begin
+        figure_read_due = 1'b1;
+        wait (apb_rst_n === 1'b1);
+      end else if (error) begin
+        if (core_rst_n === 1'b1 && core_reset_start_ns < access_start_ns && core_reset_end_ns + 400.0 < access_start_ns)
+          fail("read of LAST_QUERY_CYCLES after a last beat ended with apb_pslverr");
+        else
+          $display("bench: read of LAST_QUERY_CYCLES refused around the core reset");
+      end else begin
+        check_figure(data, "read after a last beat");
+      end
+      figure_reader_busy = 1'b0;
+    end
+  end
+
+  // Hold the reads of LAST_QUERY_CYCLES, so that an access timed by the
+  // main sequence is the only one on the bus
+  task automatic quiet_bus();
+    figure_reads_paused = 1'b1;
+    while (apb_busy)
+      @(posedge apb_clk);
+  endtask
+
+  function automatic void resume_figure_reads();
+    figure_reads_paused = 1'b0;
+  endfunction
+
+  task automatic wait_figure_reads();
+    while (figure_read_due || figure_reader_busy)
+      next_cycle();
+  endtask
+
+  // Read LAST_QUERY_CYCLES and require one value
+  task automatic expect_figure(input int expected, input string name);
+    logic [31:0] data;
+    bit error;
+    wait_figure_reads();
+    read_register(ADDR_LAST_QUERY_CYCLES, data, error);
+    if (error)
+      fail($sformatf("read of LAST_QUERY_CYCLES %s ended with apb_pslverr", name));
+    else if (data !== 32'(expected))
+      fail($sformatf("LAST_QUERY_CYCLES reads %0d %s, expected %0d", data, name, expected));
+    else
+      check_figure(data, name);
   endtask
 
   task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
@@ -643,7 +879,13 @@
     if (error || data != 32'(expected_queries))
       fail($sformatf("QUERY_COUNT reads %0d (pslverr %b), expected %0d", data, error, expected_queries));
     read_register(ADDR_PASS_COUNT, data, error);
-    if (error || data != 32'(expected_passes))
+    if (!passes_known) begin
+      if (error || longint'(data) < expected_passes)
+        fail($sformatf("PASS_COUNT reads %0d (pslverr %b), at least %0d passes have run", data, error,
+                       expected_passes));
+      expected_passes = longint'(data);
+      passes_known = 1'b1;
+    end else if (error || data != 32'(expected_passes))
       fail($sformatf("PASS_COUNT reads %0d (pslverr %b), the model runs %0d passes", data, error,
                      expected_passes));
     read_register(ADDR_STALL_COUNT, data, error);
@@ -847,6 +1089,7 @@
       next_cycle();
 
     // Reset the core while a write of VALID_TOKENS waits for its acknowledge
+    quiet_bus();
     fork
       begin
         apb_access(1'b1, ADDR_VALID_TOKENS, 5000, data, error, aborted);
@@ -861,6 +1104,7 @@
         $display("bench: core reset asserted at cycle %0d", cycle);
       end
     join
+    resume_figure_reads();
     offer_query(4);
     #100.0;
     release_core_reset();
@@ -894,12 +1138,14 @@
     // Release the core reset just after an APB edge in functional mode. A read of
     // CONTROL then reaches the APB side two edges later, before its synchronizer
     // has passed the release, and must be refused.
+    quiet_bus();
     assert_core_reset();
     wait_cycles(RESET_CYCLES);
     release_core_reset_after_apb_edge();
     read_register(ADDR_CONTROL, data, error);
     if (!error)
       fail("read of CONTROL two APB edges after the core reset ended was served before the synchronizer passed the release");
+    resume_figure_reads();
     while (watch_ready_rise)
       next_cycle();
 
@@ -924,12 +1170,14 @@
       fail("query 5 was not abandoned by the core reset in test mode");
 
     // Read CONTROL as above, which the bypass lets through
+    quiet_bus();
     release_core_reset_after_apb_edge();
     read_register(ADDR_CONTROL, data, error);
     if (error)
       fail("read of CONTROL two APB edges after the core reset ended in test mode was refused");
     else if (data[0] !== 1'b1)
       fail($sformatf("CONTROL reads %08h after the core reset in test mode", data));
+    resume_figure_reads();
 
     // Run the query again before leaving test mode
     forget_query(5);
@@ -955,6 +1203,7 @@
     write_register(ADDR_CONTROL, 0, "CONTROL");
 
     // Reset the APB side inside a write of VALID_TOKENS
+    quiet_bus();
     fork
       begin
         apb_access(1'b1, ADDR_VALID_TOKENS, 6000, data, error, aborted);
@@ -978,6 +1227,7 @@
 
     // Write N in the first APB cycle after the reset
     write_register(ADDR_VALID_TOKENS, 7000, "VALID_TOKENS");
+    resume_figure_reads();
     expect_register(ADDR_VALID_TOKENS, 7000, 32'h0000_3fff, "VALID_TOKENS after the APB reset");
     expect_register(ADDR_CONTROL, 1, 32'h0000_0001, "CONTROL after the APB reset");
 
@@ -1000,6 +1250,8 @@
     expect_register(ADDR_QUERY_COUNT, 0, 32'hffff_ffff, "QUERY_COUNT");
     expect_register(ADDR_PASS_COUNT, 0, 32'hffff_ffff, "PASS_COUNT");
     expect_register(ADDR_STALL_COUNT, 0, 32'hffff_ffff, "STALL_COUNT");
+    expect_register(ADDR_LAST_QUERY_CYCLES, 0, 32'hffff_ffff, "LAST_QUERY_CYCLES");
+    expect_register(12'h01E, 0, 32'hffff_ffff, "LAST_QUERY_CYCLES at byte offset 2");
 
     // Refuse writes to read-only registers and unmapped addresses
     expect_refused(1'b1, ADDR_ID, 32'h1234_5678, "ID");
@@ -1007,12 +1259,14 @@
     expect_refused(1'b1, ADDR_QUERY_COUNT, 32'h55, "QUERY_COUNT");
     expect_refused(1'b1, ADDR_PASS_COUNT, 32'h55, "PASS_COUNT");
     expect_refused(1'b1, ADDR_STALL_COUNT, 32'h55, "STALL_COUNT");
-    expect_refused(1'b0, 12'h01C, 32'h0, "unmapped");
-    expect_refused(1'b1, 12'h01C, 32'h1, "unmapped");
+    expect_refused(1'b1, ADDR_LAST_QUERY_CYCLES, 32'h1234, "LAST_QUERY_CYCLES");
+    expect_refused(1'b0, ADDR_UNMAPPED, 32'h0, "unmapped");
+    expect_refused(1'b1, ADDR_UNMAPPED, 32'h1, "unmapped");
     expect_refused(1'b0, 12'h800, 32'h0, "unmapped");
     expect_refused(1'b0, 12'hFFC, 32'h0, "unmapped");
     expect_register(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after the refused write");
     expect_register(ADDR_QUERY_COUNT, 0, 32'hffff_ffff, "QUERY_COUNT after the refused write");
+    expect_register(ADDR_LAST_QUERY_CYCLES, 0, 32'hffff_ffff, "LAST_QUERY_CYCLES after the refused write");
 
     // Refuse N above 8192
     expect_refused(1'b1, ADDR_VALID_TOKENS, 8193, "N above 8192");
@@ -1046,6 +1300,15 @@
     check_counters();
     expect_register(ADDR_STATUS, 32'h5, 32'h0000_0007, "STATUS after the query");
     run_in_turn(3, 3);
+
+    // Refuse writes of zero at 0x01C and 0x020, which would clear a register they reached
+    expect_figure(figure_of[3], "after query 3");
+    expect_refused(1'b1, ADDR_LAST_QUERY_CYCLES, 32'h0, "LAST_QUERY_CYCLES");
+    expect_refused(1'b1, ADDR_UNMAPPED, 32'h0, "unmapped");
+    expect_refused(1'b0, ADDR_UNMAPPED, 32'h0, "unmapped");
+    expect_figure(figure_of[3], "after the refused writes");
+    expect_register(ADDR_CONTROL, 1, 32'h0000_0001, "CONTROL after the refused writes");
+    expect_register(ADDR_VALID_TOKENS, valid_tokens_now, 32'h0000_3fff, "VALID_TOKENS after the refused writes");
   endtask
 
   // Require stall cycles since the last counter check
@@ -1096,6 +1359,109 @@
     last_beat_cycle[query] = -1;
     returned[query] = 0;
     must_returned[query] = 0;
+    figure_of[query] = -1;
+    modelled[query] = 1'b0;
+  endfunction
+
+  // Reference scores on the key image
+  function automatic int score_of(input logic [127:0] vector, input logic [63:0] sketch);
+    int sum;
+    sum = 0;
+    for (int i = 0; i < 16; i++)
+      sum += int'($signed(vector[8*i +: 8])) * int'($signed(sketch[4*i +: 4]));
+    return sum;
+  endfunction
+
+  function automatic logic [63:0] best_sketch(input logic [127:0] vector);
+    logic [63:0] sketch;
+    for (int i = 0; i < 16; i++)
+      if ($signed(vector[8*i +: 8]) > 0)
+        sketch[4*i +: 4] = 4'h7;
+      else if ($signed(vector[8*i +: 8]) < 0)
+        sketch[4*i +: 4] = 4'h8;
+      else
+        sketch[4*i +: 4] = 4'h0;
+    return sketch;
+  endfunction
+
+  function automatic logic [127:0] random_vector();
+    return {next_random(), next_random(), next_random(), next_random()};
+  endfunction
+
+  // k-th highest of a set of scores, counted from the top of the score range
+  // rather than sorted, because one simulator's rsort orders int as unsigned
+  function automatic int kth_of_scores(input int scores [], input int k);
+    int counts [];
+    int taken;
+    int bin;
+    counts = new[SCORE_HIGH - SCORE_LOW + 1];
+    foreach (scores[token])
+      counts[scores[token] - SCORE_LOW]++;
+    taken = 0;
+    for (bin = SCORE_HIGH - SCORE_LOW; bin > 0; bin--) begin
+      taken += counts[bin];
+      if (taken >= k)
+        break;
+    end
+    return bin + SCORE_LOW;
+  endfunction
+
+  function automatic int kth_score(input logic [127:0] vector, input int k, input int n);
+    int scores [];
+    scores = new[n];
+    for (int token = 0; token < n; token++)
+      scores[token] = score_of(vector, key_image[token]);
+    return kth_of_scores(scores, k);
+  endfunction
+
+  // Set up a query that the bench scores itself at its handshake
+  function automatic void define_query(input int query, input logic [127:0] vector, input int k,
+                                       input logic [7:0] head);
+    forget_query(query);
+    modelled[query] = 1'b1;
+    query_mem[(query + 1) * RECORD_WORDS] = vector;
+    query_mem[(query + 1) * RECORD_WORDS + 1] = 128'(k);
+    query_mem[(query + 1) * RECORD_WORDS + 2] = 128'(valid_tokens_now);
+    query_mem[(query + 1) * RECORD_WORDS + 3] = 128'(head);
+  endfunction
+
+  // Fill in T, the k-th score and the token classes from the key image. The
+  // pass count is only a lower bound, one pass for T > 0.
+  function automatic void model_query(input int query);
+    logic [127:0] vector;
+    int n;
+    int total;
+    int kth;
+    int above;
+    int scores [];
+    vector = vector_of(query);
+    n = n_of(query);
+    total = k_of(query) < n ? k_of(query) : n;
+    scores = new[total > 0 ? n : 0];
+    for (int token = 0; token < n && total > 0; token++) begin
+      if ($isunknown(key_image[token])) begin
+        fail($sformatf("bench schedule: query %0d reads token %0d, which was never written", query, token));
+        return;
+      end
+      scores[token] = score_of(vector, key_image[token]);
+    end
+    kth = total > 0 ? kth_of_scores(scores, total) : 0;
+
+    // Mark the tokens above the k-th score and those equal to it
+    above = 0;
+    for (int word = 0; word < CLASS_WORDS; word++)
+      class_mem[query * CLASS_WORDS + word] = '0;
+    for (int token = 0; token < n && total > 0; token++)
+      if (scores[token] > kth) begin
+        class_mem[query * CLASS_WORDS + token / 32][2 * (token % 32) +: 2] = 2'(CLASS_MUST);
+        above++;
+      end else if (scores[token] == kth) begin
+        class_mem[query * CLASS_WORDS + token / 32][2 * (token % 32) +: 2] = 2'(CLASS_TIE);
+      end
+    query_mem[(query + 1) * RECORD_WORDS + 4] = 128'(total);
+    query_mem[(query + 1) * RECORD_WORDS + 5] = 128'(16'(kth));
+    query_mem[(query + 1) * RECORD_WORDS + 6] = 128'(above);
+    query_mem[(query + 1) * RECORD_WORDS + 7] = 128'(total > 0 ? 1 : 0);
   endfunction
 
   // Sweep the cycle at which a query's sample pass meets the refine passes
@@ -1124,28 +1490,380 @@
     check_counters();
   endtask
 
-  // Main sequence
-  initial begin : main
-    string file;
+  // Query time, on the corner_k cases. Query 0 has k = 0, query 1 k = 1,
+  // query 2 k = 8191, and queries 6 and 7 N = 0.
+  task automatic run_query_time();
+    int figure;
+    logic [31:0] data;
+    bit error;
+    watchdog_cycles = STALL_WATCHDOG_CYCLES;
+    load_keys();
+    expect_figure(0, "after the resets");
 
-    // Clear the bench state
-    foreach (seen_mark[token])
-      seen_mark[token] = 0;
-    for (int query = 0; query < MAX_QUERIES; query++) begin
-      accepted[query] = 1'b0;
-      done[query] = 1'b0;
-      abandoned[query] = 1'b0;
-      accept_cycle[query] = -1;
-      first_beat_cycle[query] = -1;
-      last_beat_cycle[query] = -1;
-      returned[query] = 0;
-      must_returned[query] = 0;
+    // Time lone queries, with T = 1 and T = 0
+    offer_query(1);
+    wait_done(1);
+    expect_figure(figure_of[1], "after query 1 alone");
+    offer_query(0);
+    wait_done(0);
+    expect_figure(figure_of[0], "after query 0 alone");
+
+    // Time a query with T = 0 from the last beat of the long drain ahead of it
+    forget_query(0);
+    offer_query(2);
+    offer_query(0);
+    wait_done(2);
+    wait_done(0);
+    if (accept_cycle[0] >= last_beat_cycle[2])
+      fail("bench schedule: query 0 was not accepted before query 2 ended");
+    expect_figure(figure_of[0], "after query 0 behind query 2");
+
+    // Time a query with N = 0
+    write_register(ADDR_VALID_TOKENS, 0, "VALID_TOKENS");
+    offer_query(7);
+    wait_done(7);
+    expect_figure(figure_of[7], "after query 7 with N = 0");
+
+    // Hold the beat of query 6 for 2,500 cycles, and read while it waits
+    ready_mode = READY_AT_EDGE;
+    ready_edge = -1;
+    offer_query(6);
+    wait_accepted(6);
+    ready_edge = accept_cycle[6] + 2500;
+    figure = figure_of[7];
+    forget_query(7);
+    offer_query(7);
+    wait_cycles(1500);
+    expect_figure(figure, "while query 6 waits");
+    wait_done(6);
+
+    // Hold query 7, accepted behind it, until 65,536 cycles after that beat
+    ready_edge = last_beat_cycle[6] + 65536;
+    $display("bench: holding the beat of query 7 until cycle %0d", ready_edge);
+    if (!accepted[7])
+      fail("bench schedule: query 7 was not accepted while query 6 waited");
+    expect_figure(2500, "after query 6 held");
+    write_register(ADDR_VALID_TOKENS, TOKENS, "VALID_TOKENS");
+    forget_query(1);
+    offer_query(1);
+    wait_accepted(1);
+    wait_cycles(2000);
+    expect_figure(2500, "while query 7 waits");
+    wait_done(7);
+    ready_mode = READY_LOW;
+    expect_figure(FIGURE_MAX, "after query 7 held past 16 bits");
+
+    // Let query 1 finish, timed from the held beat
+    ready_mode = READY_HIGH;
+    wait_done(1);
+    expect_figure(figure_of[1], "after query 1 behind the held query");
+    check_counters();
+
+    // Keep the figure through an APB reset
+    quiet_bus();
+    @(posedge apb_clk);
+    #3.0;
+    apb_rst_n = 1'b0;
+    valid_tokens_now = TOKENS;
+    $display("bench: APB reset asserted at cycle %0d", cycle);
+    repeat (6)
+      @(posedge apb_clk);
+    #3.0;
+    apb_rst_n = 1'b1;
+    $display("bench: APB reset released at cycle %0d", cycle);
+    resume_figure_reads();
+    expect_figure(figure_of[1], "after the APB reset");
+
+    // Clear it with a core reset in the drain of query 2
+    forget_query(2);
+    offer_query(2);
+    while (returned[2] < 200 && !done[2])
+      next_cycle();
+    assert_core_reset();
+    wait_cycles(RESET_CYCLES);
+    release_core_reset();
+
+    // Read it in the first APB cycle after the reset, which may be refused
+    read_register(ADDR_LAST_QUERY_CYCLES, data, error);
+    if (error)
+      $display("bench: read of LAST_QUERY_CYCLES right after the core reset refused");
+    else if (data !== 32'h0)
+      fail($sformatf("LAST_QUERY_CYCLES reads %0d right after the core reset", data));
+    while (watch_ready_rise)
+      next_cycle();
+    if (!abandoned[2] || done[2])
+      fail("query 2 was not abandoned by the core reset");
+    expect_figure(0, "after the core reset");
+
+    // Time the first query after the reset from its handshake
+    forget_query(1);
+    offer_query(1);
+    wait_done(1);
+    expect_figure(figure_of[1], "after query 1 following the core reset");
+    check_counters();
+  endtask
+
+  // Assert the APB reset at 19 phases of core_clk, in cycles with query_ready
+  // high and low, on an idle indexer whose query_ready pulses every other cycle
+  task automatic run_apb_phase();
+    real offset;
+    for (int round = 0; round < APB_PHASE_ROUNDS; round++) begin
+      offset = 0.05 + 0.9 * $itor(next_random() % 1000) / 1000.0;
+      for (int phase = 0; phase < APB_PHASES; phase++)
+        for (int level = 0; level < 2; level++) begin
+          // Wait for the refresh, after which query_ready pulses again
+          next_cycle();
+          while (query_ready_seen !== 1'b1)
+            next_cycle();
+          wait_cycles(4);
+
+          // Pick the cycle by its query_ready, then the phase within it
+          @(posedge core_clk);
+          #0.001;
+          if (query_ready !== 1'(level)) begin
+            @(posedge core_clk);
+            #0.001;
+          end
+          #((phase + offset) * core_period_ns / APB_PHASES - 0.001);
+          apb_rst_n = 1'b0;
+          $display("bench: round %0d, APB reset at phase %0.2f of %0d, cycle %0d, query_ready %b", round,
+                   phase + offset, APB_PHASES, cycle, query_ready);
+          repeat (6)
+            @(posedge apb_clk);
+          #3.0;
+          apb_rst_n = 1'b1;
+        end
     end
+  endtask
 
-    // Read the cases of this run
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    file = {"tests/cases/", test_name, "_queries.hex"};
+  // Reset the core while a key stream holds pair P on the port, then offer a
+  // query Q with P still held. Q's handshake comes before P is taken, so Q
+  // must be scored on P's old contents and the query after it on P. Each P
+  // gives both its tokens the highest score that Q's vector allows.
+  task automatic run_reset_key_stream();
+    localparam int PAIRS = TOKENS / 2;
+    localparam int FIRST = 16;
+    localparam int SECOND = 17;
+    logic [127:0] vector;
+    logic [127:0] held_pair;
+    logic [127:0] old_pair;
+    int kth;
+    int pair;
+    int next_pair;
+    int errors_before;
+    int wrong;
+    int runs;
+    string note;
+    load_keys();
+    keys_after_edge = 1'b1;
+    wrong = 0;
+    runs = 0;
+    for (int round = 0; round < STREAM_ROUNDS; round++) begin
+      vector = random_vector();
+      kth = kth_score(vector, STREAM_K, TOKENS);
+      held_pair = {best_sketch(vector), best_sketch(vector)};
+      $display("bench: round %0d, k-th score %0d, held pairs score %0d", round, kth,
+               score_of(vector, best_sketch(vector)));
+      for (int offset = 10; offset < 14; offset++)
+        for (int phase = 0; phase < STREAM_PHASES; phase++) begin
+          watchdog_start = cycle;
+
+          // Choose P among pairs whose two tokens score below the k-th
+          do
+            pair = int'(next_random() % PAIRS);
+          while (score_of(vector, key_image[2 * pair]) >= kth || score_of(vector, key_image[2 * pair + 1]) >= kth);
+          old_pair = {key_image[2 * pair + 1], key_image[2 * pair]};
+
+          // Stream pairs that write the banks as they are, with P after offset of them
+          next_pair = int'(next_random() % PAIRS);
+          for (int position = 0; position < offset + 5; position++)
+            if (position == offset) begin
+              push_key(12'(pair), held_pair);
+            end else begin
+              if (next_pair == pair)
+                next_pair = (next_pair + 1) % PAIRS;
+              push_key(12'(next_pair), {key_image[2 * next_pair + 1], key_image[2 * next_pair]});
+              next_pair = (next_pair + 1) % PAIRS;
+            end
+
+          // Drop core_rst_n in the cycle in which P is first offered
+          while (key_address_queue.size() > 5)
+            next_cycle();
+          if (key_address_queue.size() != 5 || int'(key_address_queue[0]) != pair)
+            fail("bench schedule: pair P is not the next pair on the key port");
+          #((phase + 1) * core_period_ns / (STREAM_PHASES + 1) - 0.01);
+          core_rst_n = 1'b0;
+          wait_cycles(STREAM_RESET_CYCLES);
+          release_core_reset();
+
+          // Offer Q with P still held, and the next query once four more pairs are in
+          errors_before = error_count;
+          define_query(FIRST, vector, STREAM_K, 8'(2 * runs));
+          offer_query(FIRST);
+          wait_accepted(FIRST);
+          note = key_address_queue.size() == 5 ? "" : ", P taken before the handshake";
+          wait_keys_taken();
+          define_query(SECOND, vector, STREAM_K, 8'(2 * runs + 1));
+          offer_query(SECOND);
+          wait_done(FIRST);
+          if (error_count > errors_before)
+            wrong++;
+          wait_done(SECOND);
+          $display("bench: reset %0d cycles into the stream at phase %0d of %0d, query accepted %0d cycles after the release%s",
+                   offset, phase + 1, STREAM_PHASES + 1, accept_cycle[FIRST] - core_release_cycle, note);
+
+          // Put P's old contents back for the next run
+          push_key(12'(pair), old_pair);
+          wait_keys_taken();
+          runs++;
+        end
+      check_counters();
+    end
+    keys_after_edge = 1'b0;
+    $display("bench: %0d of %0d first queries after a reset in the key stream disagree with the pairs taken before them",
+             wrong, runs);
+  endtask
+
+  // Read STATUS while every beat of a query waits at the index port
+  task automatic run_status_output();
+    int k_values [5] = '{1, 8, 9, 30, 64};
+    logic [31:0] data;
+    bit error;
+    int query;
+    load_keys();
+    write_register(ADDR_VALID_TOKENS, 64, "VALID_TOKENS");
+    query = 16;
+    for (int round = 0; round < 2; round++)
+      foreach (k_values[position]) begin
+        ready_mode = READY_LOW;
+        define_query(query, random_vector(), k_values[position], 8'(query));
+        offer_query(query);
+        wait_accepted(query);
+        while (index_valid_seen !== 1'b1)
+          next_cycle();
+        wait_cycles(300);
+
+        // Read while the beats are held
+        for (int read = 0; read < 3; read++) begin
+          read_register(ADDR_STATUS, data, error);
+          $display("bench: STATUS reads %08h while query %0d (k %0d) is held at the index port", data, query,
+                   k_values[position]);
+          if (error)
+            fail("read of STATUS ended with apb_pslverr");
+          else if (data[1:0] !== 2'b11)
+            fail($sformatf("STATUS reads %08h while query %0d waits at the index port, expected query_active and core_ready",
+                           data, query));
+        end
+        read_register(ADDR_QUERY_COUNT, data, error);
+        if (error || data !== 32'(expected_queries))
+          fail($sformatf("QUERY_COUNT reads %0d (pslverr %b) before the last beat of query %0d, expected %0d", data,
+                         error, query, expected_queries));
+
+        // Take the beats and read again
+        ready_mode = READY_HIGH;
+        wait_done(query);
+        read_register(ADDR_STATUS, data, error);
+        $display("bench: STATUS reads %08h after the last beat of query %0d", data, query);
+        if (error)
+          fail("read of STATUS ended with apb_pslverr");
+        else if (data[1] !== 1'b0)
+          fail($sformatf("STATUS reads %08h after the last beat of query %0d was taken, expected no query_active",
+                         data, query));
+        query++;
+      end
+    check_counters();
+    write_register(ADDR_VALID_TOKENS, TOKENS, "VALID_TOKENS");
+  endtask
+
+  // Reset the core at swept times after a read of STATUS, QUERY_COUNT or
+  // LAST_QUERY_CYCLES starts to wait for the core. A T = 0 query before each
+  // read gives the counters values that the reset would clear.
+  task automatic run_reset_read();
+    localparam int QUERY = 16;
+    logic [11:0] addresses [3] = '{ADDR_STATUS, ADDR_QUERY_COUNT, ADDR_LAST_QUERY_CYCLES};
+    string names [3] = '{"STATUS", "QUERY_COUNT", "LAST_QUERY_CYCLES"};
+    logic [31:0] expected;
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    real step_ns;
+    real sample_ns;
+    real fall_ns;
+    real third_edge_ns;
+    int served;
+    int refused;
+    quiet_bus();
+    foreach (addresses[position]) begin
+      step_ns = position == 0 ? READ_RESET_STEP_NS : 2.0 * READ_RESET_STEP_NS;
+      served = 0;
+      refused = 0;
+      for (real delay = step_ns / 2.0; delay < READ_RESET_SPAN_NS; delay += step_ns) begin
+        watchdog_start = cycle;
+        define_query(QUERY, random_vector(), 0, 8'(served + refused));
+        offer_query(QUERY);
+        wait_done(QUERY);
+        wait_cycles(4);
+        case (position)
+          0: expected = 32'h5;
+          1: expected = 32'(expected_queries);
+          default: expected = 32'(figure_of[QUERY]);
+        endcase
+
+        // Read, and drop core_rst_n delay ns after the access phase is first sampled
+        fork
+          apb_access(1'b0, addresses[position], 32'h0, data, error, aborted);
+          begin
+            @(posedge apb_penable);
+            @(posedge apb_clk);
+            sample_ns = $realtime;
+            #(delay);
+            core_rst_n = 1'b0;
+            fall_ns = $realtime;
+          end
+        join
+
+        // Take the snapshot or apb_pslverr, and nothing else
+        third_edge_ns = sample_ns + 2.0 * APB_HALF_NS * ($ceil((fall_ns - sample_ns) / (2.0 * APB_HALF_NS)) + 2.0);
+        if (aborted) begin
+          fail($sformatf("read of %s had no end", names[position]));
+        end else if (error) begin
+          refused++;
+          $display("bench: %s read with the core reset %0.2f ns after the access phase: apb_pslverr",
+                   names[position], delay);
+        end else begin
+          served++;
+          $display("bench: %s read with the core reset %0.2f ns after the access phase: %08h", names[position],
+                   delay, data);
+          if (data !== expected)
+            fail($sformatf("%s reads %08h without apb_pslverr, the core reset fell %0.2f ns after the access phase; the snapshot is %08h",
+                           names[position], data, delay, expected));
+          else if (access_ready_ns > third_edge_ns + 1.0)
+            fail($sformatf("read of %s still waited three APB cycles after the core reset fell, and ended without apb_pslverr",
+                           names[position]));
+        end
+
+        // Hold the reset for 16 core and 4 APB cycles, then wait until both sides serve again
+        if ($realtime < fall_ns + 60.0)
+          #(fall_ns + 60.0 - $realtime);
+        release_core_reset();
+        while (watch_ready_rise)
+          next_cycle();
+        repeat (5)
+          @(posedge apb_clk);
+      end
+      $display("bench: %0d reads of %s around a core reset, %0d served and %0d refused", served + refused,
+               names[position], served, refused);
+    end
+    resume_figure_reads();
+    expect_register(ADDR_CONTROL, 1, 32'h0000_0001, "CONTROL after the reads");
+    expect_register(ADDR_VALID_TOKENS, TOKENS, 32'h0000_3fff, "VALID_TOKENS after the reads");
+    expect_register(ADDR_STATUS, 32'h5, 32'hffff_ffff, "STATUS after the reads");
+  endtask
+
+  // Case files of a run
+  task automatic read_cases(input string name);
+    string file;
+    file = {"tests/cases/", name, "_queries.hex"};
     $readmemh(file, query_mem);
     query_total = int'(query_mem[0][15:0]);
     key_set = int'(query_mem[1][15:0]);
@@ -1155,30 +1873,29 @@
       fail($sformatf("cannot read %s", file));
       finish_bench();
     end
-    $readmemh({"tests/cases/", test_name, "_classes.hex"}, class_mem);
+    $readmemh({"tests/cases/", name, "_classes.hex"}, class_mem);
     case (key_set)
       1: $readmemh("tests/cases/keys_ties.hex", key_mem);
-      2: $readmemh({"tests/cases/", test_name, "_keys.hex"}, key_mem);
+      2: $readmemh({"tests/cases/", name, "_keys.hex"}, key_mem);
       default: $readmemh("tests/cases/keys_random.hex", key_mem);
     endcase
     if (write_total > 0)
-      $readmemh({"tests/cases/", test_name, "_writes.hex"}, write_mem);
+      $readmemh({"tests/cases/", name, "_writes.hex"}, write_mem);
     for (int query = 0; query < query_total; query++)
       if (passes_of(query) > MAX_PASSES)
         fail($sformatf("case of query %0d runs %0d passes", query, passes_of(query)));
-    $display("bench: run %s, %0d queries, core_clk %0.3f ns", test_name, query_total, core_period_ns);
+  endtask
 
-    // Hold both resets with both clocks running
-    #20.0;
-    checks_enabled = 1'b1;
-    #80.0;
-    apb_rst_n = 1'b1;
-    #10.3;
-    core_rst_n = 1'b1;
-    core_release_cycle = cycle;
-    $display("bench: resets released at cycle %0d", cycle);
+  // Runs without case files of their own take the corner_k cases and its random keys
+  function automatic string cases_of(input string name);
+    case (name)
+      "query_time", "apb_phase", "reset_key_stream", "status_output", "reset_read": return "corner_k";
+      default: return name;
+    endcase
+  endfunction
 
-    case (test_name)
+  task automatic run_named(input string name);
+    case (name)
       "workload": run_workload();
       "back_to_back": run_back_to_back();
       "backpressure": run_backpressure();
@@ -1191,15 +1908,68 @@
       "single_slice": run_single_slice();
       "sample_timing": run_sample_timing();
       "pivot_samples": run_in_turn_all();
-      default: fail($sformatf("unknown run %s", test_name));
+      "query_time": run_query_time();
+      "apb_phase": run_apb_phase();
+      "reset_key_stream": run_reset_key_stream();
+      "status_output": run_status_output();
+      "reset_read": run_reset_read();
+      default: fail($sformatf("unknown run %s", name));
     endcase
+  endtask
+
+  // Main sequence
+  initial begin : main
+    // Clear the bench state
+    foreach (seen_mark[token])
+      seen_mark[token] = 0;
+    for (int query = 0; query < MAX_QUERIES; query++)
+      forget_query(query);
+
+    // Read the cases of this run, and of the run that follows it, if any
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    if (!$value$plusargs("next=%s", next_name))
+      next_name = "";
+    read_cases(cases_of(test_name));
+    $display("bench: run %s, %0d queries, core_clk %0.3f ns", test_name, query_total, core_period_ns);
+
+    // Hold both resets with both clocks running
+    #20.0;
+    checks_enabled = 1'b1;
+    #80.0;
+    apb_rst_n = 1'b1;
+    #10.3;
+    core_rst_n = 1'b1;
+    core_release_cycle = cycle;
+    $display("bench: resets released at cycle %0d", cycle);
+
+    run_named(test_name);
+
+    // Run the next case set on the same indexer
+    if (next_name != "") begin
+      wait_figure_reads();
+      if (outstanding.size() != 0)
+        fail($sformatf("%0d queries still outstanding at the end of %s", outstanding.size(), test_name));
+      $display("bench: %s finished at cycle %0d, starting %s", test_name, cycle, next_name);
+      test_name = {test_name, "+", next_name};
+      foreach (seen_mark[token])
+        seen_mark[token] = 0;
+      for (int query = 0; query < MAX_QUERIES; query++)
+        forget_query(query);
+      read_cases(cases_of(next_name));
+      watchdog_start = cycle;
+      run_named(next_name);
+    end
 
     // Check nothing is left over
+    wait_figure_reads();
     wait_cycles(20);
     if (outstanding.size() != 0)
       fail($sformatf("%0d queries still outstanding at the end", outstanding.size()));
     if (query_queue.size() != 0 || key_address_queue.size() != 0)
       fail("offers left untaken at the end");
+    $display("bench: %0d reads of LAST_QUERY_CYCLES, %0d with one value allowed and %0d with several",
+             figure_reads, figures_alone, figures_shared);
     finish_bench();
   end
 
