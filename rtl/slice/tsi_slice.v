// Token-selection slice

module tsi_slice #(
    parameter LANES = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         key_write,
    input  wire [8:0]   key_pair,
    input  wire [127:0] broadcast_data,
    input  wire         command_valid,
    input  wire [2:0]   command_code,
    input  wire [10:0]  command_count,
    input  wire [15:0]  command_pivot_low,
    input  wire [15:0]  command_pivot_high,
    input  wire [1:0]   command_bucket,
    input  wire         command_final,
    output wire         result_valid,
    output wire [1:0]   result_kind,
    output wire [47:0]  result_data,
    output wire         drain_valid,
    output wire [3:0]   drain_mask,
    output wire [39:0]  drain_offset,
    input  wire         drain_ready,
    output reg          stall
);

    // Port registers
    reg          reset;
    reg          in_key_write;
    reg  [8:0]   in_key_pair;
    reg  [127:0] in_broadcast;
    reg          in_command_valid;
    reg  [2:0]   in_command_code;
    reg  [10:0]  in_command_count;
    reg  [15:0]  in_pivot_low;
    reg  [15:0]  in_pivot_high;
    reg  [1:0]   in_bucket;
    reg          in_final;

    // Pass control
    wire         sample_start;
    wire         score_start;
    wire         refine_start;
    wire         pass_start;
    wire         pass_done;
    wire         refine;
    wire [15:0]  pivot_low;
    wire [15:0]  pivot_high;
    wire         dest_set;
    wire [10:0]  above_start;
    wire [10:0]  between_start;
    wire [10:0]  committed_top_a;
    wire [10:0]  committed_top_b;
    wire         region_set;
    wire [10:0]  region_start;
    wire [10:0]  region_end;
    wire         final_start;
    wire         decided_set;
    wire [10:0]  decided_start;
    wire [10:0]  decided_end;
    wire         query_end;

    // Score path
    wire         score_issuing;
    wire         samples_empty;
    wire         key_request_valid;
    wire         key_request_sample;
    wire [3:0]   key_request_index;
    wire [9:0]   key_request_base;
    wire [3:0]   key_request_mask;
    wire [3:0]   key_read_enable;
    wire [31:0]  key_read_row;
    wire [255:0] key_read_data;
    wire         score_group_valid;
    wire [107:0] score_group_data;
    wire         sample_write;
    wire [3:0]   sample_index;
    wire [15:0]  sample_score;
    wire [2:0]   score_in_flight;
    wire         samples_ready;
    wire [255:0] samples;

    // Refine path
    wire         refine_request_valid;
    wire [7:0]   refine_request_row;
    wire [3:0]   refine_request_mask;
    wire [10:0]  read_bound;
    wire         refine_group_valid;
    wire [107:0] refine_group_data;
    wire         refine_busy;
    wire [1:0]   refine_in_flight;

    // Skid FIFO and select unit
    wire         fifo_push;
    wire [107:0] fifo_push_data;
    wire         fifo_pop;
    wire         fifo_head_valid;
    wire [107:0] fifo_head_data;
    wire [3:0]   fifo_count;
    wire [15:0]  queue_room;
    wire [7:0]   push_up_valid;
    wire [63:0]  push_up_row;
    wire [215:0] push_up_data;
    wire [7:0]   push_down_valid;
    wire [63:0]  push_down_row;
    wire [215:0] push_down_data;
    wire         select_blocked;
    wire         select_busy;
    wire [10:0]  above_pointer;
    wire [10:0]  between_pointer;
    wire [10:0]  below_length;
    wire [10:0]  above_count;
    wire [10:0]  between_count;
    wire [10:0]  below_count;
    wire [15:0]  above_min;
    wire [15:0]  above_max;
    wire [15:0]  between_min;
    wire [15:0]  between_max;
    wire [15:0]  below_min;
    wire [15:0]  below_max;

    // Candidate buffer and drain
    wire         pass_grant;
    wire         pass_lost;
    wire         queues_empty;
    wire [255:0] candidate_read_data;
    wire         drain_request_valid;
    wire         drain_request_set;
    wire [7:0]   drain_request_row;
    wire [3:0]   drain_request_mask;

    wire         score_room;
    wire         refine_room;
    wire         pipeline_busy;

    // Register every input on entry, the reset too, so the slice leaves
    // reset one cycle after core_rst_n rises
    always @(posedge core_clk) begin
        reset <= !core_rst_n;
    end

    always @(posedge core_clk) begin
        if (reset) begin
            in_key_write <= 1'b0;
            in_command_valid <= 1'b0;
        end else begin
            in_key_write <= key_write;
            in_command_valid <= command_valid;
        end
    end

    always @(posedge core_clk) begin
        in_key_pair <= key_pair;
        in_broadcast <= broadcast_data;
        in_command_code <= command_code;
        in_command_count <= command_count;
        in_pivot_low <= command_pivot_low;
        in_pivot_high <= command_pivot_high;
        in_bucket <= command_bucket;
        in_final <= command_final;
    end

    // Scan chains are stitched after synthesis
    assign scan_out = 2'b00;

    tsi_slice_pass_control u_pass_control (
        .clock              (core_clk),
        .reset              (reset),
        .command_valid      (in_command_valid),
        .command_code       (in_command_code),
        .command_pivot_low  (in_pivot_low),
        .command_pivot_high (in_pivot_high),
        .command_bucket     (in_bucket),
        .command_final      (in_final),
        .above_pointer      (above_pointer),
        .between_pointer    (between_pointer),
        .below_length       (below_length),
        .pipeline_busy      (pipeline_busy),
        .query_end          (query_end),
        .sample_start       (sample_start),
        .score_start        (score_start),
        .refine_start       (refine_start),
        .pass_start         (pass_start),
        .pass_done          (pass_done),
        .refine             (refine),
        .pivot_low          (pivot_low),
        .pivot_high         (pivot_high),
        .dest_set           (dest_set),
        .above_start        (above_start),
        .between_start      (between_start),
        .committed_top_a    (committed_top_a),
        .committed_top_b    (committed_top_b),
        .region_set         (region_set),
        .region_start       (region_start),
        .region_end         (region_end),
        .final_start        (final_start),
        .decided_set        (decided_set),
        .decided_start      (decided_start),
        .decided_end        (decided_end)
    );

    // Key-load path and key banks
    tsi_slice_key_store u_key_store (
        .clock       (core_clk),
        .reset       (reset),
        .write       (in_key_write),
        .pair        (in_key_pair),
        .write_data  (in_broadcast),
        .read_enable (key_read_enable),
        .read_row    (key_read_row),
        .read_data   (key_read_data)
    );

    // Issue a key read only when the FIFO can take everything in flight, so a
    // select stall never reaches the key banks
    assign score_room = ({1'b0, fifo_count} + {2'd0, score_in_flight} + {4'd0, key_request_valid}) < 5'd8;

    tsi_slice_score_issue #(
        .LANES (LANES)
    ) u_score_issue (
        .clock            (core_clk),
        .reset            (reset),
        .sample_start     (sample_start),
        .score_start      (score_start),
        .token_count      (in_command_count),
        .score_room       (score_room),
        .score_issuing    (score_issuing),
        .samples_empty    (samples_empty),
        .request_valid    (key_request_valid),
        .request_sample   (key_request_sample),
        .request_index    (key_request_index),
        .request_base     (key_request_base),
        .request_mask     (key_request_mask),
        .read_enable      (key_read_enable),
        .read_row         (key_read_row)
    );

    tsi_slice_score_array #(
        .LANES (LANES)
    ) u_score_array (
        .clock            (core_clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .vector_load      (sample_start),
        .vector_data      (in_broadcast),
        .request_valid    (key_request_valid),
        .request_sample   (key_request_sample),
        .request_index    (key_request_index),
        .request_base     (key_request_base),
        .request_mask     (key_request_mask),
        .bank_data        (key_read_data),
        .group_valid      (score_group_valid),
        .group_data       (score_group_data),
        .sample_write     (sample_write),
        .sample_index     (sample_index),
        .sample_score     (sample_score),
        .score_in_flight  (score_in_flight)
    );

    tsi_slice_sample_store u_sample_store (
        .clock   (core_clk),
        .reset   (reset),
        .scan_en (scan_en),
        .write   (sample_write),
        .index   (sample_index),
        .score   (sample_score),
        .empty   (samples_empty),
        .ready   (samples_ready),
        .samples (samples)
    );

    // Refine reads from the source set
    assign refine_room = ({1'b0, fifo_count} + {3'd0, refine_in_flight}) < 5'd8;

    tsi_slice_refine_read u_refine_read (
        .clock         (core_clk),
        .reset         (reset),
        .refine_start  (refine_start),
        .region_set    (region_set),
        .region_start  (region_start),
        .region_end    (region_end),
        .room          (refine_room),
        .pass_grant    (pass_grant),
        .request_valid (refine_request_valid),
        .request_row   (refine_request_row),
        .request_mask  (refine_request_mask),
        .read_bound    (read_bound),
        .bank_data     (candidate_read_data),
        .group_valid   (refine_group_valid),
        .group_data    (refine_group_data),
        .busy          (refine_busy),
        .in_flight     (refine_in_flight)
    );

    // Skid FIFO, fed by one pass at a time
    assign fifo_push = score_group_valid || refine_group_valid;
    assign fifo_push_data = score_group_valid ? score_group_data : refine_group_data;

    tsi_slice_skid_fifo #(
        .WIDTH (108)
    ) u_skid_fifo (
        .clock      (core_clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push       (fifo_push),
        .push_data  (fifo_push_data),
        .pop        (fifo_pop),
        .head_valid (fifo_head_valid),
        .head_data  (fifo_head_data),
        .count      (fifo_count)
    );

    tsi_slice_select u_select (
        .clock           (core_clk),
        .reset           (reset),
        .pass_start      (pass_start),
        .refine          (refine),
        .dest_set        (dest_set),
        .pivot_low       (pivot_low),
        .pivot_high      (pivot_high),
        .above_start     (above_start),
        .between_start   (between_start),
        .group_valid     (fifo_head_valid),
        .group_data      (fifo_head_data),
        .group_pop       (fifo_pop),
        .queue_room      (queue_room),
        .push_up_valid   (push_up_valid),
        .push_up_row     (push_up_row),
        .push_up_data    (push_up_data),
        .push_down_valid (push_down_valid),
        .push_down_row   (push_down_row),
        .push_down_data  (push_down_data),
        .blocked         (select_blocked),
        .busy            (select_busy),
        .above_pointer   (above_pointer),
        .between_pointer (between_pointer),
        .below_length    (below_length),
        .above_count     (above_count),
        .between_count   (between_count),
        .below_count     (below_count),
        .above_min       (above_min),
        .above_max       (above_max),
        .between_min     (between_min),
        .between_max     (between_max),
        .below_min       (below_min),
        .below_max       (below_max)
    );

    // Candidate buffer
    tsi_slice_candidate_buffer u_candidate_buffer (
        .clock           (core_clk),
        .reset           (reset),
        .drain_valid     (drain_request_valid),
        .drain_set       (drain_request_set),
        .drain_row       (drain_request_row),
        .drain_mask      (drain_request_mask),
        .pass_valid      (refine_request_valid),
        .pass_set        (region_set),
        .pass_row        (refine_request_row),
        .pass_mask       (refine_request_mask),
        .pass_grant      (pass_grant),
        .pass_lost       (pass_lost),
        .push_up_valid   (push_up_valid),
        .push_up_row     (push_up_row),
        .push_up_data    (push_up_data),
        .push_down_valid (push_down_valid),
        .push_down_row   (push_down_row),
        .push_down_data  (push_down_data),
        .queue_room      (queue_room),
        .queues_empty    (queues_empty),
        .read_data       (candidate_read_data)
    );

    // A pass ends when every stage and write queue is empty
    assign pipeline_busy = score_issuing || (key_request_valid && !key_request_sample) || (score_in_flight != 3'd0)
                        || refine_busy || fifo_head_valid || select_busy || !queues_empty;

    // Slice drain
    tsi_slice_drain u_drain (
        .clock           (core_clk),
        .reset           (reset),
        .committed_top_a (committed_top_a),
        .committed_top_b (committed_top_b),
        .final_start     (final_start),
        .final_set       (decided_set),
        .final_begin     (decided_start),
        .final_end       (decided_end),
        .final_take      (in_command_count),
        .query_end       (query_end),
        .request_valid   (drain_request_valid),
        .request_set     (drain_request_set),
        .request_row     (drain_request_row),
        .request_mask    (drain_request_mask),
        .bank_data       (candidate_read_data),
        .drain_ready     (drain_ready),
        .drain_valid     (drain_valid),
        .drain_mask      (drain_mask),
        .drain_offset    (drain_offset)
    );

    // Result bus
    tsi_slice_result u_result (
        .clock         (core_clk),
        .reset         (reset),
        .pass_done     (pass_done),
        .samples_ready (samples_ready),
        .above_count   (above_count),
        .between_count (between_count),
        .below_count   (below_count),
        .above_min     (above_min),
        .above_max     (above_max),
        .between_min   (between_min),
        .between_max   (between_max),
        .below_min     (below_min),
        .below_max     (below_max),
        .samples       (samples),
        .result_valid  (result_valid),
        .result_kind   (result_kind),
        .result_data   (result_data)
    );

    // Count a cycle when the select unit or a pass read loses a bank
    always @(posedge core_clk) begin
        if (reset) begin
            stall <= 1'b0;
        end else begin
            stall <= select_blocked || pass_lost;
        end
    end

    // Arm the checks after a long reset
    // A simulation may start from any register state, and the reset pipeline
    // then passes random values for a few cycles, so the checks wait until the
    // reset has been seen in eight cycles in a row.
    reg [7:0] reset_history = 8'd0;

    always @(posedge core_clk)
        reset_history <= {reset_history[6:0], reset} | {8{&reset_history}};

    // Check that between entries land only on rows already read
    always @(posedge core_clk) begin
        if ((&reset_history) && !reset) begin
            assert (!(refine && (between_pointer > read_bound)))
                else $error("between region passes the read pointer");
            assert (!(score_group_valid && refine_group_valid))
                else $error("score and refine groups meet at the FIFO");
        end
    end

endmodule
