// Dot-product lane

module tsi_slice_dot_product (
    input  wire         key_clock,
    input  wire         product_clock,
    input  wire         tree_clock,
    input  wire [63:0]  key_data,
    input  wire [127:0] query_vector,
    output wire [15:0]  score
);

    reg  [63:0]         key_sketch;
    reg  [103:0]        pair_sum;
    reg  [29:0]         half_sum;
    wire signed [11:0]  product [0:15];
    wire signed [12:0]  pair [0:7];
    wire signed [14:0]  stored_pair [0:7];
    wire signed [14:0]  half [0:1];

    genvar element;

    // Register the bank output
    always @(posedge key_clock) begin
        key_sketch <= key_data;
    end

    // Multiply INT4 keys by INT8 query elements
    generate
        for (element = 0; element < 16; element = element + 1) begin : g_product
            assign product[element] = $signed(key_sketch[4*element +: 4]) * $signed(query_vector[8*element +: 8]);
        end

        for (element = 0; element < 8; element = element + 1) begin : g_pair
            assign pair[element] = product[2*element] + product[2*element+1];
        end
    endgenerate

    always @(posedge product_clock) begin
        pair_sum <= {pair[7], pair[6], pair[5], pair[4], pair[3], pair[2], pair[1], pair[0]};
    end

    // Add pairs in two halves
    generate
        for (element = 0; element < 8; element = element + 1) begin : g_stored_pair
            assign stored_pair[element] = {{2{pair_sum[13*element+12]}}, pair_sum[13*element +: 13]};
        end
    endgenerate

    assign half[0] = stored_pair[0] + stored_pair[1] + stored_pair[2] + stored_pair[3];
    assign half[1] = stored_pair[4] + stored_pair[5] + stored_pair[6] + stored_pair[7];

    always @(posedge tree_clock) begin
        half_sum <= {half[1], half[0]};
    end

    // Final sum, registered by the caller
    assign score = {half_sum[14], half_sum[14:0]} + {half_sum[29], half_sum[29:15]};

endmodule
