// Pass control

module tsi_slice_pass_control (
    input  wire        clock,
    input  wire        reset,
    input  wire        command_valid,
    input  wire [2:0]  command_code,
    input  wire [15:0] command_pivot_low,
    input  wire [15:0] command_pivot_high,
    input  wire [1:0]  command_bucket,
    input  wire        command_final,
    input  wire [10:0] above_pointer,
    input  wire [10:0] between_pointer,
    input  wire [10:0] below_length,
    input  wire        pipeline_busy,
    input  wire        query_end,
    output wire        sample_start,
    output wire        score_start,
    output wire        refine_start,
    output wire        pass_start,
    output wire        pass_done,
    output reg         refine,
    output reg  [15:0] pivot_low,
    output reg  [15:0] pivot_high,
    output reg         dest_set,
    output wire [10:0] above_start,
    output wire [10:0] between_start,
    output reg  [10:0] committed_top_a,
    output reg  [10:0] committed_top_b,
    output reg         region_set,
    output reg  [10:0] region_start,
    output reg  [10:0] region_end,
    output wire        final_start,
    output reg         decided_set,
    output reg  [10:0] decided_start,
    output reg  [10:0] decided_end
);

    localparam [2:0] SAMPLE = 3'd1;
    localparam [2:0] SCORE = 3'd2;
    localparam [2:0] DECIDE = 3'd3;
    localparam [2:0] REFINE = 3'd4;

    reg         pass_active;

    wire        decide = command_valid && (command_code == DECIDE);
    wire [10:0] dest_top = dest_set ? committed_top_b : committed_top_a;
    wire [10:0] source_top = dest_set ? committed_top_a : committed_top_b;
    wire        commit_above = decide && (command_bucket != 2'd0);
    wire        commit_between = decide && (command_bucket[1] == 1'b1);
    wire        swap = decide && !command_final && (command_bucket != 2'd1);

    // Decode commands
    assign sample_start = command_valid && (command_code == SAMPLE);
    assign score_start = command_valid && (command_code == SCORE);
    assign refine_start = command_valid && (command_code == REFINE);
    assign pass_start = score_start || refine_start;
    assign final_start = decide && command_final;

    // Run one pass at a time
    always @(posedge clock) begin
        if (reset) begin
            pass_active <= 1'b0;
        end else if (pass_start) begin
            pass_active <= 1'b1;
        end else if (pass_done) begin
            pass_active <= 1'b0;
        end
    end

    assign pass_done = pass_active && !pipeline_busy;

    always @(posedge clock) begin
        if (reset) begin
            refine <= 1'b0;
        end else if (pass_start) begin
            refine <= refine_start;
        end
    end

    always @(posedge clock) begin
        if (pass_start) begin
            pivot_low <= command_pivot_low;
            pivot_high <= command_pivot_high;
        end
    end

    // The destination takes above and below, the source takes between
    assign above_start = dest_top;
    assign between_start = source_top;

    // Locate the bucket that the decision names
    always @* begin
        if (command_bucket == 2'd0) begin
            decided_set = dest_set;
            decided_start = dest_top;
            decided_end = above_pointer;
        end else if (command_bucket == 2'd1) begin
            decided_set = !dest_set;
            decided_start = source_top;
            decided_end = between_pointer;
        end else begin
            decided_set = dest_set;
            decided_start = 11'd1024 - below_length;
            decided_end = 11'd1024;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            region_set <= 1'b0;
            region_start <= 11'd0;
            region_end <= 11'd0;
        end else if (decide) begin
            region_set <= decided_set;
            region_start <= decided_start;
            region_end <= decided_end;
        end
    end

    // Commit buckets above the decided one, and swap roles when the
    // refined bucket lies in the destination set
    always @(posedge clock) begin
        if (reset || query_end) begin
            committed_top_a <= 11'd0;
            committed_top_b <= 11'd0;
            dest_set <= 1'b0;
        end else begin
            if (commit_above && !dest_set) begin
                committed_top_a <= above_pointer;
            end
            if (commit_above && dest_set) begin
                committed_top_b <= above_pointer;
            end
            if (commit_between && dest_set) begin
                committed_top_a <= between_pointer;
            end
            if (commit_between && !dest_set) begin
                committed_top_b <= between_pointer;
            end
            if (swap) begin
                dest_set <= !dest_set;
            end
        end
    end

    // Arm the checks after a long reset
    // A simulation may start from any register state, and the reset pipeline
    // then passes random values for a few cycles, so the checks wait until the
    // reset has been seen in eight cycles in a row.
    reg [7:0] reset_history = 8'd0;

    always @(posedge clock)
        reset_history <= {reset_history[6:0], reset} | {8{&reset_history}};

    // Check the command order
    always @(posedge clock) begin
        if ((&reset_history) && !reset) begin
            assert (!(score_start && ((committed_top_a != 11'd0) || (committed_top_b != 11'd0) || dest_set)))
                else $error("SCORE before the previous query ended");
            assert (!((pass_start || decide) && pass_active))
                else $error("command during a pass");
            assert (!(decide && (command_bucket == 2'd3)))
                else $error("DECIDE names no bucket");
            assert ((committed_top_a <= 11'd1024) && (committed_top_b <= 11'd1024))
                else $error("committed top beyond its set");
        end
    end

endmodule
