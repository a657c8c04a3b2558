// Score array

module tsi_slice_score_array #(
    parameter LANES = 4
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         vector_load,
    input  wire [127:0] vector_data,
    input  wire         request_valid,
    input  wire         request_sample,
    input  wire [3:0]   request_index,
    input  wire [9:0]   request_base,
    input  wire [3:0]   request_mask,
    input  wire [255:0] bank_data,
    output wire         group_valid,
    output reg  [107:0] group_data,
    output wire         sample_write,
    output wire [3:0]   sample_index,
    output reg  [15:0]  sample_score,
    output wire [2:0]   score_in_flight
);

    reg  [127:0]        query_vector;
    wire                vector_clock;

    // Stage flags: bank output, products, halves
    reg                 bank_valid;
    reg                 bank_sample;
    reg  [3:0]          bank_index;
    reg  [9:0]          bank_base;
    reg  [3:0]          bank_mask;
    reg                 key_valid;
    reg                 key_sample;
    reg  [3:0]          key_index;
    reg  [9:0]          key_base;
    reg  [3:0]          key_mask;
    reg                 product_valid;
    reg                 product_sample;
    reg  [3:0]          product_index;
    reg  [9:0]          product_base;
    reg  [3:0]          product_mask;
    reg                 tree_valid;
    reg                 tree_sample;
    reg  [3:0]          tree_index;
    reg  [9:0]          tree_base;
    reg  [3:0]          tree_mask;

    wire                key_clock;
    wire                product_clock;
    wire                tree_clock;
    wire [64*LANES-1:0] lane_key;
    wire [16*LANES-1:0] lane_score;
    integer             slot;

    genvar lane;

    // Hold the query vector from SAMPLE to the next SAMPLE
    tsi_clock_gate u_vector_gate (
        .clock       (clock),
        .enable      (vector_load || reset),
        .test_enable (scan_en),
        .gated_clock (vector_clock)
    );

    always @(posedge vector_clock) begin
        query_vector <= vector_data;
    end

    // Track each stage
    always @(posedge clock) begin
        if (reset) begin
            bank_valid <= 1'b0;
            key_valid <= 1'b0;
            product_valid <= 1'b0;
            tree_valid <= 1'b0;
        end else begin
            bank_valid <= request_valid;
            key_valid <= bank_valid;
            product_valid <= key_valid;
            tree_valid <= product_valid;
        end
    end

    always @(posedge clock) begin
        bank_sample <= request_sample;
        bank_index <= request_index;
        bank_base <= request_base;
        bank_mask <= request_mask;
        key_sample <= bank_sample;
        key_index <= bank_index;
        key_base <= bank_base;
        key_mask <= bank_mask;
        product_sample <= key_sample;
        product_index <= key_index;
        product_base <= key_base;
        product_mask <= key_mask;
        tree_sample <= product_sample;
        tree_index <= product_index;
        tree_base <= product_base;
        tree_mask <= product_mask;
    end

    // Clock each lane stage only when it takes data
    tsi_clock_gate u_key_gate (
        .clock       (clock),
        .enable      (bank_valid || reset),
        .test_enable (scan_en),
        .gated_clock (key_clock)
    );

    tsi_clock_gate u_product_gate (
        .clock       (clock),
        .enable      (key_valid || reset),
        .test_enable (scan_en),
        .gated_clock (product_clock)
    );

    tsi_clock_gate u_tree_gate (
        .clock       (clock),
        .enable      (product_valid || reset),
        .test_enable (scan_en),
        .gated_clock (tree_clock)
    );

    // Route banks to lanes
    generate
        if (LANES == 4) begin : g_aligned
            assign lane_key = bank_data;
        end else begin : g_rotated
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                wire [1:0] bank = bank_base[1:0] + lane;
                assign lane_key[64*lane +: 64] = bank_data[64*bank +: 64];
            end
        end
    endgenerate

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            tsi_slice_dot_product u_lane (
                .key_clock     (key_clock),
                .product_clock (product_clock),
                .tree_clock    (tree_clock),
                .key_data      (lane_key[64*lane +: 64]),
                .query_vector  (query_vector),
                .score         (lane_score[16*lane +: 16])
            );
        end
    endgenerate

    // Pack scores and offsets into a candidate group
    assign group_valid = tree_valid && !tree_sample;

    always @* begin
        group_data = 108'd0;
        for (slot = 0; slot < LANES; slot = slot + 1) begin
            group_data[27*slot +: 16] = lane_score[16*slot +: 16];
            group_data[27*slot+16 +: 10] = tree_base + slot[9:0];
            group_data[27*slot+26] = tree_mask[slot];
        end
    end

    // Pick the score of the sampled lane
    assign sample_write = tree_valid && tree_sample;
    assign sample_index = tree_index;

    always @* begin
        sample_score = 16'd0;
        for (slot = 0; slot < LANES; slot = slot + 1) begin
            sample_score = sample_score | (lane_score[16*slot +: 16] & {16{tree_mask[slot]}});
        end
    end

    // Count score groups still in the pipeline
    assign score_in_flight = {2'd0, bank_valid && !bank_sample}
                           + {2'd0, key_valid && !key_sample}
                           + {2'd0, product_valid && !product_sample}
                           + {2'd0, tree_valid && !tree_sample};

endmodule
