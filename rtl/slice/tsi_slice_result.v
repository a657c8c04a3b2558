// Result sequencer

module tsi_slice_result (
    input  wire         clock,
    input  wire         reset,
    input  wire         pass_done,
    input  wire         samples_ready,
    input  wire [10:0]  above_count,
    input  wire [10:0]  between_count,
    input  wire [10:0]  below_count,
    input  wire [15:0]  above_min,
    input  wire [15:0]  above_max,
    input  wire [15:0]  between_min,
    input  wire [15:0]  between_max,
    input  wire [15:0]  below_min,
    input  wire [15:0]  below_max,
    input  wire [255:0] samples,
    output reg          result_valid,
    output reg  [1:0]   result_kind,
    output reg  [47:0]  result_data
);

    localparam [1:0] KIND_SAMPLES = 2'd0;
    localparam [1:0] KIND_COUNTS = 2'd1;
    localparam [1:0] KIND_RANGE = 2'd2;

    reg        pass_pending;
    reg        samples_pending;
    reg        sending_pass;
    reg        sending_samples;
    reg  [2:0] beat;

    wire       idle = !sending_pass && !sending_samples;
    wire       start_pass = idle && pass_pending;
    wire       start_samples = idle && !pass_pending && samples_pending;
    wire       last_pass_beat = sending_pass && (beat == 3'd2);
    wire       last_sample_beat = sending_samples && (beat == 3'd5);

    reg  [1:0]  next_kind;
    reg  [47:0] next_data;
    reg  [47:0] sample_beat;

    // Hold results until their group can start
    always @(posedge clock) begin
        if (reset) begin
            pass_pending <= 1'b0;
            samples_pending <= 1'b0;
        end else begin
            pass_pending <= pass_done || (pass_pending && !start_pass);
            samples_pending <= samples_ready || (samples_pending && !start_samples);
        end
    end

    // Send a group on consecutive cycles, pass results first
    always @(posedge clock) begin
        if (reset) begin
            sending_pass <= 1'b0;
            sending_samples <= 1'b0;
            beat <= 3'd0;
        end else if (start_pass) begin
            sending_pass <= 1'b1;
            beat <= 3'd1;
        end else if (start_samples) begin
            sending_samples <= 1'b1;
            beat <= 3'd1;
        end else if (last_pass_beat || last_sample_beat) begin
            sending_pass <= 1'b0;
            sending_samples <= 1'b0;
            beat <= 3'd0;
        end else if (!idle) begin
            beat <= beat + 3'd1;
        end
    end

    // Pick the beat
    always @* begin
        case (start_samples ? 3'd0 : beat)
            3'd0: sample_beat = samples[47:0];
            3'd1: sample_beat = samples[95:48];
            3'd2: sample_beat = samples[143:96];
            3'd3: sample_beat = samples[191:144];
            3'd4: sample_beat = samples[239:192];
            default: sample_beat = {32'd0, samples[255:240]};
        endcase
    end

    always @* begin
        if (start_pass) begin
            next_kind = KIND_COUNTS;
            next_data = {15'd0, below_count, between_count, above_count};
        end else if (sending_pass && (beat == 3'd1)) begin
            next_kind = KIND_RANGE;
            next_data = {between_min, above_max, above_min};
        end else if (sending_pass) begin
            next_kind = KIND_RANGE;
            next_data = {below_max, below_min, between_max};
        end else begin
            next_kind = KIND_SAMPLES;
            next_data = sample_beat;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_kind <= KIND_SAMPLES;
        end else begin
            result_valid <= start_pass || start_samples || !idle;
            result_kind <= next_kind;
        end
    end

    always @(posedge clock) begin
        result_data <= next_data;
    end

endmodule
