// Indexer testbench

`timescale 1ns / 1ps

module tsi_indexer_tb;

  // Case files and sizes
  localparam int TOKENS = 8192;
  localparam int MAX_QUERIES = 32;
  localparam int RECORD_WORDS = 8;
  localparam int CLASS_WORDS = TOKENS / 32;
  localparam int MAX_WRITES = 16;
  localparam int MAX_PASSES = 11;
  localparam int QUERY_CYCLE_LIMIT = 1200;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int APB_TIMEOUT = 400;
  localparam int MAX_ERRORS = 25;
  localparam int SWEEP_ROUNDS = 16;
  localparam int RESET_CYCLES = 50;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_VALID_TOKENS = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_QUERY_COUNT = 12'h010;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h014;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5453_4901;

  // Token classes
  localparam int CLASS_NONE = 0;
  localparam int CLASS_MUST = 1;
  localparam int CLASS_TIE = 2;

  // index_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Clocks and resets
  real core_period_ns = 0.889;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Query port
  logic query_valid = 1'b0;
  wire query_ready;
  logic [127:0] query_vector = '0;
  logic [13:0] query_k = '0;
  logic [7:0] query_head = '0;

  // Key port
  logic key_valid = 1'b0;
  wire key_ready;
  logic [127:0] key_data = '0;
  logic [11:0] key_address = '0;

  // Index port
  wire index_valid;
  logic index_ready = 1'b0;
  wire [103:0] index_data;
  wire [3:0] index_count;
  wire index_last;
  wire [7:0] index_head;

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // Test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  tsi_indexer dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .query_valid  (query_valid),
    .query_ready  (query_ready),
    .query_vector (query_vector),
    .query_k      (query_k),
    .query_head   (query_head),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .key_address  (key_address),
    .index_valid  (index_valid),
    .index_ready  (index_ready),
    .index_data   (index_data),
    .index_count  (index_count),
    .index_last   (index_last),
    .index_head   (index_head),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Case memories
  logic [63:0] key_mem [0:TOKENS-1];
  logic [127:0] query_mem [0:(MAX_QUERIES+1)*RECORD_WORDS-1];
  logic [63:0] class_mem [0:MAX_QUERIES*CLASS_WORDS-1];
  logic [127:0] write_mem [0:2*MAX_WRITES-1];

  string test_name = "";
  int query_total = 0;
  int key_set = 0;
  int pairs_to_load = 0;
  int write_total = 0;

  // Bench state
  longint cycle = 0;
  int error_count = 0;
  bit checks_enabled = 1'b0;
  int ready_mode = READY_HIGH;
  logic [31:0] random_state = 32'h2f6e_2b1d;
  int valid_tokens_now = TOKENS;

  // Offered transfers
  int query_queue [$];
  logic [11:0] key_address_queue [$];
  logic [127:0] key_data_queue [$];
  bit pair_with_query = 1'b0;
  bit paired_accept = 1'b0;

  // Accepted transfers
  int outstanding [$];
  int query_accepts = 0;
  int key_accepts = 0;
  longint last_key_accept_cycle = -1;
  int beat_count = 0;
  int expected_queries = 0;
  longint expected_passes = 0;
  longint last_stall_count = 0;

  // Per-query results
  bit accepted [MAX_QUERIES];
  bit done [MAX_QUERIES];
  bit abandoned [MAX_QUERIES];
  longint accept_cycle [MAX_QUERIES];
  longint first_beat_cycle [MAX_QUERIES];
  longint last_beat_cycle [MAX_QUERIES];
  int returned [MAX_QUERIES];
  int must_returned [MAX_QUERIES];
  int seen_mark [TOKENS];

  // Outputs sampled between edges
  logic query_ready_seen = 1'b0;
  logic key_ready_seen = 1'b0;
  logic index_valid_seen = 1'b0;
  logic [103:0] index_data_seen = '0;
  logic [3:0] index_count_seen = '0;
  logic index_last_seen = 1'b0;
  logic [7:0] index_head_seen = '0;

  // Beat held while index_ready is low
  bit hold_pending = 1'b0;
  logic [103:0] held_data = '0;
  logic [3:0] held_count = '0;
  logic held_last = 1'b0;
  logic [7:0] held_head = '0;

  // Reset tracking
  int core_reset_negedges = 0;
  int apb_reset_negedges = 0;
  longint core_release_cycle = -1;
  bit watch_ready_rise = 1'b0;

  // Report and stop
  function automatic void finish_bench();
    $display("bench: %s finished at cycle %0d with %0d errors", test_name, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("bench: stopping after %0d errors", error_count);
      finish_bench();
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Case record fields
  function automatic logic [127:0] field(input int query, input int word);
    return query_mem[(query + 1) * RECORD_WORDS + word];
  endfunction

  function automatic logic [127:0] vector_of(input int query);
    return field(query, 0);
  endfunction

  function automatic int k_of(input int query);
    logic [127:0] word = field(query, 1);
    return int'(word[15:0]);
  endfunction

  function automatic int n_of(input int query);
    logic [127:0] word = field(query, 2);
    return int'(word[15:0]);
  endfunction

  function automatic logic [7:0] head_of(input int query);
    logic [127:0] word = field(query, 3);
    return word[7:0];
  endfunction

  function automatic int total_of(input int query);
    logic [127:0] word = field(query, 4);
    return int'(word[15:0]);
  endfunction

  function automatic int kth_of(input int query);
    logic [127:0] word = field(query, 5);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int must_of(input int query);
    logic [127:0] word = field(query, 6);
    return int'(word[15:0]);
  endfunction

  function automatic int passes_of(input int query);
    logic [127:0] word = field(query, 7);
    return int'(word[7:0]);
  endfunction

  function automatic int class_of(input int query, input int token);
    logic [63:0] word = class_mem[query * CLASS_WORDS + token / 32];
    return int'(word[2 * (token % 32) +: 2]);
  endfunction

  // Core clock from the period given by the run
  initial begin : core_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.889;
    high_ns = $itor($rtoi(core_period_ns * 500.0)) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // APB clock, started off the core clock's grid
  initial begin : apb_clock
    #3.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Sample outputs half a cycle after the edge
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_reset_negedges++;
    else
      core_reset_negedges = 0;
    if (apb_rst_n === 1'b0)
      apb_reset_negedges++;
    else
      apb_reset_negedges = 0;

    // Check ports stay closed in reset
    if (checks_enabled && core_reset_negedges > 0) begin
      if (query_ready !== 1'b0)
        fail("query_ready is not low during the core reset");
      if (key_ready !== 1'b0)
        fail("key_ready is not low during the core reset");
      if (index_valid !== 1'b0)
        fail("index_valid is not low during the core reset");
    end
    if (checks_enabled && apb_reset_negedges > 3 && query_ready !== 1'b0)
      fail("query_ready is not low three cycles into the APB reset");

    // Check for unknown control outputs
    if (checks_enabled) begin
      if ($isunknown({query_ready, key_ready, index_valid}))
        fail($sformatf("unknown handshake output: query_ready %b key_ready %b index_valid %b",
                       query_ready, key_ready, index_valid));
      if (index_valid === 1'b1 && $isunknown({index_count, index_last, index_head}))
        fail("unknown index_count, index_last or index_head in a valid beat");
    end

    // Check a refused beat is held
    if (hold_pending && core_rst_n === 1'b1) begin
      if (index_valid !== 1'b1)
        fail("index_valid fell while index_ready was low");
      else if (index_count !== held_count || index_last !== held_last || index_head !== held_head)
        fail("index beat changed while index_ready was low");
      else
        for (int lane = 0; lane < 8; lane++)
          if (lane < int'(held_count) && index_data[13*lane +: 13] !== held_data[13*lane +: 13])
            fail($sformatf("index lane %0d changed while index_ready was low", lane));
    end

    query_ready_seen = query_ready;
    key_ready_seen = key_ready;
    index_valid_seen = index_valid;
    index_data_seen = index_data;
    index_count_seen = index_count;
    index_last_seen = index_last;
    index_head_seen = index_head;
  end

  // Drive the core ports half a cycle before the edge
  always @(negedge core_clk) begin
    bit release_pair;
    release_pair = !pair_with_query
                   || (query_ready === 1'b1 && key_ready === 1'b1
                       && query_queue.size() > 0 && key_address_queue.size() > 0);

    // Query port
    if (query_queue.size() > 0 && release_pair) begin
      query_valid = 1'b1;
      query_vector = vector_of(query_queue[0]);
      query_k = 14'(k_of(query_queue[0]));
      query_head = head_of(query_queue[0]);
    end else begin
      query_valid = 1'b0;
    end

    // Key port
    if (key_address_queue.size() > 0 && release_pair) begin
      key_valid = 1'b1;
      key_address = key_address_queue[0];
      key_data = key_data_queue[0];
    end else begin
      key_valid = 1'b0;
    end

    // Index port
    case (ready_mode)
      READY_LOW: index_ready = 1'b0;
      READY_RANDOM: index_ready = next_random() > 32'h8000_0000;
      default: index_ready = 1'b1;
    endcase
  end

  // Transfers at the rising edge
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle == longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: %0d cycles, %0d queries still outstanding", cycle, outstanding.size()));
      finish_bench();
    end

    if (core_rst_n !== 1'b1) begin
      abandon_outstanding();
      hold_pending = 1'b0;
      expected_queries = 0;
      expected_passes = 0;
      last_stall_count = 0;
    end else begin
      if (watch_ready_rise && query_ready_seen === 1'b1) begin
        if (test_mode)
          $display("bench: query_ready rose %0d cycles after the core reset ended, in test mode", cycle - core_release_cycle);
        else
          $display("bench: query_ready rose %0d cycles after the core reset ended", cycle - core_release_cycle);
        watch_ready_rise = 1'b0;
      end
      if (query_valid && query_ready_seen === 1'b1)
        take_query();
      if (key_valid && key_ready_seen === 1'b1)
        take_key();
      if (index_valid_seen === 1'b1 && index_ready)
        take_beat();

      // Hold a refused beat for the next sample
      hold_pending = index_valid_seen === 1'b1 && !index_ready;
      held_data = index_data_seen;
      held_count = index_count_seen;
      held_last = index_last_seen;
      held_head = index_head_seen;
    end
  end

  function automatic void take_query();
    int query;
    query = query_queue.pop_front();
    accepted[query] = 1'b1;
    accept_cycle[query] = cycle;
    query_accepts++;
    outstanding.push_back(query);
    $display("bench: query %0d accepted at cycle %0d (k %0d, N %0d, T %0d)",
             query, cycle, k_of(query), n_of(query), total_of(query));
    if (n_of(query) != valid_tokens_now)
      fail($sformatf("bench schedule: query %0d taken with VALID_TOKENS %0d, its case has N %0d",
                     query, valid_tokens_now, n_of(query)));
    if (outstanding.size() > 2)
      fail($sformatf("query %0d accepted while two queries were already in the indexer", query));
    if (pair_with_query)
      paired_accept = key_valid && key_ready_seen === 1'b1;
  endfunction

  function automatic void take_key();
    void'(key_address_queue.pop_front());
    void'(key_data_queue.pop_front());
    key_accepts++;
    last_key_accept_cycle = cycle;
  endfunction

  function automatic void take_beat();
    int query;
    int count;
    beat_count++;
    count = int'(index_count_seen);
    if (outstanding.size() == 0) begin
      fail($sformatf("index beat (head %02h, count %0d) while no query is outstanding",
                     index_head_seen, count));
      return;
    end
    query = outstanding[0];

    // Check the framing
    if (index_head_seen !== head_of(query))
      fail($sformatf("query %0d: index_head %02h, expected %02h", query, index_head_seen, head_of(query)));
    if (count > 8) begin
      fail($sformatf("query %0d: index_count %0d", query, count));
      count = 8;
    end
    if (count == 0 && !(total_of(query) == 0 && index_last_seen === 1'b1))
      fail($sformatf("query %0d: empty index beat (T %0d, index_last %b)", query, total_of(query),
                     index_last_seen));
    if (first_beat_cycle[query] < 0)
      first_beat_cycle[query] = cycle;

    // Check each index
    for (int lane = 0; lane < count; lane++)
      take_index(query, int'(index_data_seen[13*lane +: 13]));

    if (index_last_seen === 1'b1)
      complete_query(query);
    else if (returned[query] >= total_of(query))
      fail($sformatf("query %0d: beat that reaches T = %0d has no index_last", query, total_of(query)));
  endfunction

  function automatic void take_index(input int query, input int token);
    if (token >= n_of(query)) begin
      fail($sformatf("query %0d: index %0d is not below N = %0d", query, token, n_of(query)));
      return;
    end
    if (seen_mark[token] == query + 1)
      fail($sformatf("query %0d: index %0d returned twice", query, token));
    seen_mark[token] = query + 1;
    returned[query]++;
    case (class_of(query, token))
      CLASS_MUST: must_returned[query]++;
      CLASS_TIE: ;
      default: fail($sformatf("query %0d: index %0d is not expected, its score is below the k-th score %0d",
                              query, token, kth_of(query)));
    endcase
  endfunction

  function automatic void complete_query(input int query);
    if (returned[query] != total_of(query))
      fail($sformatf("query %0d: %0d indices returned, expected T = %0d", query, returned[query],
                     total_of(query)));
    if (must_returned[query] != must_of(query))
      fail($sformatf("query %0d: %0d of the %0d indices above the k-th score returned", query,
                     must_returned[query], must_of(query)));
    done[query] = 1'b1;
    last_beat_cycle[query] = cycle;
    void'(outstanding.pop_front());
    expected_queries++;
    expected_passes += longint'(passes_of(query));
    $display("bench: query %0d done at cycle %0d, %0d indices, %0d cycles from its handshake",
             query, cycle, returned[query], cycle - accept_cycle[query]);
  endfunction

  function automatic void abandon_outstanding();
    foreach (outstanding[position]) begin
      abandoned[outstanding[position]] = 1'b1;
      $display("bench: query %0d abandoned by the core reset after %0d indices", outstanding[position],
               returned[outstanding[position]]);
    end
    outstanding.delete();
  endfunction

  // Waits for the main sequence
  task automatic next_cycle();
    @(posedge core_clk);
    #0.01;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_accepted(input int query);
    while (!accepted[query])
      next_cycle();
  endtask

  task automatic wait_done(input int query);
    while (!done[query] && !abandoned[query])
      next_cycle();
  endtask

  task automatic wait_keys_taken();
    while (key_address_queue.size() > 0)
      next_cycle();
  endtask

  // Offers
  function automatic void offer_query(input int query);
    query_queue.push_back(query);
  endfunction

  function automatic void push_key(input logic [11:0] address, input logic [127:0] data);
    key_address_queue.push_back(address);
    key_data_queue.push_back(data);
  endfunction

  function automatic void push_write(input int write);
    push_key(write_mem[2 * write][11:0], write_mem[2 * write + 1]);
  endfunction

  task automatic load_keys();
    longint start;
    start = cycle;
    for (int pair = 0; pair < pairs_to_load; pair++)
      push_key(12'(pair), {key_mem[2 * pair + 1], key_mem[2 * pair]});
    wait_keys_taken();
    $display("bench: %0d key pairs written in %0d cycles", pairs_to_load, cycle - start);
  endtask

  // APB transfers
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    waited = 0;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;

    // Setup and access phases
    @(negedge apb_clk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : 32'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && apb_rst_n === 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge apb_clk);
      waited++;
    end

    // Take the response, or give up in reset
    if (apb_rst_n !== 1'b1) begin
      aborted = 1'b1;
    end else if (waited >= APB_TIMEOUT) begin
      fail($sformatf("APB %s of %03h had no apb_pready in %0d cycles", write ? "write" : "read",
                     address, APB_TIMEOUT));
      aborted = 1'b1;
    end else begin
      read_data = apb_prdata;
      error = apb_pslverr;
      if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
        fail($sformatf("APB read of %03h returned unknown bits", address));
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (write && !error && !aborted && address[11:2] == ADDR_VALID_TOKENS[11:2])
      valid_tokens_now = int'(write_data[13:0]);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(1'b0, address, 32'h0, data, error, aborted);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] data;
    bit error;
    read_register(address, data, error);
    if (error)
      fail($sformatf("read of %s ended with apb_pslverr", name));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, expected, mask));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %08h to %s ended with apb_pslverr", data, name));
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input string name);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(write, address, data, unused, error, aborted);
    if (!error)
      fail($sformatf("%s of %03h (%s) did not end with apb_pslverr", write ? "write" : "read", address, name));
  endtask

  // Read the counters and compare them with the queries completed since the core reset
  task automatic check_counters();
    logic [31:0] data;
    bit error;
    read_register(ADDR_QUERY_COUNT, data, error);
    if (error || data != 32'(expected_queries))
      fail($sformatf("QUERY_COUNT reads %0d (pslverr %b), expected %0d", data, error, expected_queries));
    read_register(ADDR_PASS_COUNT, data, error);
    if (error || data != 32'(expected_passes))
      fail($sformatf("PASS_COUNT reads %0d (pslverr %b), the model runs %0d passes", data, error,
                     expected_passes));
    read_register(ADDR_STALL_COUNT, data, error);
    if (error || longint'(data) < last_stall_count)
      fail($sformatf("STALL_COUNT reads %0d (pslverr %b) after %0d", data, error, last_stall_count));
    last_stall_count = longint'(data);
    $display("bench: counters at cycle %0d: %0d queries, %0d passes, %0d stall cycles", cycle,
             expected_queries, expected_passes, data);
  endtask

  // Resets, changed away from either clock edge
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    core_rst_n = 1'b0;
    $display("bench: core reset asserted at cycle %0d", cycle);
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    watch_ready_rise = 1'b1;
    $display("bench: core reset released at cycle %0d", cycle);
  endtask

  // Release just after an APB edge, so that APB accesses can be timed against it
  task automatic release_core_reset_after_apb_edge();
    @(posedge apb_clk);
    release_core_reset();
  endtask

  // Offer queries one at a time, each after the previous one ends
  task automatic run_in_turn(input int first, input int last);
    for (int query = first; query <= last; query++) begin
      if (n_of(query) != valid_tokens_now)
        write_register(ADDR_VALID_TOKENS, 32'(n_of(query)), "VALID_TOKENS");
      offer_query(query);
      wait_done(query);
      check_counters();
    end
  endtask

  // Offer every query as soon as query_ready allows
  task automatic run_all_at_once();
    for (int query = 0; query < query_total; query++)
      offer_query(query);
    for (int query = 0; query < query_total; query++)
      wait_done(query);
  endtask

  // Sustained load at k = 2048
  task automatic run_workload();
    longint worst;
    longint gap;
    longint gap_sum;
    longint gap_worst;
    load_keys();
    run_all_at_once();

    worst = 0;
    for (int query = 0; query < query_total; query++)
      if (last_beat_cycle[query] - accept_cycle[query] > worst)
        worst = last_beat_cycle[query] - accept_cycle[query];
    gap_sum = 0;
    gap_worst = 0;
    for (int query = 1; query < query_total; query++) begin
      gap = accept_cycle[query] - accept_cycle[query - 1];
      gap_sum += gap;
      if (gap > gap_worst)
        gap_worst = gap;
    end
    $display("bench: cycles between handshakes: mean %0d, largest %0d", gap_sum / longint'(query_total - 1), gap_worst);
    $display("bench: largest query time %0d cycles against the limit of %0d", worst, QUERY_CYCLE_LIMIT);
    $display("FIGURE query_cycles %0d", worst);
    check_counters();
  endtask

  // Queries offered every cycle
  task automatic run_back_to_back();
    load_keys();
    run_all_at_once();
    check_counters();
  endtask

  // Random index_ready
  task automatic run_backpressure();
    load_keys();
    ready_mode = READY_RANDOM;
    run_all_at_once();
    ready_mode = READY_HIGH;
    check_counters();
  endtask

  // One query at a time
  task automatic run_in_turn_all();
    load_keys();
    run_in_turn(0, query_total - 1);
  endtask

  // Key writes against query handshakes, and N taken at the handshake
  task automatic run_key_order();
    load_keys();

    // Write a pair in the handshake cycle of query 0
    pair_with_query = 1'b1;
    push_write(0);
    offer_query(0);
    wait_accepted(0);
    pair_with_query = 1'b0;
    if (!paired_accept || last_key_accept_cycle != accept_cycle[0])
      fail("the pair write and query 0 were not taken in one cycle");

    // Write pairs after that handshake, two of them twice
    for (int write = 1; write < 6; write++)
      push_write(write);
    wait_keys_taken();
    $display("bench: five pair writes after query 0 taken by cycle %0d", last_key_accept_cycle);
    offer_query(1);
    wait_done(0);
    wait_done(1);
    check_counters();

    // Change N while query 2 runs
    write_register(ADDR_VALID_TOKENS, 6000, "VALID_TOKENS");
    offer_query(2);
    wait_accepted(2);
    write_register(ADDR_VALID_TOKENS, 3000, "VALID_TOKENS");
    $display("bench: VALID_TOKENS changed to 3000 at cycle %0d, %0d indices of query 2 returned", cycle,
             returned[2]);
    if (done[2])
      $display("bench: query 2 ended before the write, so the write did not overlap it");
    offer_query(3);
    wait_done(2);
    wait_done(3);
    check_counters();
  endtask

  // Core reset alone, in a score pass and in a drain
  task automatic run_reset_core();
    longint beat_delay;
    int taken_before;
    logic [31:0] data;
    bit error;
    bit aborted;
    load_keys();

    // Time the first index beat of a lone query
    offer_query(0);
    wait_done(0);
    check_counters();
    beat_delay = first_beat_cycle[0] - accept_cycle[0];
    $display("bench: first index beat %0d cycles after the handshake", beat_delay);

    // Reset in the score pass, with pairs held behind the query
    offer_query(1);
    wait_accepted(1);
    taken_before = key_accepts;
    for (int write = 0; write < 4; write++)
      push_write(write);
    wait_cycles(beat_delay > 170 ? int'(beat_delay) - 150 : 20);
    if (returned[1] != 0)
      $display("bench: query 1 returned %0d indices before the reset", returned[1]);
    assert_core_reset();
    if (key_accepts - taken_before != 4)
      fail($sformatf("%0d of 4 pairs taken after the handshake before the reset, with an empty FIFO",
                     key_accepts - taken_before));
    key_address_queue.delete();
    key_data_queue.delete();

    // Offer every port through the reset
    push_write(4);
    offer_query(2);
    fork
      begin
        #40.0;
        apb_access(1'b1, ADDR_VALID_TOKENS, 4000, data, error, aborted);
        if (!error)
          fail("write of VALID_TOKENS during the core reset did not end with apb_pslverr");
        expect_register(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID during the core reset");
      end
      #200.0;
    join
    release_core_reset();

    // Read a counter in the first APB cycle after the reset
    read_register(ADDR_QUERY_COUNT, data, error);
    if (!error && data != 0)
      fail($sformatf("QUERY_COUNT reads %0d right after the core reset", data));
    wait_done(2);
    if (!abandoned[1] || done[1])
      fail("query 1 was not abandoned by the core reset");
    check_counters();
    expect_register(ADDR_VALID_TOKENS, TOKENS, 32'h0000_3fff, "VALID_TOKENS after the refused write");

    // Reset in the drain of a long query
    wait_keys_taken();
    offer_query(3);
    while (returned[3] < 400 && !done[3])
      next_cycle();

    // Reset the core while a write of VALID_TOKENS waits for its acknowledge
    fork
      begin
        apb_access(1'b1, ADDR_VALID_TOKENS, 5000, data, error, aborted);
        if (!error)
          fail("write of VALID_TOKENS caught by the core reset did not end with apb_pslverr");
      end
      begin
        @(posedge apb_psel);
        @(posedge apb_clk);
        #1.0;
        core_rst_n = 1'b0;
        $display("bench: core reset asserted at cycle %0d", cycle);
      end
    join
    offer_query(4);
    #100.0;
    release_core_reset();
    read_register(ADDR_PASS_COUNT, data, error);
    if (!error && data != 0)
      fail($sformatf("PASS_COUNT reads %0d right after the core reset", data));
    wait_done(4);
    if (!abandoned[3] || done[3])
      fail("query 3 was not abandoned by the core reset in its drain");
    check_counters();
    expect_register(ADDR_VALID_TOKENS, TOKENS, 32'h0000_3fff, "VALID_TOKENS after the write caught by the reset");

    // Reset the core again as soon as query_ready rises, while the
    // acknowledge of the refresh is still on its way to the APB side
    write_register(ADDR_CONTROL, 1, "CONTROL");
    assert_core_reset();
    wait_cycles(RESET_CYCLES);
    release_core_reset();
    next_cycle();
    while (query_ready_seen !== 1'b1)
      next_cycle();
    assert_core_reset();
    wait_cycles(RESET_CYCLES);
    release_core_reset();
    offer_query(5);
    wait_done(5);
    check_counters();
    expect_register(ADDR_VALID_TOKENS, TOKENS, 32'h0000_3fff, "VALID_TOKENS after a reset in the refresh");
    expect_register(ADDR_CONTROL, 1, 32'h0000_0001, "CONTROL after a reset in the refresh");

    // Release the core reset just after an APB edge in functional mode. A read of
    // CONTROL then reaches the APB side two edges later, before its synchronizer
    // has passed the release, and must be refused.
    assert_core_reset();
    wait_cycles(RESET_CYCLES);
    release_core_reset_after_apb_edge();
    read_register(ADDR_CONTROL, data, error);
    if (!error)
      fail("read of CONTROL two APB edges after the core reset ended was served before the synchronizer passed the release");
    while (watch_ready_rise)
      next_cycle();

    // Reset a running query in test mode, where every synchronizer passes its raw reset
    test_mode = 1'b1;
    $display("bench: test_mode set at cycle %0d", cycle);
    forget_query(5);
    offer_query(5);
    wait_accepted(5);
    wait_cycles(100);
    assert_core_reset();
    fork
      begin
        #40.0;
        apb_access(1'b1, ADDR_VALID_TOKENS, 4000, data, error, aborted);
        if (!error)
          fail("write of VALID_TOKENS during the core reset in test mode did not end with apb_pslverr");
      end
      wait_cycles(RESET_CYCLES);
    join
    if (!abandoned[5] || done[5])
      fail("query 5 was not abandoned by the core reset in test mode");

    // Read CONTROL as above, which the bypass lets through
    release_core_reset_after_apb_edge();
    read_register(ADDR_CONTROL, data, error);
    if (error)
      fail("read of CONTROL two APB edges after the core reset ended in test mode was refused");
    else if (data[0] !== 1'b1)
      fail($sformatf("CONTROL reads %08h after the core reset in test mode", data));

    // Run the query again before leaving test mode
    forget_query(5);
    offer_query(5);
    wait_done(5);
    check_counters();
    expect_register(ADDR_VALID_TOKENS, TOKENS, 32'h0000_3fff, "VALID_TOKENS after the reset in test mode");
    test_mode = 1'b0;
    $display("bench: test_mode cleared at cycle %0d", cycle);
  endtask

  // APB reset alone while a query runs and a write waits for the core
  task automatic run_reset_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    load_keys();
    write_register(ADDR_VALID_TOKENS, 5000, "VALID_TOKENS");
    offer_query(0);
    wait_accepted(0);
    push_write(0);
    push_write(1);
    write_register(ADDR_CONTROL, 0, "CONTROL");

    // Reset the APB side inside a write of VALID_TOKENS
    fork
      begin
        apb_access(1'b1, ADDR_VALID_TOKENS, 6000, data, error, aborted);
        if (!aborted)
          $display("bench: the write of VALID_TOKENS ended before the APB reset");
      end
      begin
        @(posedge apb_penable);
        @(posedge apb_clk);
        #3.0;
        apb_rst_n = 1'b0;
        valid_tokens_now = TOKENS;
        $display("bench: APB reset asserted at cycle %0d, %0d indices of query 0 returned", cycle, returned[0]);
        #60.0;
        @(posedge apb_clk);
        #3.0;
        apb_rst_n = 1'b1;
        $display("bench: APB reset released at cycle %0d", cycle);
      end
    join

    // Write N in the first APB cycle after the reset
    write_register(ADDR_VALID_TOKENS, 7000, "VALID_TOKENS");
    expect_register(ADDR_VALID_TOKENS, 7000, 32'h0000_3fff, "VALID_TOKENS after the APB reset");
    expect_register(ADDR_CONTROL, 1, 32'h0000_0001, "CONTROL after the APB reset");

    // Run a query on the refreshed configuration
    wait_keys_taken();
    offer_query(1);
    wait_done(0);
    wait_done(1);
    check_counters();
  endtask

  // Register map, errors and query_enable
  task automatic run_apb_regs();
    // Read the defaults
    expect_register(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
    expect_register(12'h002, ID_VALUE, 32'hffff_ffff, "ID at byte offset 2");
    expect_register(ADDR_CONTROL, 1, 32'h0000_0001, "CONTROL");
    expect_register(ADDR_VALID_TOKENS, TOKENS, 32'h0000_3fff, "VALID_TOKENS");
    expect_register(ADDR_STATUS, 32'h5, 32'h0000_0007, "STATUS when idle");
    expect_register(ADDR_QUERY_COUNT, 0, 32'hffff_ffff, "QUERY_COUNT");
    expect_register(ADDR_PASS_COUNT, 0, 32'hffff_ffff, "PASS_COUNT");
    expect_register(ADDR_STALL_COUNT, 0, 32'hffff_ffff, "STALL_COUNT");

    // Refuse writes to read-only registers and unmapped addresses
    expect_refused(1'b1, ADDR_ID, 32'h1234_5678, "ID");
    expect_refused(1'b1, ADDR_STATUS, 32'h0, "STATUS");
    expect_refused(1'b1, ADDR_QUERY_COUNT, 32'h55, "QUERY_COUNT");
    expect_refused(1'b1, ADDR_PASS_COUNT, 32'h55, "PASS_COUNT");
    expect_refused(1'b1, ADDR_STALL_COUNT, 32'h55, "STALL_COUNT");
    expect_refused(1'b0, 12'h01C, 32'h0, "unmapped");
    expect_refused(1'b1, 12'h01C, 32'h1, "unmapped");
    expect_refused(1'b0, 12'h800, 32'h0, "unmapped");
    expect_refused(1'b0, 12'hFFC, 32'h0, "unmapped");
    expect_register(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after the refused write");
    expect_register(ADDR_QUERY_COUNT, 0, 32'hffff_ffff, "QUERY_COUNT after the refused write");

    // Refuse N above 8192
    expect_refused(1'b1, ADDR_VALID_TOKENS, 8193, "N above 8192");
    expect_refused(1'b1, ADDR_VALID_TOKENS, 16383, "N above 8192");
    expect_refused(1'b1, ADDR_VALID_TOKENS, 32'h0001_0000, "N above 8192 with bits 13:0 clear");
    expect_register(ADDR_VALID_TOKENS, TOKENS, 32'h0000_3fff, "VALID_TOKENS after refused writes");
    write_register(ADDR_VALID_TOKENS, 2048, "VALID_TOKENS");
    expect_register(12'h00B, 2048, 32'h0000_3fff, "VALID_TOKENS at byte offset 3");
    load_keys();

    // Hold a query back with query_enable
    write_register(ADDR_CONTROL, 0, "CONTROL");
    expect_register(ADDR_CONTROL, 0, 32'h0000_0001, "CONTROL");
    offer_query(0);
    wait_cycles(300);
    if (accepted[0])
      fail("query 0 accepted while query_enable was 0");
    write_register(ADDR_CONTROL, 1, "CONTROL");
    wait_done(0);
    check_counters();
    run_in_turn(1, 1);

    // Read STATUS while a drain waits on index_ready
    ready_mode = READY_LOW;
    offer_query(2);
    wait_accepted(2);
    wait_cycles(600);
    expect_register(ADDR_STATUS, 32'h3, 32'h0000_0003, "STATUS with a query held in its drain");
    ready_mode = READY_HIGH;
    wait_done(2);
    check_counters();
    expect_register(ADDR_STATUS, 32'h5, 32'h0000_0007, "STATUS after the query");
    run_in_turn(3, 3);
  endtask

  // Require stall cycles since the last counter check
  task automatic expect_stalls(input string reason);
    longint earlier;
    earlier = last_stall_count;
    check_counters();
    if (last_stall_count <= earlier)
      fail($sformatf("STALL_COUNT did not rise (%0d) although %s", last_stall_count, reason));
  endtask

  task automatic wait_first_beat(input int query);
    while (first_beat_cycle[query] < 0 && !abandoned[query])
      next_cycle();
  endtask

  // Slice 0 alone, with keys shaped so that passes and the drain meet
  task automatic run_single_slice();
    load_keys();
    write_register(ADDR_VALID_TOKENS, 32'(n_of(0)), "VALID_TOKENS");

    // Offer the second query once the first drains, so that its samples
    // are taken during the first query's refine passes
    offer_query(0);
    wait_first_beat(0);
    $display("bench: query 0 drains from cycle %0d, offering query 1", cycle);
    offer_query(1);
    wait_done(0);
    wait_done(1);
    expect_stalls("the first refine pass writes set A while the drain reads it");

    // Refine entries that were written while the drain held their banks
    offer_query(2);
    wait_done(2);
    check_counters();
  endtask

  // Clear the results of a query so that its case can be offered again
  function automatic void forget_query(input int query);
    foreach (seen_mark[token])
      if (seen_mark[token] == query + 1)
        seen_mark[token] = 0;
    accepted[query] = 1'b0;
    done[query] = 1'b0;
    abandoned[query] = 1'b0;
    accept_cycle[query] = -1;
    first_beat_cycle[query] = -1;
    last_beat_cycle[query] = -1;
    returned[query] = 0;
    must_returned[query] = 0;
  endfunction

  // Sweep the cycle at which a query's sample pass meets the refine passes
  // of the query before it, one cycle further each round
  task automatic run_sample_timing();
    load_keys();
    write_register(ADDR_VALID_TOKENS, 32'(n_of(0)), "VALID_TOKENS");
    for (int delay = 0; delay < SWEEP_ROUNDS; delay++) begin
      forget_query(0);
      forget_query(1);
      offer_query(0);
      wait_accepted(0);

      // Offer the next query a chosen time after the score pass ends, which
      // query_ready shows once it rises again after the handshake
      next_cycle();
      while (query_ready_seen !== 1'b1)
        next_cycle();
      wait_cycles(delay);
      offer_query(1);
      wait_done(0);
      wait_done(1);
      $display("bench: round %0d, query 1 accepted %0d cycles after query 0", delay,
               accept_cycle[1] - accept_cycle[0]);
    end
    check_counters();
  endtask

  // Main sequence
  initial begin : main
    string file;

    // Clear the bench state
    foreach (seen_mark[token])
      seen_mark[token] = 0;
    for (int query = 0; query < MAX_QUERIES; query++) begin
      accepted[query] = 1'b0;
      done[query] = 1'b0;
      abandoned[query] = 1'b0;
      accept_cycle[query] = -1;
      first_beat_cycle[query] = -1;
      last_beat_cycle[query] = -1;
      returned[query] = 0;
      must_returned[query] = 0;
    end

    // Read the cases of this run
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    file = {"tests/cases/", test_name, "_queries.hex"};
    $readmemh(file, query_mem);
    query_total = int'(query_mem[0][15:0]);
    key_set = int'(query_mem[1][15:0]);
    pairs_to_load = int'(query_mem[2][15:0]);
    write_total = int'(query_mem[3][15:0]);
    if (query_total < 1 || query_total > MAX_QUERIES) begin
      fail($sformatf("cannot read %s", file));
      finish_bench();
    end
    $readmemh({"tests/cases/", test_name, "_classes.hex"}, class_mem);
    case (key_set)
      1: $readmemh("tests/cases/keys_ties.hex", key_mem);
      2: $readmemh({"tests/cases/", test_name, "_keys.hex"}, key_mem);
      default: $readmemh("tests/cases/keys_random.hex", key_mem);
    endcase
    if (write_total > 0)
      $readmemh({"tests/cases/", test_name, "_writes.hex"}, write_mem);
    for (int query = 0; query < query_total; query++)
      if (passes_of(query) > MAX_PASSES)
        fail($sformatf("case of query %0d runs %0d passes", query, passes_of(query)));
    $display("bench: run %s, %0d queries, core_clk %0.3f ns", test_name, query_total, core_period_ns);

    // Hold both resets with both clocks running
    #20.0;
    checks_enabled = 1'b1;
    #80.0;
    apb_rst_n = 1'b1;
    #10.3;
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    $display("bench: resets released at cycle %0d", cycle);

    case (test_name)
      "workload": run_workload();
      "back_to_back": run_back_to_back();
      "backpressure": run_backpressure();
      "corner_k": run_in_turn_all();
      "ties": run_in_turn_all();
      "key_order": run_key_order();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "apb_regs": run_apb_regs();
      "single_slice": run_single_slice();
      "sample_timing": run_sample_timing();
      "pivot_samples": run_in_turn_all();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Check nothing is left over
    wait_cycles(20);
    if (outstanding.size() != 0)
      fail($sformatf("%0d queries still outstanding at the end", outstanding.size()));
    if (query_queue.size() != 0 || key_address_queue.size() != 0)
      fail("offers left untaken at the end");
    finish_bench();
  end

endmodule
