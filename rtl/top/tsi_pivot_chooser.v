// Pivot chooser

module tsi_pivot_chooser (
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire         scan_en,
  input  wire         start,
  input  wire [13:0]  k,
  input  wire [13:0]  tokens,
  input  wire [7:0]   result_valid,
  input  wire [15:0]  result_kind,
  input  wire [383:0] result_data,
  output reg          done,
  output reg  [15:0]  pivot_low,
  output reg  [15:0]  pivot_high
);

  localparam [1:0] KIND_SAMPLES = 2'd0;
  localparam [8:0] WINDOW = 9'd14;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_PRODUCT = 3'd1;
  localparam [2:0] STATE_NUMERATOR = 3'd2;
  localparam [2:0] STATE_DIVIDE = 3'd3;
  localparam [2:0] STATE_COLLECT = 3'd4;
  localparam [2:0] STATE_SEARCH = 3'd5;

  reg  [2:0]  state;
  reg  [3:0]  active_slices;
  reg         all_wanted;
  reg  [17:0] product;
  reg  [21:0] remainder;
  reg  [20:0] divisor;
  reg  [7:0]  quotient;
  reg  [3:0]  step;
  reg  [8:0]  rank_high;
  reg  [8:0]  rank_low;
  reg  [3:0]  bit_index;
  reg  [2:0]  phase;
  reg  [47:0] group_select;
  reg  [15:0] found_high;
  reg  [15:0] found_low;
  reg  [23:0] above_high;
  reg  [23:0] above_low;
  reg         compare_valid;
  reg  [7:0]  count_high;
  reg  [7:0]  count_low;
  reg  [23:0] beat_count;

  wire [2047:0] samples;
  wire [7:0]    sample_beats;

  integer slice;
  integer lane;

  // Store each slice's sample beats behind one clock gate per beat
  genvar s;
  genvar b;
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_slice

      // Stage each sample beat in front of the store
      // The beat gates see the clock about 200 ps before the flops, and the
      // upper row's results reach the strip late, so the gates' enables
      // come from this register and not from the slice's pins.
      reg        sample_beat;
      reg [47:0] sample_data;

      always @(posedge core_clk) begin
        if (!core_reset_n)
          sample_beat <= 1'b0;
        else
          sample_beat <= result_valid[s] & (result_kind[2*s+1:2*s] == KIND_SAMPLES);
      end

      always @(posedge core_clk) begin
        if (result_valid[s])
          sample_data <= result_data[48*s+47:48*s];
      end

      assign sample_beats[s] = sample_beat;

      for (b = 0; b < 6; b = b + 1) begin : gen_beat
        wire beat_clock;
        tsi_clock_gate u_beat_gate (
          .clock       (core_clk),
          .enable      ((sample_beat & (beat_count[3*s+2:3*s] == b)) | !core_reset_n),
          .test_enable (scan_en),
          .gated_clock (beat_clock)
        );
        if (b < 5) begin : gen_three
          reg [47:0] value;
          always @(posedge beat_clock) begin
            value <= sample_data;
          end
          assign samples[256*s+48*b+47:256*s+48*b] = value;
        end else begin : gen_one
          reg [15:0] value;
          always @(posedge beat_clock) begin
            value <= sample_data[15:0];
          end
          assign samples[256*s+255:256*s+240] = value;
        end
      end
    end
  endgenerate

  // Count the beats of every slice
  reg [7:0] slice_complete;

  always @(*) begin
    for (slice = 0; slice < 8; slice = slice + 1)
      slice_complete[slice] = (beat_count[3*slice +: 3] == 3'd6);
  end

  always @(posedge core_clk) begin
    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!core_reset_n | start)
        beat_count[3*slice +: 3] <= 3'd0;
      else if (sample_beats[slice] & !slice_complete[slice])
        beat_count[3*slice +: 3] <= beat_count[3*slice +: 3] + 3'd1;
    end
  end

  // Decode the next phase's beat group into a registered one-hot select
  // The select fans out to every sample bit of the compare. Decoding it from
  // the phase counter in the same cycle cost the compare about 100 ps at
  // placement, so each slice gets its own registered copy.
  wire       search_state = (state != STATE_IDLE) & (state != STATE_PRODUCT) & (state != STATE_NUMERATOR) &
                            (state != STATE_DIVIDE) & (state != STATE_COLLECT);
  wire       search_start = (state == STATE_COLLECT) & (&slice_complete);
  wire [2:0] phase_next = search_start ? 3'd0 : search_state ? phase + 3'd1 : phase;
  wire [5:0] select_next = (phase_next < 3'd6) ? (6'd1 << phase_next) : 6'd1;

  always @(posedge core_clk) begin
    if (!core_reset_n)
      group_select <= {8{6'd1}};
    else
      group_select <= {8{select_next}};
  end

  // Read one beat of every slice per cycle, offset to unsigned order
  reg [383:0] group_values;
  reg [23:0]  group_mask;
  reg [5:0]   select;

  always @(*) begin
    for (slice = 0; slice < 8; slice = slice + 1) begin
      select = group_select[6*slice +: 6];
      for (lane = 0; lane < 3; lane = lane + 1) begin
        group_values[48*slice+16*lane +: 16] =
          ({16{select[0]}} & samples[256*slice+16*lane +: 16]) |
          ({16{select[1]}} & samples[256*slice+48+16*lane +: 16]) |
          ({16{select[2]}} & samples[256*slice+96+16*lane +: 16]) |
          ({16{select[3]}} & samples[256*slice+144+16*lane +: 16]) |
          ({16{select[4]}} & samples[256*slice+192+16*lane +: 16]) |
          ({16{select[5]}} & samples[256*slice+240 +: 16]);
        group_values[48*slice+16*lane +: 16] = group_values[48*slice+16*lane +: 16] ^ 16'h8000;
        group_mask[3*slice+lane] = (slice < active_slices) & (!select[5] | (lane == 0));
      end
    end
  end

  // Compare the group with both candidates
  wire [15:0] candidate_high = found_high | (16'd1 << bit_index);
  wire [15:0] candidate_low = found_low | (16'd1 << bit_index);
  wire        reading = (state == STATE_SEARCH) & (phase < 3'd6);

  always @(posedge core_clk) begin
    for (lane = 0; lane < 24; lane = lane + 1) begin
      above_high[lane] <= group_mask[lane] & (group_values[16*lane +: 16] >= candidate_high);
      above_low[lane] <= group_mask[lane] & (group_values[16*lane +: 16] >= candidate_low);
    end
  end

  function [4:0] population;
    input [23:0] bits;
    integer i;
    begin
      population = 5'd0;
      for (i = 0; i < 24; i = i + 1)
        population = population + {4'd0, bits[i]};
    end
  endfunction

  wire rank_met_high = $signed({1'b0, count_high}) >= $signed(rank_high);
  wire rank_met_low = $signed({1'b0, count_low}) >= $signed(rank_low);

  wire [21:0] trial = remainder - {1'b0, divisor};
  wire [3:0]  blocks = tokens[13:10] + {3'd0, tokens[9:0] != 10'd0};
  wire [8:0]  rank = all_wanted ? {1'b0, active_slices, 4'd0} : {1'b0, quotient};

  // Sequence rank, collection and search
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= STATE_IDLE;
      done <= 1'b0;
      compare_valid <= 1'b0;
      active_slices <= 4'd0;
      all_wanted <= 1'b0;
      product <= 18'd0;
      remainder <= 22'd0;
      divisor <= 21'd0;
      quotient <= 8'd0;
      step <= 4'd0;
      rank_high <= 9'd0;
      rank_low <= 9'd0;
      bit_index <= 4'd0;
      phase <= 3'd0;
      found_high <= 16'd0;
      found_low <= 16'd0;
      count_high <= 8'd0;
      count_low <= 8'd0;
      pivot_low <= 16'd0;
      pivot_high <= 16'd0;
    end else begin
      done <= 1'b0;
      compare_valid <= reading;
      if (compare_valid) begin
        count_high <= count_high + {3'd0, population(above_high)};
        count_low <= count_low + {3'd0, population(above_low)};
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_PRODUCT;
            active_slices <= blocks;
            all_wanted <= (k >= tokens);
          end
        end
        STATE_PRODUCT: begin
          state <= STATE_NUMERATOR;
          product <= k * active_slices;
        end
        STATE_NUMERATOR: begin
          state <= STATE_DIVIDE;
          remainder <= {product, 4'd0} + {8'd0, tokens} - 22'd1;
          divisor <= {tokens, 7'd0};
          quotient <= 8'd0;
          step <= 4'd0;
        end
        STATE_DIVIDE: begin
          if (!trial[21])
            remainder <= trial;
          quotient <= {quotient[6:0], !trial[21]};
          divisor <= {1'b0, divisor[20:1]};
          step <= step + 4'd1;
          if (step == 4'd7)
            state <= STATE_COLLECT;
        end
        STATE_COLLECT: begin
          if (&slice_complete) begin
            state <= STATE_SEARCH;
            rank_high <= rank - WINDOW;
            rank_low <= rank + WINDOW;
            bit_index <= 4'd15;
            phase <= 3'd0;
            found_high <= 16'd0;
            found_low <= 16'd0;
            count_high <= 8'd0;
            count_low <= 8'd0;
          end
        end
        default: begin
          phase <= phase + 3'd1;
          if (phase == 3'd7) begin
            count_high <= 8'd0;
            count_low <= 8'd0;
            if (rank_met_high)
              found_high <= candidate_high;
            if (rank_met_low)
              found_low <= candidate_low;
            bit_index <= bit_index - 4'd1;
            if (bit_index == 4'd0) begin
              state <= STATE_IDLE;
              done <= 1'b1;
              pivot_high <= (rank_met_high ? candidate_high : found_high) ^ 16'h8000;
              pivot_low <= (rank_met_low ? candidate_low : found_low) ^ 16'h8000;
            end
          end
        end
      endcase
    end
  end

endmodule
