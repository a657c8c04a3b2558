// Query sequencer and command issue

module tsi_sequencer (
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire         core_ready,
  input  wire         query_enable,
  input  wire [13:0]  valid_tokens,
  input  wire         query_accept,
  input  wire [127:0] query_vector,
  input  wire [13:0]  query_k,
  input  wire [7:0]   query_head,
  output wire         query_open,
  input  wire         query_offered,
  output wire         query_waiting,
  output wire         sample_accept,
  input  wire         key_offer_valid,
  input  wire [127:0] key_offer_data,
  input  wire [11:0]  key_offer_address,
  output wire         key_offer_taken,
  input  wire         key_fifo_empty,
  input  wire         key_untagged_pending,
  output reg          hold_active,
  output wire         pivot_start,
  output wire [13:0]  next_tokens_out,
  input  wire         pivot_done,
  input  wire [15:0]  pivot_low,
  input  wire [15:0]  pivot_high,
  output reg          run_start,
  output reg  [13:0]  run_total,
  output reg  [7:0]   run_head,
  input  wire         pass_complete,
  input  wire         decide_valid,
  input  wire [1:0]   decide_bucket,
  input  wire         decide_final,
  input  wire [87:0]  decide_take,
  input  wire         refine_valid,
  input  wire [15:0]  refine_low,
  input  wire [15:0]  refine_high,
  input  wire         drain_complete,
  output wire         query_active,
  output wire         pass_started,
  output reg          broadcast_key_valid,
  output reg  [2:0]   broadcast_key_slice,
  output reg  [8:0]   broadcast_key_pair,
  output reg  [127:0] broadcast_data,
  output reg          broadcast_command_valid,
  output reg  [2:0]   broadcast_command_code,
  output reg  [87:0]  broadcast_command_count,
  output reg  [15:0]  broadcast_pivot_low,
  output reg  [15:0]  broadcast_pivot_high,
  output reg  [1:0]   broadcast_bucket,
  output reg          broadcast_final
);

  localparam [2:0] CODE_SAMPLE = 3'd1;
  localparam [2:0] CODE_SCORE = 3'd2;
  localparam [2:0] CODE_DECIDE = 3'd3;
  localparam [2:0] CODE_REFINE = 3'd4;

  localparam [1:0] NEXT_EMPTY = 2'd0;
  localparam [1:0] NEXT_SAMPLE = 2'd1;
  localparam [1:0] NEXT_PIVOT = 2'd2;
  localparam [1:0] NEXT_READY = 2'd3;

  localparam [2:0] RUN_IDLE = 3'd0;
  localparam [2:0] RUN_SCORE = 3'd1;
  localparam [2:0] RUN_WAIT = 3'd2;
  localparam [2:0] RUN_REFINE = 3'd3;
  localparam [2:0] RUN_DRAIN = 3'd4;

  localparam [3:0] PASS_LIMIT = 4'd11;

  reg  [1:0]  next_state;
  reg  [13:0] next_tokens;
  reg  [13:0] next_total;
  reg  [2:0]  run_state;
  reg  [13:0] run_tokens;
  reg         run_scored;
  reg  [3:0]  run_passes;
  reg         refine_waiting;

  // Share of the valid tokens that falls in each slice
  function [87:0] slice_tokens;
    input [13:0] tokens;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        if (tokens[13:10] > i[3:0])
          slice_tokens[11*i +: 11] = 11'd1024;
        else if (tokens[13:10] == i[3:0])
          slice_tokens[11*i +: 11] = {1'b0, tokens[9:0]};
        else
          slice_tokens[11*i +: 11] = 11'd0;
      end
    end
  endfunction

  wire [13:0] accept_total = (query_k < valid_tokens) ? query_k : valid_tokens;

  // Choose this cycle's command, decisions first
  wire issue_decide = decide_valid;
  wire issue_sample = !issue_decide & (next_state == NEXT_SAMPLE) & !key_untagged_pending;
  wire issue_refine = !issue_decide & !issue_sample & (run_state == RUN_REFINE) & (refine_valid | refine_waiting);
  wire issue_score = !issue_decide & !issue_sample & !issue_refine & (run_state == RUN_SCORE);
  wire issue_any = issue_decide | issue_sample | issue_refine | issue_score;
  wire transfer = (next_state == NEXT_READY) & (run_state == RUN_IDLE);

  assign key_offer_taken = key_offer_valid & !issue_sample;
  assign sample_accept = query_accept & (accept_total != 14'd0);
  assign pivot_start = issue_sample;
  assign next_tokens_out = next_tokens;
  assign pass_started = issue_score | issue_refine;
  assign query_active = (next_state != NEXT_EMPTY) | (run_state != RUN_IDLE);
  wire   query_room = core_ready & query_enable & (next_state == NEXT_EMPTY) & ((run_state == RUN_IDLE) | run_scored);

  assign query_open = query_room & key_fifo_empty;

  // Let an offered query in ahead of a steady key stream, which could
  // otherwise keep one pair in the FIFO for good
  assign query_waiting = query_room & query_offered & !query_accept;

  // Step the waiting query
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      next_state <= NEXT_EMPTY;
      next_tokens <= 14'd0;
      next_total <= 14'd0;
    end else begin
      case (next_state)
        NEXT_EMPTY: begin
          if (query_accept) begin
            next_state <= (accept_total == 14'd0) ? NEXT_READY : NEXT_SAMPLE;
            next_tokens <= valid_tokens;
            next_total <= accept_total;
          end
        end
        NEXT_SAMPLE: begin
          if (issue_sample)
            next_state <= NEXT_PIVOT;
        end
        NEXT_PIVOT: begin
          if (pivot_done)
            next_state <= NEXT_READY;
        end
        default: begin
          if (transfer)
            next_state <= NEXT_EMPTY;
        end
      endcase
    end
  end

  // Step the running query
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      run_state <= RUN_IDLE;
      run_tokens <= 14'd0;
      run_total <= 14'd0;
      run_head <= 8'd0;
      run_scored <= 1'b0;
      run_passes <= 4'd0;
      run_start <= 1'b0;
      refine_waiting <= 1'b0;
    end else begin
      run_start <= transfer;
      refine_waiting <= (run_state == RUN_REFINE) & (refine_valid | refine_waiting) & !issue_refine;
      case (run_state)
        RUN_IDLE: begin
          if (transfer) begin
            run_state <= (next_total == 14'd0) ? RUN_DRAIN : RUN_SCORE;
            run_tokens <= next_tokens;
            run_total <= next_total;
            run_head <= query_head;
            run_scored <= (next_total == 14'd0);
            run_passes <= 4'd0;
          end
        end
        RUN_SCORE: begin
          if (issue_score) begin
            run_state <= RUN_WAIT;
            run_passes <= run_passes + 4'd1;
          end
        end
        RUN_WAIT: begin
          if (pass_complete)
            run_scored <= 1'b1;
          if (decide_valid)
            run_state <= decide_final ? RUN_DRAIN : RUN_REFINE;
        end
        RUN_REFINE: begin
          if (issue_refine) begin
            run_state <= RUN_WAIT;
            run_passes <= run_passes + 4'd1;
          end
        end
        default: begin
          if (drain_complete)
            run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  // Hold later key writes until the score pass has read the key banks
  always @(posedge core_clk) begin
    if (!core_reset_n)
      hold_active <= 1'b0;
    else if (sample_accept)
      hold_active <= 1'b1;
    else if (pass_complete & (run_state == RUN_WAIT) & !run_scored)
      hold_active <= 1'b0;
  end

  // Load the broadcast register in the middle of the strip
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      broadcast_key_valid <= 1'b0;
      broadcast_command_valid <= 1'b0;
    end else begin
      broadcast_key_valid <= key_offer_taken;
      broadcast_command_valid <= issue_any;
    end
  end

  always @(posedge core_clk) begin
    if (key_offer_taken) begin
      broadcast_key_slice <= key_offer_address[11:9];
      broadcast_key_pair <= key_offer_address[8:0];
    end
    if (key_offer_taken | issue_sample)
      broadcast_data <= issue_sample ? query_vector : key_offer_data;
    if (issue_any) begin
      broadcast_command_code <= issue_decide ? CODE_DECIDE : issue_sample ? CODE_SAMPLE : issue_refine ? CODE_REFINE : CODE_SCORE;
      broadcast_command_count <= issue_decide ? decide_take : slice_tokens(issue_sample ? next_tokens : run_tokens);
      broadcast_pivot_low <= issue_refine ? refine_low : pivot_low;
      broadcast_pivot_high <= issue_refine ? refine_high : pivot_high;
      broadcast_bucket <= decide_bucket;
      broadcast_final <= decide_final;
    end
  end

  // Check the bound on passes
  always @(posedge core_clk) begin
    if (core_reset_n & pass_started)
      assert (run_passes < PASS_LIMIT) else $error("query runs more than %0d select passes", PASS_LIMIT);
  end

endmodule
