// Count sum, decision and refine pivots

module tsi_decision (
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire         scan_en,
  input  wire         query_start,
  input  wire [13:0]  query_total,
  input  wire [7:0]   result_valid,
  input  wire [15:0]  result_kind,
  input  wire [383:0] result_data,
  output wire         pass_complete,
  output wire         decide_valid,
  output wire [1:0]   decide_bucket,
  output wire         decide_final,
  output wire [87:0]  decide_take,
  output reg          refine_valid,
  output reg  [15:0]  refine_low,
  output reg  [15:0]  refine_high
);

  localparam [1:0] KIND_COUNTS = 2'd1;
  localparam [1:0] KIND_RANGE = 2'd2;

  localparam [1:0] BUCKET_ABOVE = 2'd0;
  localparam [1:0] BUCKET_BETWEEN = 2'd1;
  localparam [1:0] BUCKET_BELOW = 2'd2;

  localparam [15:0] EMPTY_MIN = 16'h7fff;

  integer s;
  integer f;
  integer h;

  reg [7:0]  counts_received;
  reg [7:0]  range_second;
  reg [13:0] remaining;

  // Per-slice stores, fields by bucket: above 0, between 1, below 2
  wire [263:0] store_count;
  wire [767:0] store_range;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_store
      wire is_counts = result_valid[g] & (result_kind[2*g+1:2*g] == KIND_COUNTS);
      wire is_range = result_valid[g] & (result_kind[2*g+1:2*g] == KIND_RANGE);
      wire counts_clock;
      wire first_clock;
      wire second_clock;
      reg [32:0] counts;
      reg [47:0] first;
      reg [47:0] second;

      tsi_clock_gate u_counts_gate (
        .clock       (core_clk),
        .enable      (is_counts | !core_reset_n),
        .test_enable (scan_en),
        .gated_clock (counts_clock)
      );

      tsi_clock_gate u_first_gate (
        .clock       (core_clk),
        .enable      ((is_range & !range_second[g]) | !core_reset_n),
        .test_enable (scan_en),
        .gated_clock (first_clock)
      );

      tsi_clock_gate u_second_gate (
        .clock       (core_clk),
        .enable      ((is_range & range_second[g]) | !core_reset_n),
        .test_enable (scan_en),
        .gated_clock (second_clock)
      );

      always @(posedge counts_clock) begin
        counts <= result_data[48*g+32:48*g];
      end

      always @(posedge first_clock) begin
        first <= result_data[48*g+47:48*g];
      end

      always @(posedge second_clock) begin
        second <= result_data[48*g+47:48*g];
      end

      // Order the fields by bucket: min, max
      assign store_count[33*g+32:33*g] = counts;
      assign store_range[96*g+95:96*g] = {second[47:32], second[31:16], second[15:0], first[47:32], first[31:16], first[15:0]};
    end
  endgenerate

  function [10:0] count_of;
    input [263:0] counts;
    input integer slice;
    input [1:0] bucket;
    reg [32:0] word;
    begin
      word = counts[33*slice +: 33];
      case (bucket)
        2'd0: count_of = word[10:0];
        2'd1: count_of = word[21:11];
        default: count_of = word[32:22];
      endcase
    end
  endfunction

  // Track the beats of every slice
  wire all_counts = &counts_received;

  assign pass_complete = all_counts;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      counts_received <= 8'd0;
      range_second <= 8'd0;
    end else begin
      for (s = 0; s < 8; s = s + 1) begin
        if (result_valid[s] & (result_kind[2*s +: 2] == KIND_COUNTS)) begin
          counts_received[s] <= 1'b1;
          range_second[s] <= 1'b0;
        end else if (all_counts) begin
          counts_received[s] <= 1'b0;
        end
        if (result_valid[s] & (result_kind[2*s +: 2] == KIND_RANGE))
          range_second[s] <= 1'b1;
      end
    end
  end

  // Stage 1: pair sums
  reg        valid_1;
  reg [11:0] pair_sum [0:2][0:3];

  always @(posedge core_clk) begin
    if (!core_reset_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= all_counts;
  end

  always @(posedge core_clk) begin
    for (f = 0; f < 3; f = f + 1) begin
      for (h = 0; h < 4; h = h + 1)
        pair_sum[f][h] <= {1'b0, count_of(store_count, 2*h, f[1:0])} + {1'b0, count_of(store_count, 2*h+1, f[1:0])};
    end
  end

  // Stage 2: totals and prefix sums
  reg        valid_2;
  reg [13:0] total [0:2];
  reg [13:0] prefix [0:2][0:7];

  always @(posedge core_clk) begin
    if (!core_reset_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always @(posedge core_clk) begin
    for (f = 0; f < 3; f = f + 1) begin
      total[f] <= {2'd0, pair_sum[f][0]} + {2'd0, pair_sum[f][1]} + {2'd0, pair_sum[f][2]} + {2'd0, pair_sum[f][3]};
      prefix[f][0] <= 14'd0;
      prefix[f][1] <= {3'd0, count_of(store_count, 0, f[1:0])};
      prefix[f][2] <= {2'd0, pair_sum[f][0]};
      prefix[f][3] <= {2'd0, pair_sum[f][0]} + {3'd0, count_of(store_count, 2, f[1:0])};
      prefix[f][4] <= {2'd0, pair_sum[f][0]} + {2'd0, pair_sum[f][1]};
      prefix[f][5] <= {2'd0, pair_sum[f][0]} + {2'd0, pair_sum[f][1]} + {3'd0, count_of(store_count, 4, f[1:0])};
      prefix[f][6] <= {2'd0, pair_sum[f][0]} + {2'd0, pair_sum[f][1]} + {2'd0, pair_sum[f][2]};
      prefix[f][7] <= {2'd0, pair_sum[f][0]} + {2'd0, pair_sum[f][1]} + {2'd0, pair_sum[f][2]} + {3'd0, count_of(store_count, 6, f[1:0])};
    end
  end

  // Stage 3: bucket holding the wanted rank
  wire [14:0] above_between = {1'b0, total[0]} + {1'b0, total[1]};
  wire [15:0] all_buckets = {1'b0, above_between} + {2'd0, total[2]};
  wire        rank_in_above = (total[0] >= remaining);
  wire        rank_in_between = (above_between >= {1'b0, remaining});
  wire [1:0]  bucket_3_next = rank_in_above ? BUCKET_ABOVE : rank_in_between ? BUCKET_BETWEEN : BUCKET_BELOW;

  reg        valid_3;
  reg [1:0]  bucket_3;
  reg        count_final_3;
  reg [13:0] wanted_3;
  reg [13:0] start_3 [0:8];

  always @(posedge core_clk) begin
    if (!core_reset_n)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always @(posedge core_clk) begin
    bucket_3 <= bucket_3_next;
    if (rank_in_above) begin
      count_final_3 <= (total[0] == remaining);
      wanted_3 <= remaining;
    end else if (rank_in_between) begin
      count_final_3 <= (above_between == {1'b0, remaining});
      wanted_3 <= remaining - total[0];
    end else begin
      count_final_3 <= (all_buckets == {2'd0, remaining});
      wanted_3 <= remaining - above_between[13:0];
    end
    for (s = 0; s < 8; s = s + 1)
      start_3[s] <= rank_in_above ? prefix[0][s] : rank_in_between ? prefix[1][s] : prefix[2][s];
    start_3[8] <= rank_in_above ? total[0] : rank_in_between ? total[1] : total[2];
  end

  // Stage 4: greedy take of every slice
  reg        valid_4;
  reg [1:0]  bucket_4;
  reg        count_final_4;
  reg [13:0] wanted_4;
  reg [10:0] take_4 [0:7];

  always @(posedge core_clk) begin
    if (!core_reset_n)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  always @(posedge core_clk) begin
    bucket_4 <= bucket_3;
    count_final_4 <= count_final_3;
    wanted_4 <= wanted_3;
    for (s = 0; s < 8; s = s + 1) begin
      if (wanted_3 <= start_3[s])
        take_4[s] <= 11'd0;
      else if (wanted_3 >= start_3[s+1])
        take_4[s] <= count_of(store_count, s, bucket_3);
      else
        take_4[s] <= wanted_3[10:0] - start_3[s][10:0];
    end
  end

  // Range stages: minimum and maximum of every bucket, eight to four to two
  reg [15:0] range_4 [0:5][0:3];
  reg [15:0] range_5 [0:5][0:1];

  function [15:0] range_field;
    input [767:0] ranges;
    input integer slice;
    input integer field;
    begin
      range_field = ranges[96*slice+16*field +: 16];
    end
  endfunction

  function [15:0] pick;
    input [15:0] left;
    input [15:0] right;
    input        maximum;
    begin
      if (maximum)
        pick = ($signed(left) > $signed(right)) ? left : right;
      else
        pick = ($signed(left) < $signed(right)) ? left : right;
    end
  endfunction

  always @(posedge core_clk) begin
    for (f = 0; f < 6; f = f + 1) begin
      for (h = 0; h < 4; h = h + 1)
        range_4[f][h] <= pick(range_field(store_range, 2*h, f), range_field(store_range, 2*h+1, f), f[0]);
      for (h = 0; h < 2; h = h + 1)
        range_5[f][h] <= pick(range_4[f][2*h], range_4[f][2*h+1], f[0]);
    end
  end

  // Test for equal scores across both halves without a full reduction
  reg [2:0] all_equal;

  always @(*) begin
    for (f = 0; f < 3; f = f + 1) begin
      all_equal[f] = ((range_5[2*f][0] == EMPTY_MIN) | (range_5[2*f][0] == range_5[2*f+1][0]))
                   & ((range_5[2*f][1] == EMPTY_MIN) | (range_5[2*f][1] == range_5[2*f+1][1]))
                   & ((range_5[2*f][0] == EMPTY_MIN) | (range_5[2*f][1] == EMPTY_MIN) | (range_5[2*f][0] == range_5[2*f][1]));
    end
  end

  assign decide_valid = valid_4;
  assign decide_bucket = bucket_4;
  assign decide_final = count_final_4 | (bucket_4[1] ? all_equal[2] : bucket_4[0] ? all_equal[1] : all_equal[0]);

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : gen_take
      assign decide_take[11*t+10:11*t] = take_4[t];
    end
  endgenerate

  // Keep the count still wanted
  always @(posedge core_clk) begin
    if (!core_reset_n)
      remaining <= 14'd0;
    else if (query_start)
      remaining <= query_total;
    else if (valid_4 & !decide_final)
      remaining <= wanted_4;
  end

  // Refine pivots at the thirds of the refined range
  reg        valid_6;
  reg        valid_7;
  reg        valid_8;
  reg        valid_9;
  reg [15:0] low_6;
  reg [15:0] high_6;
  reg [15:0] low_7;
  reg [15:0] width_7;
  reg [15:0] low_8;
  reg [15:0] width_8;
  reg [22:0] width_85_8;
  reg [15:0] low_9;
  reg [14:0] thirds_9;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      refine_valid <= 1'b0;
    end else begin
      valid_6 <= valid_4 & !decide_final;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      refine_valid <= valid_9;
    end
  end

  // Multiply by 43691 in two steps, as 85 and then 514 plus one, because
  // floor(w * 43691 / 2^17) equals floor(w / 3) for every w below 2^16.
  wire [30:0] width_43691 = {7'd0, width_85_8, 1'b0} + {width_85_8[21:0], 9'd0} + {15'd0, width_8};

  always @(posedge core_clk) begin
    case (bucket_4)
      BUCKET_ABOVE: begin
        low_6 <= pick(range_5[0][0], range_5[0][1], 1'b0);
        high_6 <= pick(range_5[1][0], range_5[1][1], 1'b1);
      end
      BUCKET_BETWEEN: begin
        low_6 <= pick(range_5[2][0], range_5[2][1], 1'b0);
        high_6 <= pick(range_5[3][0], range_5[3][1], 1'b1);
      end
      default: begin
        low_6 <= pick(range_5[4][0], range_5[4][1], 1'b0);
        high_6 <= pick(range_5[5][0], range_5[5][1], 1'b1);
      end
    endcase
    low_7 <= low_6;
    width_7 <= high_6 - low_6 + 16'd1;
    low_8 <= low_7;
    width_8 <= width_7;
    width_85_8 <= {7'd0, width_7} + {5'd0, width_7, 2'd0} + {3'd0, width_7, 4'd0} + {1'd0, width_7, 6'd0};
    low_9 <= low_8;
    thirds_9 <= width_43691[30:16];
  end

  always @(posedge core_clk) begin
    if (valid_9) begin
      refine_low <= low_9 + {2'd0, thirds_9[14:1]};
      refine_high <= low_9 + {1'b0, thirds_9} - 16'd1;
    end
  end

endmodule
