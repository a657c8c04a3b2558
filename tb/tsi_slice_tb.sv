// Slice testbench

`timescale 1ns / 1ps

module tsi_slice_tb;

  // Sizes and limits
  localparam int TOKENS = 1024;
  localparam int PAIRS = 512;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int RESULT_TIMEOUT = 3000;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_PASSES = 12;

  // Command codes
  localparam logic [2:0] CODE_SAMPLE = 3'd1;
  localparam logic [2:0] CODE_SCORE = 3'd2;
  localparam logic [2:0] CODE_DECIDE = 3'd3;
  localparam logic [2:0] CODE_REFINE = 3'd4;

  // Result kinds
  localparam logic [1:0] KIND_SAMPLES = 2'd0;
  localparam logic [1:0] KIND_COUNTS = 2'd1;
  localparam logic [1:0] KIND_RANGE = 2'd2;

  // Buckets
  localparam int ABOVE = 0;
  localparam int BETWEEN = 1;
  localparam int BELOW = 2;

  // Entry tags, with the buckets of the last pass at 1 + bucket
  localparam int TAG_NONE = 0;
  localparam int TAG_REFINED = 4;
  localparam int TAG_COMMITTED = 5;
  localparam int TAG_FINAL = 6;

  // Result groups
  localparam int GROUP_NONE = 0;
  localparam int GROUP_SAMPLES = 1;
  localparam int GROUP_PASS = 2;

  // Sequencer states
  localparam int NEXT_NONE = 0;
  localparam int NEXT_SAMPLING = 1;
  localparam int NEXT_SAMPLED = 2;
  localparam int RUN_NONE = 0;
  localparam int RUN_PASS = 1;
  localparam int RUN_DECIDE = 2;
  localparam int RUN_REFINE = 3;
  localparam int RUN_DRAIN = 4;

  // Decision policies
  localparam int POLICY_RULE = 0;
  localparam int POLICY_RANDOM = 1;
  localparam int POLICY_SCRIPT = 2;
  localparam int POLICY_SAMPLE_ONLY = 3;

  // drain_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  // Reset triggers
  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_SAMPLES_BEAT = 1;
  localparam int TRIGGER_PASS_CYCLE = 2;
  localparam int TRIGGER_DRAIN_WORD = 3;

  // Scripted refine pivots at the thirds of the bucket's range, or crossed
  localparam int THIRDS = -1;
  localparam int CROSSED = -2;

  // Scripted final take of every entry, sent as a count above the bucket's
  localparam int TAKE_BEYOND = -2;

  localparam int PIVOT_MAX = 32767;
  localparam int PIVOT_MIN = -32768;

  // One decision of a scripted query
  typedef struct {
    int bucket;
    bit final_decision;
    int take;
    bit expect_stall;
    int edge_entries;
  } step_t;

  // One query as the top would run it in this slice
  typedef struct {
    int count;
    logic [127:0] vector;
    int k;
    int high_rank;
    int low_rank;
    int policy;
    int first_step;
    int step_total;
    int sample_delay;
    bit crossed;
  } plan_t;

  // Clock and reset
  real core_period_ns = 0.889;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  // Slice inputs, driven from flops as in the top
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic key_write = 1'b0;
  logic [8:0] key_pair = '0;
  logic [127:0] broadcast_data = '0;
  logic command_valid = 1'b0;
  logic [2:0] command_code = '0;
  logic [10:0] command_count = '0;
  logic [15:0] command_pivot_low = '0;
  logic [15:0] command_pivot_high = '0;
  logic [1:0] command_bucket = '0;
  logic command_final = 1'b0;
  logic drain_ready = 1'b0;

  // Slice outputs
  wire [1:0] scan_out;
  wire result_valid;
  wire [1:0] result_kind;
  wire [47:0] result_data;
  wire drain_valid;
  wire [3:0] drain_mask;
  wire [39:0] drain_offset;
  wire stall;

  tsi_slice dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .key_write          (key_write),
    .key_pair           (key_pair),
    .broadcast_data     (broadcast_data),
    .command_valid      (command_valid),
    .command_code       (command_code),
    .command_count      (command_count),
    .command_pivot_low  (command_pivot_low),
    .command_pivot_high (command_pivot_high),
    .command_bucket     (command_bucket),
    .command_final      (command_final),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_data        (result_data),
    .drain_valid        (drain_valid),
    .drain_mask         (drain_mask),
    .drain_offset       (drain_offset),
    .drain_ready        (drain_ready),
    .stall              (stall)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  logic [31:0] random_state = 32'h1b87_3593;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int gap_max = 0;
  // The slice ends its query one cycle after its last drain word, and it drops a command that comes in the
  // first cycle after its reset rises. Both spacings default to one cycle, and a run can set them to zero.
  int score_spacing = 1;
  int release_spacing = 1;
  // Cycles from the last RANGE beat to DECIDE, as the top's count sum and decision take them
  int turnaround = 0;
  int burst_left = 0;
  bit burst_ready = 1'b1;

  // Bench state
  longint cycle = 0;
  int error_count = 0;
  int queries_done = 0;
  int queries_abandoned = 0;
  int drained_total = 0;
  int stall_cycles = 0;
  int passes_total = 0;
  int samples_checked = 0;

  // Key store and the vector held by the slice
  logic [63:0] key_model [TOKENS];
  logic [127:0] held_vector = '0;
  int pending_pair [$];
  logic [127:0] pending_data [$];

  // Candidate entries of the running query
  int entry_tag [TOKENS];
  int entry_score [TOKENS];
  int committed_left = 0;
  int final_take = 0;
  int final_taken = 0;
  bit final_sent = 1'b0;

  // Expected result groups
  bit samples_pending = 1'b0;
  logic [47:0] samples_expected [6];
  longint samples_since = 0;
  bit pass_pending = 1'b0;
  logic [47:0] pass_expected [3];
  longint pass_since = 0;
  bit pass_is_refine = 1'b0;
  int group_kind = GROUP_NONE;
  int group_beat = 0;

  // Counts and ranges of the last pass
  int last_count [3];
  int last_min [3];
  int last_max [3];

  // Stall window of the current refine pass
  bit stall_allowed = 1'b0;
  int stall_grace = 0;
  bit stall_expected = 1'b0;
  bit stall_seen = 1'b0;

  // Drain word held while drain_ready is low
  bit drain_held = 1'b0;
  logic [3:0] held_mask = '0;
  logic [39:0] held_offset = '0;

  // Query plans and scripted decisions
  plan_t plans [$];
  step_t steps [$];

  // Next query, sampled and waiting for the running one to drain
  int next_state = NEXT_NONE;
  plan_t next_plan;
  int sample_wait = 0;
  int score_wait = 0;

  // Running query
  int run_state = RUN_NONE;
  plan_t run_plan;
  int run_total = 0;
  int run_committed = 0;
  int run_passes = 0;
  int run_step = 0;
  bit run_scored = 1'b0;
  int run_wait = 0;
  longint run_start = 0;
  int decide_bucket = 0;
  bit decide_final = 1'b0;
  int decide_take = 0;
  int decide_extra = 0;
  bit decide_stall = 1'b0;
  int refine_low = 0;
  int refine_high = 0;

  // Resets
  int reset_left = 0;
  int reset_length = 0;
  int reset_trigger = TRIGGER_NONE;
  int trigger_value = 0;
  int reset_count = 0;
  int reset_edge = 0;
  bit reset_seen_low = 1'b0;
  int key_quiet = 0;

  // Report and stop
  function automatic void finish_bench();
    $display("bench: %s finished at cycle %0d: %0d queries, %0d abandoned, %0d offsets drained, %0d passes, %0d stall cycles, %0d resets, %0d errors",
             test_name, cycle, queries_done, queries_abandoned, drained_total, passes_total, stall_cycles,
             reset_count, error_count);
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

  function automatic int pick(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // Gap before a command, often none
  function automatic int gap();
    if (gap_max == 0 || chance(50))
      return 0;
    return pick(1, gap_max);
  endfunction

  // Reference scores
  function automatic int score_of(input logic [63:0] key, input logic [127:0] vector);
    int sum;
    sum = 0;
    for (int element = 0; element < 16; element++)
      sum += int'($signed(key[4*element +: 4])) * int'($signed(vector[8*element +: 8]));
    return sum;
  endfunction

  function automatic int token_score(input int offset);
    return score_of(key_model[offset], held_vector);
  endfunction

  function automatic int bucket_of(input int score, input int low, input int high);
    if (score > high)
      return ABOVE;
    if (score >= low)
      return BETWEEN;
    return BELOW;
  endfunction

  function automatic string bucket_name(input int bucket);
    case (bucket)
      ABOVE: return "above";
      BETWEEN: return "between";
      default: return "below";
    endcase
  endfunction

  // Pivot at a rank of the scores, counted from the highest
  function automatic int pivot_at(input int count, input logic [127:0] vector, input int rank, input int outside);
    int scores [$];
    if (rank < 0 || rank >= count)
      return outside;

    // Bias the scores to keep them positive, because rsort in the two-state build put negative ones first
    for (int offset = 0; offset < count; offset++)
      scores.push_back(score_of(key_model[offset], vector) + 65536);
    scores.rsort();
    return scores[rank] - 65536;
  endfunction

  // Forget the running and sampled queries
  function automatic void clear_reference();
    for (int offset = 0; offset < TOKENS; offset++)
      entry_tag[offset] = TAG_NONE;
    committed_left = 0;
    final_take = 0;
    final_taken = 0;
    final_sent = 1'b0;
    samples_pending = 1'b0;
    pass_pending = 1'b0;
    group_kind = GROUP_NONE;
    group_beat = 0;
    stall_allowed = 1'b0;
    stall_grace = 0;
    drain_held = 1'b0;
    if (run_state != RUN_NONE)
      queries_abandoned++;
    if (next_state != NEXT_NONE)
      queries_abandoned++;
    run_state = RUN_NONE;
    next_state = NEXT_NONE;
    run_wait = 0;
    sample_wait = release_spacing + 1;
    score_wait = 0;
    stall_expected = 1'b0;
  endfunction

  // Expected passes: counts and ranges of the entries in each bucket
  function automatic void expect_pass(input int low, input int high, input bit refine, input int count);
    int bucket;
    int score;
    for (int b = 0; b < 3; b++) begin
      last_count[b] = 0;
      last_min[b] = PIVOT_MAX;
      last_max[b] = PIVOT_MIN;
    end
    for (int offset = 0; offset < TOKENS; offset++) begin
      if (refine ? (entry_tag[offset] == TAG_REFINED) : (offset < count)) begin
        if (!refine)
          entry_score[offset] = token_score(offset);
        score = entry_score[offset];
        bucket = bucket_of(score, low, high);
        entry_tag[offset] = 1 + bucket;
        last_count[bucket]++;
        if (score < last_min[bucket])
          last_min[bucket] = score;
        if (score > last_max[bucket])
          last_max[bucket] = score;
      end
    end
    pass_expected[0] = {15'd0, 11'(last_count[BELOW]), 11'(last_count[BETWEEN]), 11'(last_count[ABOVE])};
    pass_expected[1] = {16'(last_min[BETWEEN]), 16'(last_max[ABOVE]), 16'(last_min[ABOVE])};
    pass_expected[2] = {16'(last_max[BELOW]), 16'(last_min[BELOW]), 16'(last_max[BETWEEN])};
    pass_pending = 1'b1;
    pass_since = cycle;
    pass_is_refine = refine;
  endfunction

  function automatic void expect_samples(input int count);
    int sample [16];
    for (int j = 0; j < 16; j++)
      sample[j] = (count == 0) ? 0 : token_score((j * count) / 16);
    for (int beat = 0; beat < 5; beat++)
      samples_expected[beat] = {16'(sample[3*beat+2]), 16'(sample[3*beat+1]), 16'(sample[3*beat])};
    samples_expected[5] = {32'd0, 16'(sample[15])};
    samples_pending = 1'b1;
    samples_since = cycle;
  endfunction

  // Commit, refine or take the buckets of the last pass
  function automatic void apply_decision(input int bucket, input bit final_decision, input int take);
    int entry_bucket;
    for (int offset = 0; offset < TOKENS; offset++) begin
      if (entry_tag[offset] >= 1 && entry_tag[offset] <= 3) begin
        entry_bucket = entry_tag[offset] - 1;
        if (entry_bucket < bucket) begin
          entry_tag[offset] = TAG_COMMITTED;
          committed_left++;
        end else if (entry_bucket == bucket) begin
          entry_tag[offset] = final_decision ? TAG_FINAL : TAG_REFINED;
        end else begin
          entry_tag[offset] = TAG_NONE;
        end
      end
    end
    if (final_decision) begin
      final_sent = 1'b1;
      final_take = take;
      final_taken = 0;
    end
  endfunction

  function automatic bit drain_complete();
    return final_sent && committed_left == 0 && final_taken == final_take;
  endfunction

  // Decision rule of the top, for one slice, with a window for the other slices' choices
  function automatic void choose_decision();
    int remaining;
    int bucket;
    int width;
    int stored;
    step_t step;
    decide_stall = 1'b0;
    decide_extra = 0;
    stored = last_count[ABOVE] + last_count[BETWEEN] + last_count[BELOW];

    // Scripted steps
    if (run_plan.policy == POLICY_SCRIPT && run_step < run_plan.step_total) begin
      step = steps[run_plan.first_step + run_step];
      run_step++;
      decide_bucket = step.bucket;
      decide_final = step.final_decision;
      decide_take = (step.take < 0 || step.take > last_count[step.bucket]) ? last_count[step.bucket] : step.take;
      if (step.take == TAKE_BEYOND)
        decide_extra = pick(1, 300);
      decide_stall = step.expect_stall;
      if (step.edge_entries == THIRDS)
        set_refine_pivots(decide_bucket);
      else if (step.edge_entries == CROSSED)
        set_crossed_pivots(decide_bucket);
      else
        set_edge_pivots(decide_bucket, step.edge_entries);
      return;
    end

    // Choices that only the other slices could cause
    if (run_plan.policy == POLICY_RANDOM && chance(35)) begin
      decide_bucket = pick(ABOVE, BELOW);
      if (chance(40) || run_passes >= MAX_PASSES) begin
        decide_final = 1'b1;
        decide_take = pick(0, last_count[decide_bucket]);
      end else begin
        decide_final = 1'b0;
        refine_low = pick(last_min[decide_bucket] - 3, last_max[decide_bucket] + 3);
        refine_high = pick(refine_low - 1, last_max[decide_bucket] + 3);
        if (last_count[decide_bucket] == 0) begin
          refine_low = pick(-200, 200);
          refine_high = refine_low + pick(-1, 100);
        end
      end
      return;
    end

    // An empty region ends the query
    if (stored == 0) begin
      decide_bucket = pick(ABOVE, BELOW);
      decide_final = 1'b1;
      decide_take = 0;
      return;
    end

    // The top's rule with this slice alone
    remaining = run_total - run_committed;
    if (remaining < 0)
      remaining = 0;
    if (run_plan.policy == POLICY_RANDOM && remaining == 0)
      remaining = 1;
    if (remaining > stored)
      remaining = stored;
    if (last_count[ABOVE] >= remaining) begin
      bucket = ABOVE;
    end else if (last_count[ABOVE] + last_count[BETWEEN] >= remaining) begin
      bucket = BETWEEN;
      remaining -= last_count[ABOVE];
    end else begin
      bucket = BELOW;
      remaining -= last_count[ABOVE] + last_count[BETWEEN];
    end
    decide_bucket = bucket;
    if (last_count[bucket] == remaining || last_min[bucket] == last_max[bucket] || run_passes >= MAX_PASSES) begin
      decide_final = 1'b1;
      decide_take = (remaining > last_count[bucket]) ? last_count[bucket] : remaining;
    end else begin
      decide_final = 1'b0;
      width = last_max[bucket] - last_min[bucket] + 1;
      refine_low = last_min[bucket] + width / 3;
      refine_high = last_min[bucket] + (2 * width) / 3 - 1;
    end
  endfunction

  // Refine pivots that leave a few entries above and below, and the rest in between
  function automatic void set_edge_pivots(input int bucket, input int entries);
    int scores [$];

    // Bias the scores as in pivot_at
    for (int offset = 0; offset < TOKENS; offset++)
      if (entry_tag[offset] == 1 + bucket)
        scores.push_back(entry_score[offset] + 65536);
    scores.rsort();
    if (scores.size() <= 2 * entries + 1) begin
      set_refine_pivots(bucket);
      return;
    end
    refine_high = scores[entries] - 65536;
    refine_low = scores[scores.size() - 1 - entries] - 65536;
  endfunction

  // Refine pivots with L above H, so that the middle third scores above H and below L
  function automatic void set_crossed_pivots(input int bucket);
    int width;
    set_refine_pivots(bucket);
    if (last_count[bucket] == 0 || last_min[bucket] == last_max[bucket])
      return;
    width = last_max[bucket] - last_min[bucket] + 1;
    refine_high = last_min[bucket] + width / 3;
    refine_low = last_min[bucket] + (2 * width) / 3 + 1;
  endfunction

  // Refine pivots at the thirds of one bucket's range
  function automatic void set_refine_pivots(input int bucket);
    int width;
    if (last_count[bucket] == 0 || last_min[bucket] == last_max[bucket]) begin
      refine_low = (last_count[bucket] == 0) ? 0 : last_min[bucket];
      refine_high = refine_low;
      return;
    end
    width = last_max[bucket] - last_min[bucket] + 1;
    refine_low = last_min[bucket] + width / 3;
    refine_high = last_min[bucket] + (2 * width) / 3 - 1;
  endfunction

  // Command drivers
  task automatic drive_command(input logic [2:0] code, input int count, input int low, input int high,
                               input int bucket, input bit final_decision);
    command_valid <= 1'b1;
    command_code <= code;
    command_count <= 11'(count);
    command_pivot_low <= 16'(low);
    command_pivot_high <= 16'(high);
    command_bucket <= 2'(bucket);
    command_final <= final_decision;
  endtask

  task automatic issue_sample();
    next_plan = plans.pop_front();
    next_state = NEXT_SAMPLING;
    held_vector = next_plan.vector;
    broadcast_data <= next_plan.vector;
    drive_command(CODE_SAMPLE, next_plan.count, 0, 0, 0, 1'b0);
    expect_samples(next_plan.count);
    $display("bench: cycle %0d: SAMPLE of %0d tokens", cycle, next_plan.count);
  endtask

  task automatic issue_score();
    int low;
    int high;
    run_plan = next_plan;
    next_state = NEXT_NONE;
    run_state = RUN_PASS;
    run_total = (run_plan.k < run_plan.count) ? run_plan.k : run_plan.count;
    run_committed = 0;
    run_passes = 1;
    run_step = 0;
    run_scored = 1'b0;
    run_start = cycle;
    passes_total++;
    for (int offset = 0; offset < TOKENS; offset++)
      entry_tag[offset] = TAG_NONE;
    committed_left = 0;
    final_sent = 1'b0;
    final_take = 0;
    final_taken = 0;
    high = pivot_at(run_plan.count, run_plan.vector, run_plan.high_rank, PIVOT_MAX);
    low = pivot_at(run_plan.count, run_plan.vector, run_plan.low_rank, PIVOT_MIN);
    if (low > high + 1 && !run_plan.crossed)
      low = high + 1;
    drive_command(CODE_SCORE, run_plan.count, low, high, 0, 1'b0);
    expect_pass(low, high, 1'b0, run_plan.count);
    stall_allowed = 1'b0;
    $display("bench: cycle %0d: SCORE of %0d tokens, pivots %0d and %0d, counts %0d %0d %0d", cycle,
             run_plan.count, low, high, last_count[ABOVE], last_count[BETWEEN], last_count[BELOW]);
  endtask

  task automatic issue_decide();
    drive_command(CODE_DECIDE, decide_take + decide_extra, 0, 0, decide_bucket, decide_final);
    if (decide_bucket > ABOVE)
      run_committed += last_count[ABOVE];
    if (decide_bucket > BETWEEN)
      run_committed += last_count[BETWEEN];
    apply_decision(decide_bucket, decide_final, decide_take);
    $display("bench: cycle %0d: DECIDE %s%s, take %0d, %0d committed entries to drain", cycle,
             bucket_name(decide_bucket), decide_final ? " final" : "", decide_final ? decide_take + decide_extra : 0,
             committed_left);
    if (decide_final) begin
      run_state = RUN_DRAIN;
    end else begin
      run_state = RUN_REFINE;
      run_wait = gap();
    end
  endtask

  task automatic issue_refine();
    drive_command(CODE_REFINE, 0, refine_low, refine_high, 0, 1'b0);
    expect_pass(refine_low, refine_high, 1'b1, 0);
    run_state = RUN_PASS;
    run_passes++;
    passes_total++;
    stall_allowed = 1'b1;
    stall_expected = decide_stall;
    stall_seen = 1'b0;
    $display("bench: cycle %0d: REFINE, pivots %0d and %0d, counts %0d %0d %0d", cycle, refine_low,
             refine_high, last_count[ABOVE], last_count[BETWEEN], last_count[BELOW]);
  endtask

  task automatic issue_key_write();
    int pair;
    logic [127:0] data;
    pair = pending_pair.pop_front();
    data = pending_data.pop_front();
    key_model[2*pair] = data[63:0];
    key_model[2*pair+1] = data[127:64];
    key_write <= 1'b1;
    key_pair <= 9'(pair);
    broadcast_data <= data;
  endtask

  // Clock from the period given by the run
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

  // Check outputs, then drive the inputs for the next edge
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle == longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: %0d cycles (next query state %0d, running query state %0d)", cycle,
                     next_state, run_state));
      finish_bench();
    end

    // Count down the waits set at earlier edges
    if (run_wait > 0)
      run_wait--;
    if (sample_wait > 0)
      sample_wait--;
    if (score_wait > 0)
      score_wait--;
    if (key_quiet > 0)
      key_quiet--;

    check_outputs();
    drive_inputs();
  end

  // Output checks at the edge, on the values the slice held before it
  task automatic check_outputs();
    bit in_reset;
    bit settling;
    in_reset = core_rst_n !== 1'b1;
    settling = in_reset || reset_seen_low;
    if (in_reset)
      reset_edge++;
    reset_seen_low = in_reset;

    // Outputs stay quiet once the reset has acted
    if (settling) begin
      if (reset_edge >= 3 && (result_valid !== 1'b0 || drain_valid !== 1'b0 || stall !== 1'b0))
        fail($sformatf("output active %0d cycles into the reset: result_valid %b drain_valid %b stall %b",
                       reset_edge, result_valid, drain_valid, stall));
      return;
    end
    reset_edge = 0;

    if ($isunknown({result_valid, drain_valid, stall}))
      fail($sformatf("unknown control output: result_valid %b drain_valid %b stall %b", result_valid,
                     drain_valid, stall));
    check_result();
    check_drain();
    check_stall();

    // Timeouts
    if (samples_pending && cycle - samples_since > RESULT_TIMEOUT) begin
      fail($sformatf("no SAMPLES group within %0d cycles of SAMPLE", RESULT_TIMEOUT));
      samples_pending = 1'b0;
    end
    if (pass_pending && cycle - pass_since > RESULT_TIMEOUT) begin
      fail($sformatf("no COUNTS and RANGE group within %0d cycles of the pass command", RESULT_TIMEOUT));
      finish_bench();
    end
  endtask

  task automatic check_result();
    logic [47:0] expected;
    logic [1:0] kind;
    if (result_valid !== 1'b1) begin
      if (group_kind != GROUP_NONE)
        fail($sformatf("result group broken off after %0d beats", group_beat));
      group_kind = GROUP_NONE;
      return;
    end

    // Open a group
    if (group_kind == GROUP_NONE) begin
      group_beat = 0;
      if (result_kind == KIND_COUNTS && pass_pending) begin
        group_kind = GROUP_PASS;
      end else if (result_kind == KIND_SAMPLES && samples_pending) begin
        group_kind = GROUP_SAMPLES;
      end else begin
        fail($sformatf("unexpected result beat, kind %0d data %012h (pass pending %b, samples pending %b)",
                       result_kind, result_data, pass_pending, samples_pending));
        return;
      end
    end

    // Compare the beat
    if (group_kind == GROUP_PASS) begin
      expected = pass_expected[group_beat];
      kind = (group_beat == 0) ? KIND_COUNTS : KIND_RANGE;
    end else begin
      expected = samples_expected[group_beat];
      kind = KIND_SAMPLES;
    end
    if (result_kind !== kind || result_data !== expected)
      fail($sformatf("%s beat %0d: kind %0d data %012h, expected kind %0d data %012h", group_name(),
                     group_beat, result_kind, result_data, kind, expected));
    group_beat++;

    // Close the group
    if (group_kind == GROUP_PASS && group_beat == 3) begin
      group_kind = GROUP_NONE;
      pass_pending = 1'b0;
      pass_done();
    end else if (group_kind == GROUP_SAMPLES && group_beat == 6) begin
      group_kind = GROUP_NONE;
      samples_pending = 1'b0;
      if (next_state == NEXT_SAMPLING && next_plan.policy == POLICY_SAMPLE_ONLY) begin
        next_state = NEXT_NONE;
        sample_wait = gap();
        samples_checked++;
      end else if (next_state == NEXT_SAMPLING) begin
        next_state = NEXT_SAMPLED;
        score_wait = gap();
      end
    end

    // Reset in the middle of a samples group
    if (reset_trigger == TRIGGER_SAMPLES_BEAT && group_kind == GROUP_SAMPLES && group_beat == trigger_value)
      start_reset();
  endtask

  function automatic string group_name();
    if (group_kind == GROUP_PASS)
      return "pass result";
    return "SAMPLES";
  endfunction

  task automatic pass_done();
    if (stall_expected && !stall_seen)
      fail("refine pass wrote a set that the drain was reading, and stall never rose");
    stall_expected = 1'b0;
    stall_allowed = 1'b0;
    stall_grace = 2;
    if (!pass_is_refine)
      run_scored = 1'b1;
    if (!pass_is_refine && next_state == NEXT_NONE)
      sample_wait = (run_plan.sample_delay >= 0) ? run_plan.sample_delay : gap();
    choose_decision();
    run_state = RUN_DECIDE;
    run_wait = turnaround + gap();
  endtask

  task automatic check_drain();
    int offset;
    bit ready;
    ready = drain_ready;

    // A refused word stays on the port
    if (drain_held) begin
      if (drain_valid !== 1'b1)
        fail("drain_valid fell while drain_ready was low");
      else if (drain_mask !== held_mask)
        fail($sformatf("drain_mask changed from %b to %b while drain_ready was low", held_mask, drain_mask));
      else
        for (int lane = 0; lane < 4; lane++)
          if (held_mask[lane] && drain_offset[10*lane +: 10] !== held_offset[10*lane +: 10])
            fail($sformatf("drain offset %0d changed while drain_ready was low", lane));
    end
    drain_held = drain_valid === 1'b1 && !ready;
    held_mask = drain_mask;
    held_offset = drain_offset;
    if (drain_valid !== 1'b1 || !ready)
      return;

    // Each offset belongs to a committed region or the final take
    for (int lane = 0; lane < 4; lane++) begin
      if (drain_mask[lane]) begin
        offset = int'(drain_offset[10*lane +: 10]);
        drained_total++;
        if (entry_tag[offset] == TAG_COMMITTED) begin
          entry_tag[offset] = TAG_NONE;
          committed_left--;
        end else if (entry_tag[offset] == TAG_FINAL) begin
          if (committed_left > 0)
            fail($sformatf("offset %0d of the final region drained before %0d committed entries", offset,
                           committed_left));
          if (final_taken >= final_take)
            fail($sformatf("offset %0d drained beyond the take of %0d", offset, final_take));
          entry_tag[offset] = TAG_NONE;
          final_taken++;
        end else begin
          fail($sformatf("offset %0d drained, but it is not committed (tag %0d)", offset, entry_tag[offset]));
        end
      end
    end

    if (run_state == RUN_DRAIN && drain_complete())
      query_done();

    // Reset after a chosen number of drain words
    if (reset_trigger == TRIGGER_DRAIN_WORD) begin
      trigger_value--;
      if (trigger_value <= 0)
        start_reset();
    end
  endtask

  task automatic check_stall();
    if (stall !== 1'b1) begin
      if (stall_grace > 0)
        stall_grace--;
      return;
    end
    stall_cycles++;
    stall_seen = 1'b1;
    if (!stall_allowed && stall_grace == 0)
      fail(pass_pending ? "stall in a score pass" : "stall while no pass is running");
    if (stall_grace > 0)
      stall_grace--;
  endtask

  task automatic query_done();
    queries_done++;
    run_state = RUN_NONE;
    score_wait = score_spacing + gap();
    $display("bench: cycle %0d: query of %0d tokens done after %0d passes, %0d cycles from SCORE", cycle,
             run_plan.count, run_passes, cycle - run_start);
  endtask

  task automatic start_reset();
    reset_left = reset_length;
    reset_trigger = TRIGGER_NONE;
  endtask

  // Inputs for the next edge, at most one command
  task automatic drive_inputs();
    command_valid <= 1'b0;
    key_write <= 1'b0;
    drive_ready();

    // Reset
    if (reset_trigger == TRIGGER_PASS_CYCLE && pass_pending && cycle - pass_since >= trigger_value)
      start_reset();
    if (reset_left > 0) begin
      if (core_rst_n === 1'b1) begin
        reset_count++;
        $display("bench: cycle %0d: reset for %0d cycles (next query state %0d, running query state %0d)",
                 cycle, reset_length, next_state, run_state);
      end
      core_rst_n <= 1'b0;
      reset_left--;
      clear_reference();
      key_quiet = 3;
      return;
    end
    core_rst_n <= 1'b1;

    if (run_state == RUN_DRAIN && drain_complete())
      query_done();

    // Commands
    if (run_state == RUN_NONE && next_state == NEXT_SAMPLED && score_wait == 0)
      issue_score();
    else if (run_state == RUN_DECIDE && run_wait == 0)
      issue_decide();
    else if (run_state == RUN_REFINE && run_wait == 0)
      issue_refine();
    else if (next_state == NEXT_NONE && plans.size() > 0 && sample_wait == 0
             && (run_state == RUN_NONE || run_scored))
      issue_sample();

    // Key writes, kept away from sample and score passes
    if (pending_pair.size() > 0 && key_quiet == 0 && next_state != NEXT_SAMPLING
        && !(run_state == RUN_PASS && !pass_is_refine) && reset_trigger == TRIGGER_NONE)
      issue_key_write();
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_RANDOM: drain_ready <= chance(ready_percent);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left = burst_ready ? pick(1, 12) : pick(5, 60);
        end
        burst_left--;
        drain_ready <= burst_ready && chance(ready_percent);
      end
      default: drain_ready <= 1'b1;
    endcase
  endtask

  // Scenario helpers
  function automatic logic [127:0] random_vector();
    logic [127:0] vector;
    for (int word = 0; word < 4; word++)
      vector[32*word +: 32] = next_random();
    return vector;
  endfunction

  function automatic logic [63:0] random_key();
    logic [63:0] key;
    key[31:0] = next_random();
    key[63:32] = next_random();
    return key;
  endfunction

  function automatic void write_pair(input int pair, input logic [127:0] data);
    pending_pair.push_back(pair);
    pending_data.push_back(data);
  endfunction

  function automatic void write_random_pair();
    int pair;
    logic [127:0] data;
    pair = pick(0, PAIRS - 1);
    data[63:0] = random_key();
    data[127:64] = random_key();
    write_pair(pair, data);
  endfunction

  function automatic void add_plan(input int count, input int k, input int high_rank, input int low_rank,
                                   input int policy);
    plan_t plan;
    plan.count = count;
    plan.vector = random_vector();
    plan.k = k;
    plan.high_rank = high_rank;
    plan.low_rank = low_rank;
    plan.policy = policy;
    plan.first_step = steps.size();
    plan.step_total = 0;
    plan.sample_delay = -1;
    plan.crossed = 1'b0;
    plans.push_back(plan);
  endfunction

  // Plan with k and the pivot ranks drawn in turn from their ranges
  function automatic void add_drawn_plan(input int count, input int k_low, input int k_high, input int high_low,
                                         input int high_high, input int low_low, input int low_high,
                                         input int policy);
    int k;
    int high_rank;
    int low_rank;
    k = pick(k_low, k_high);
    high_rank = pick(high_low, high_high);
    low_rank = pick(low_low, low_high);
    add_plan(count, k, high_rank, low_rank, policy);
  endfunction

  function automatic void add_step(input int bucket, input bit final_decision, input int take, input bit expect_stall,
                                   input int edge_entries = THIRDS);
    step_t step;
    step.edge_entries = edge_entries;
    step.bucket = bucket;
    step.final_decision = final_decision;
    step.take = take;
    step.expect_stall = expect_stall;
    steps.push_back(step);
    plans[plans.size() - 1].step_total++;
  endfunction

  task automatic next_cycle();
    @(posedge core_clk);
    #0.01;
  endtask

  task automatic wait_idle();
    longint start;
    start = cycle;
    while (plans.size() > 0 || next_state != NEXT_NONE || run_state != RUN_NONE || pending_pair.size() > 0
           || reset_left > 0 || samples_pending) begin
      next_cycle();
      if (cycle - start > 60000) begin
        fail("scenario did not finish");
        finish_bench();
      end
    end
  endtask

  task automatic load_keys(input int pattern);
    logic [63:0] low_key;
    logic [63:0] high_key;
    for (int pair = 0; pair < PAIRS; pair++) begin
      low_key = random_key();
      high_key = random_key();
      if (pattern == 1) begin
        low_key = {60'd0, 4'(pick(-2, 2))};
        high_key = {60'd0, 4'(pick(-2, 2))};
      end
      write_pair(pair, {high_key, low_key});
    end
    wait_idle();
    $display("bench: %0d key pairs written by cycle %0d", PAIRS, cycle);
  endtask

  task automatic reset_slice(input int length);
    reset_length = length;
    reset_left = length;
    next_cycle();
    while (reset_left > 0)
      next_cycle();
  endtask

  // Random queries, decisions and key writes, as other slices could make the top choose them
  task automatic run_random(input int queries);
    int count;
    int k;
    int high_rank;
    int low_rank;
    load_keys(0);
    for (int query = 0; query < queries; query++) begin
      case (pick(0, 5))
        0, 1: count = TOKENS;
        2: count = pick(1, TOKENS);
        3: count = pick(1, 40);
        4: count = pick(900, TOKENS);
        default: count = pick(200, 700);
      endcase
      k = pick(1, count + 20);
      high_rank = chance(15) ? -1 : pick(0, count / 2);
      low_rank = chance(15) ? -1 : high_rank + pick(0, count / 3);
      add_plan(count, k, high_rank, low_rank, chance(50) ? POLICY_RULE : POLICY_RANDOM);
    end

    // Sprinkle key writes over the queries
    while (plans.size() > 0 || next_state != NEXT_NONE || run_state != RUN_NONE) begin
      next_cycle();
      if (chance(3))
        write_random_pair();
    end
    wait_idle();
  endtask

  // Decisions right after the results, while the drain keeps the destination set busy
  task automatic run_early_decide();
    ready_mode = READY_HIGH;
    gap_max = 0;
    load_keys(0);

    // Refine passes with a few entries above and below during a long drain, then read those at once
    for (int round = 0; round < 2; round++) begin
      for (int second = ABOVE; second <= BELOW; second += 2) begin
        add_plan(TOKENS, 0, 700, 820, POLICY_SCRIPT);
        add_step(BETWEEN, 1'b0, -1, 1'b1, 2 + round);
        add_step(second, 1'b0, -1, 1'b0);
        add_step(ABOVE, 1'b1, -1, 1'b0);
        add_plan(TOKENS, 0, 700, 820, POLICY_SCRIPT);
        add_step(BETWEEN, 1'b0, -1, 1'b1, 2 + round);
        add_step(second, 1'b1, -1, 1'b0);
      end
    end

    // Refine the refine pass's above region at once
    add_plan(TOKENS, 0, 700, 820, POLICY_SCRIPT);
    add_step(BETWEEN, 1'b0, -1, 1'b1);
    add_step(ABOVE, 1'b0, -1, 1'b0);
    add_step(BETWEEN, 1'b1, -1, 1'b0);

    // Drain it at once
    add_plan(TOKENS, 0, 650, 760, POLICY_SCRIPT);
    add_step(BETWEEN, 1'b0, -1, 1'b1);
    add_step(ABOVE, 1'b1, -1, 1'b0);

    // Refine its below region
    add_plan(TOKENS, 0, 600, 720, POLICY_SCRIPT);
    add_step(BETWEEN, 1'b0, -1, 1'b1);
    add_step(BELOW, 1'b0, -1, 1'b0);
    add_step(ABOVE, 1'b1, -1, 1'b0);

    // Refine between twice, then take a few
    add_plan(TOKENS, 0, 720, 900, POLICY_SCRIPT);
    add_step(BETWEEN, 1'b0, -1, 1'b1);
    add_step(BETWEEN, 1'b0, -1, 1'b0);
    add_step(BETWEEN, 1'b1, 5, 1'b0);

    // Drain the refine pass's below region
    add_plan(TOKENS, 0, 500, 640, POLICY_SCRIPT);
    add_step(BETWEEN, 1'b0, -1, 1'b1);
    add_step(BELOW, 1'b1, -1, 1'b0);
    wait_idle();

    // Refine passes at the thirds during a long drain, then commit between and refine below at once
    for (int query = 0; query < 60; query++) begin
      add_drawn_plan(TOKENS, 0, 0, 600, 720, 800, 1000, POLICY_SCRIPT);
      add_step(BETWEEN, 1'b0, -1, 1'b1);
      add_step(BELOW, 1'b0, -1, 1'b0);
      add_step(pick(ABOVE, BELOW), 1'b1, -1, 1'b0);
    end
    wait_idle();

    // The top's rule with decisions as early as possible
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int query = 0; query < 4; query++)
      add_drawn_plan(TOKENS, 200, 900, 100, 300, 400, 700, POLICY_RULE);
    wait_idle();
  endtask

  // Final regions of more than 64 entries, with the next SCORE right after the last drain word
  task automatic run_final_drain();
    int high_rank;
    ready_mode = READY_HIGH;
    gap_max = 0;
    load_keys(0);
    for (int round = 0; round < 2; round++) begin
      add_plan(TOKENS, 0, 300, -1, POLICY_SCRIPT);
      add_step(BETWEEN, 1'b1, -1, 1'b0);
      add_plan(TOKENS, 0, 100, 180, POLICY_SCRIPT);
      add_step(BETWEEN, 1'b1, -1, 1'b0);
      add_plan(TOKENS, 0, 100, 200, POLICY_SCRIPT);
      add_step(BETWEEN, 1'b1, 70, 1'b0);
      add_plan(TOKENS, 0, 800, 900, POLICY_SCRIPT);
      add_step(BELOW, 1'b1, -1, 1'b0);
      add_plan(TOKENS, 0, 800, 880, POLICY_SCRIPT);
      add_step(BELOW, 1'b1, 100, 1'b0);
      add_plan(TOKENS, 0, 90, 300, POLICY_SCRIPT);
      add_step(ABOVE, 1'b1, -1, 1'b0);
      add_plan(TOKENS, 0, 120, 400, POLICY_SCRIPT);
      add_step(ABOVE, 1'b1, 77, 1'b0);
      add_plan(TOKENS, 0, 300, 500, POLICY_SCRIPT);
      add_step(BETWEEN, 1'b0, -1, 1'b0);
      add_step(BETWEEN, 1'b1, -1, 1'b0);
      add_plan(TOKENS, 0, 200, 700, POLICY_SCRIPT);
      add_step(BELOW, 1'b0, -1, 1'b0);
      add_step(BELOW, 1'b1, -1, 1'b0);
      add_plan(600, 0, 150, 250, POLICY_SCRIPT);
      add_step(BETWEEN, 1'b1, -1, 1'b0);
      wait_idle();
      ready_mode = READY_RANDOM;
      ready_percent = 75;
    end

    // Every region size from 60 to 140 entries, in above and in between
    ready_mode = READY_HIGH;
    for (int size = 60; size <= 140; size++) begin
      add_plan(TOKENS, 0, size, size + pick(50, 300), POLICY_SCRIPT);
      add_step(ABOVE, 1'b1, -1, 1'b0);
      add_plan(TOKENS, 0, pick(10, 400), -1, POLICY_SCRIPT);
      add_step(BETWEEN, 1'b1, size, 1'b0);
    end
    wait_idle();

    // Take counts above the region, which drain every valid entry and then end the query
    for (int size = 60; size <= 140; size++) begin
      high_rank = pick(10, 300);
      add_plan(TOKENS, 0, high_rank, high_rank + size, POLICY_SCRIPT);
      add_step(BETWEEN, 1'b1, TAKE_BEYOND, 1'b0);
    end
    wait_idle();
  endtask

  // Resets of one to three cycles inside a samples group, a pass and a drain
  task automatic run_short_reset();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gap_max = 2;
    load_keys(0);

    // Inside a samples group, then SAMPLE in the first cycle after it
    for (int beat = 1; beat <= 5; beat++) begin
      for (int length = 1; length <= 3; length++) begin
        reset_length = length;
        trigger_value = beat;
        reset_trigger = TRIGGER_SAMPLES_BEAT;
        add_plan(TOKENS, 300, 250, 350, POLICY_RULE);
        add_drawn_plan(pick(1, TOKENS), 1, 400, 0, 100, 100, 400, POLICY_RULE);
        wait_idle();
      end
    end

    // Inside a pass
    for (int round = 0; round < 4; round++) begin
      reset_length = (round == 3) ? 16 : pick(1, 3);
      trigger_value = pick(1, 260);
      reset_trigger = TRIGGER_PASS_CYCLE;
      add_drawn_plan(TOKENS, 100, 500, 50, 200, 300, 600, POLICY_RULE);
      add_drawn_plan(TOKENS, 100, 500, 50, 200, 300, 600, POLICY_RULE);
      wait_idle();
    end

    // Inside a drain
    for (int round = 0; round < 4; round++) begin
      reset_length = (round == 3) ? 16 : pick(1, 3);
      trigger_value = pick(1, 60);
      reset_trigger = TRIGGER_DRAIN_WORD;
      add_drawn_plan(TOKENS, 300, 600, 50, 200, 300, 600, POLICY_RULE);
      add_drawn_plan(TOKENS, 100, 500, 50, 200, 300, 600, POLICY_RULE);
      wait_idle();
    end
    if (reset_trigger != TRIGGER_NONE)
      fail("a planned reset never fired");
  endtask

  // Few distinct scores, so that the k-th score is tied in every bucket
  task automatic run_ties();
    int k;
    int count;
    int high_rank;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    gap_max = 3;
    load_keys(1);
    for (int query = 0; query < 12; query++) begin
      count = chance(50) ? TOKENS : pick(500, TOKENS);
      k = (query % 4 == 3) ? count + pick(0, 50) : pick(1, count);
      high_rank = k - pick(0, 40) - 1;
      add_plan(count, k, high_rank, k + pick(0, 40), POLICY_RULE);
    end
    add_plan(TOKENS, 300, -1, -1, POLICY_RANDOM);
    add_plan(TOKENS, 300, 100, -1, POLICY_RANDOM);
    wait_idle();
  endtask

  // The next SAMPLE at every delay after a score pass, so that its samples meet the end of a short refine pass
  task automatic run_sample_timing();
    ready_mode = READY_HIGH;
    gap_max = 0;
    load_keys(0);
    for (int delay = 0; delay < 48; delay++) begin
      add_plan(64, pick(1, 8), 4, 40, POLICY_RULE);
      plans[plans.size() - 1].sample_delay = delay;
    end
    add_plan(64, 1, 4, 40, POLICY_RULE);
    wait_idle();
  endtask

  // Token counts at the edges, including none
  task automatic run_corner_count();
    int counts [14] = '{0, 1, 2, 3, 15, 16, 17, 63, 64, 65, 255, 1000, 1023, 1024};
    int k;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    gap_max = 2;
    load_keys(0);
    // Samples alone at every count
    for (int count = 0; count <= TOKENS; count++)
      add_plan(count, 0, -1, -1, POLICY_SAMPLE_ONLY);
    wait_idle();
    $display("bench: %0d sample passes checked by cycle %0d", samples_checked, cycle);

    foreach (counts[index]) begin
      k = pick(1, counts[index] + 2);
      add_plan(counts[index], k, k - 6, k + 5, POLICY_RULE);
      add_plan(counts[index], counts[index], -1, -1, POLICY_RULE);
    end
    wait_idle();

    // Pivots with L above H, where a score above H counts above even when it is below L
    for (int query = 0; query < 4; query++) begin
      add_drawn_plan(TOKENS, 100, 600, 200, 500, 20, 150, POLICY_RULE);
      plans[plans.size() - 1].crossed = 1'b1;
      add_drawn_plan(TOKENS, 0, 0, 200, 500, 20, 150, POLICY_SCRIPT);
      plans[plans.size() - 1].crossed = 1'b1;
      add_step(ABOVE, 1'b0, -1, 1'b0, CROSSED);
      add_step(BELOW, 1'b1, pick(1, 60), 1'b0);
      add_drawn_plan(TOKENS, 0, 0, 100, 300, 400, 700, POLICY_SCRIPT);
      add_step(BELOW, 1'b0, -1, 1'b0, CROSSED);
      add_step(ABOVE, 1'b0, -1, 1'b0, CROSSED);
      add_step(ABOVE, 1'b1, -1, 1'b0);
    end
    wait_idle();
  endtask

  // Sustained queries as the top's workload gives them to one slice. With k = 2,048 over 8,192 tokens each
  // slice returns about 256 indices, and the pivots lie 14 samples of 128 on either side of that rank.
  // The drain arbiter serves two of the eight slices a cycle, and each decision comes back after the
  // 8-cycle turnaround.
  task automatic run_workload();
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    gap_max = 0;
    turnaround = 8;
    load_keys(0);
    for (int query = 0; query < 8; query++)
      add_drawn_plan(TOKENS, 256, 256, 120, 170, 340, 400, POLICY_RULE);
    wait_idle();
  endtask

  // Long stretches of drain_ready low
  task automatic run_backpressure();
    int k;
    int high_rank;
    ready_mode = READY_BURSTS;
    ready_percent = 70;
    gap_max = 4;
    load_keys(0);
    for (int query = 0; query < 8; query++) begin
      k = pick(50, 900);
      high_rank = k - pick(20, 200);
      add_plan(TOKENS, k, high_rank, k + pick(20, 200), (query % 2 == 0) ? POLICY_RULE : POLICY_RANDOM);
    end
    wait_idle();
  endtask

  // Scenario of the run
  initial begin : scenario
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("score_spacing=%d", score_spacing))
      score_spacing = 1;
    if (!$value$plusargs("release_spacing=%d", release_spacing))
      release_spacing = 1;
    random_state = 32'h1b87_3593 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    for (int offset = 0; offset < TOKENS; offset++) begin
      key_model[offset] = '0;
      entry_tag[offset] = TAG_NONE;
      entry_score[offset] = 0;
    end
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    gap_max = 5;
    $display("bench: run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);

    // Hold the reset for 16 cycles
    reset_slice(16);
    $display("bench: reset released at cycle %0d", cycle);

    case (test_name)
      "workload": run_workload();
      "random": run_random(30);
      "early_decide": run_early_decide();
      "final_drain": run_final_drain();
      "short_reset": run_short_reset();
      "ties": run_ties();
      "corner_count": run_corner_count();
      "sample_timing": run_sample_timing();
      "backpressure": run_backpressure();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Let stray outputs show
    repeat (40)
      next_cycle();
    if (drain_valid === 1'b1 || result_valid === 1'b1)
      fail("output still active after the last query");
    finish_bench();
  end

endmodule
