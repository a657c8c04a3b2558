// Sample and score read issue

module tsi_slice_score_issue #(
    parameter LANES = 4
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        sample_start,
    input  wire        score_start,
    input  wire [10:0] token_count,
    input  wire        score_room,
    output wire        score_issuing,
    output reg         samples_empty,
    output reg         request_valid,
    output reg         request_sample,
    output reg  [3:0]  request_index,
    output reg  [9:0]  request_base,
    output reg  [3:0]  request_mask,
    output reg  [3:0]  read_enable,
    output reg  [31:0] read_row
);

    localparam [10:0] LANE_STEP = LANES[10:0];

    reg         sample_active;
    reg  [3:0]  sample_number;
    reg  [13:0] sample_position;
    reg  [10:0] sample_tokens;
    reg         score_active;
    reg  [10:0] token_pointer;
    reg  [10:0] score_tokens;

    wire        issue_score = score_active && score_room;
    wire        issue = sample_active || issue_score;
    wire [9:0]  sample_offset = sample_position[13:4];
    wire [10:0] token_end = token_pointer + LANE_STEP;

    reg  [9:0]  next_base;
    reg  [3:0]  next_mask;
    reg  [3:0]  next_enable;
    reg  [31:0] next_row;
    integer     index;

    assign score_issuing = score_active;

    // Step through sample offsets floor(j * n / 16)
    always @(posedge clock) begin
        if (reset) begin
            sample_active <= 1'b0;
            sample_number <= 4'd0;
            sample_position <= 14'd0;
        end else if (sample_start) begin
            sample_active <= (token_count != 11'd0);
            sample_number <= 4'd0;
            sample_position <= 14'd0;
        end else if (sample_active) begin
            sample_active <= (sample_number != 4'd15);
            sample_number <= sample_number + 4'd1;
            sample_position <= sample_position + {3'd0, sample_tokens};
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            sample_tokens <= 11'd0;
        end else if (sample_start) begin
            sample_tokens <= token_count;
        end
    end

    // Flag a sample pass with no valid tokens
    always @(posedge clock) begin
        if (reset) begin
            samples_empty <= 1'b0;
        end else begin
            samples_empty <= sample_start && (token_count == 11'd0);
        end
    end

    // Step through score tokens while the FIFO has room
    always @(posedge clock) begin
        if (reset) begin
            score_active <= 1'b0;
            token_pointer <= 11'd0;
        end else if (score_start) begin
            score_active <= (token_count != 11'd0);
            token_pointer <= 11'd0;
        end else if (issue_score) begin
            score_active <= (token_end < score_tokens);
            token_pointer <= token_end;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            score_tokens <= 11'd0;
        end else if (score_start) begin
            score_tokens <= token_count;
        end
    end

    // Form the lane mask
    generate
        if (LANES == 4) begin : g_aligned

            // Four lanes read one row, so lane i always meets bank i
            always @* begin
                if (sample_active) begin
                    next_base = {sample_offset[9:2], 2'b00};
                    next_mask = 4'b0001 << sample_offset[1:0];
                end else begin
                    next_base = {token_pointer[9:2], 2'b00};
                    next_mask[0] = (token_pointer < score_tokens);
                    next_mask[1] = ((token_pointer + 11'd1) < score_tokens);
                    next_mask[2] = ((token_pointer + 11'd2) < score_tokens);
                    next_mask[3] = ((token_pointer + 11'd3) < score_tokens);
                end
                for (index = 0; index < 4; index = index + 1) begin
                    next_enable[index] = issue && next_mask[index];
                    next_row[8*index +: 8] = next_base[9:2];
                end
            end

        end else begin : g_rotated

            // Fewer lanes walk the banks in rotation, lane 0 at bank base[1:0]
            reg [1:0] lane;

            always @* begin
                next_mask = 4'b0000;
                if (sample_active) begin
                    next_base = sample_offset;
                    next_mask[0] = 1'b1;
                end else begin
                    next_base = token_pointer[9:0];
                    for (index = 0; index < LANES; index = index + 1) begin
                        next_mask[index] = ((token_pointer + index[10:0]) < score_tokens);
                    end
                end
                for (index = 0; index < 4; index = index + 1) begin
                    lane = index[1:0] - next_base[1:0];
                    next_enable[index] = issue && next_mask[lane];
                    next_row[8*index +: 8] = next_base[9:2] + {7'd0, (index[1:0] < next_base[1:0])};
                end
            end

        end
    endgenerate

    // Register the request at the bank pins
    always @(posedge clock) begin
        if (reset) begin
            request_valid <= 1'b0;
            read_enable <= 4'b0000;
        end else begin
            request_valid <= issue;
            read_enable <= next_enable;
        end
    end

    always @(posedge clock) begin
        request_sample <= sample_active;
        request_index <= sample_number;
        request_base <= next_base;
        request_mask <= next_mask;
        read_row <= next_row;
    end

    // Arm the checks after a long reset
    // A simulation may start from any register state, and the reset pipeline
    // then passes random values for a few cycles, so the checks wait until the
    // reset has been seen in eight cycles in a row.
    reg [7:0] reset_history = 8'd0;

    always @(posedge clock)
        reset_history <= {reset_history[6:0], reset} | {8{&reset_history}};

    // Check that sample and score passes never overlap
    always @(posedge clock) begin
        if ((&reset_history) && !reset) begin
            assert (!(sample_active && score_active))
                else $error("sample and score passes overlap");
        end
    end

endmodule
