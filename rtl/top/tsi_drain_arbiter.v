// Drain arbiter

module tsi_drain_arbiter (
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire [7:0]   drain_valid,
  input  wire [31:0]  drain_mask,
  input  wire [319:0] drain_offset,
  output reg  [7:0]   drain_ready,
  input  wire         run_start,
  input  wire [13:0]  run_total,
  input  wire [7:0]   run_head,
  input  wire [2:0]   output_occupancy,
  output reg          beat_valid,
  output reg  [103:0] beat_data,
  output reg  [3:0]   beat_count,
  output reg          beat_last,
  output reg  [7:0]   beat_head,
  output reg          drain_complete
);

  localparam [2:0] OUTPUT_DEPTH = 3'd4;

  integer s;
  integer i;
  integer j;

  // Two-word buffer per slice, read and written by pointers
  reg [1:0]  occupancy [0:7];
  reg [43:0] entry [0:7][0:1];
  reg [7:0]  write_side;
  reg [7:0]  read_side;
  reg [2:0]  pointer;

  reg        picked_valid;
  reg        picked_empty;
  reg [1:0]  picked_used;
  reg [2:0]  picked_slice [0:1];
  reg [43:0] picked_word [0:1];

  reg        empty_pending;
  reg [13:0] sent;

  wire [7:0] requests;
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : gen_request
      assign requests[g] = (occupancy[g] != 2'd0);
    end
  endgenerate

  // Leave room in the output for everything already picked
  wire room = ({1'b0, output_occupancy} + {3'd0, picked_valid} + {3'd0, beat_valid}) < {1'b0, OUTPUT_DEPTH};

  // Pick up to two slices round robin from the pointer
  wire [15:0] doubled = {requests, requests} >> pointer;
  wire [7:0]  rotated = doubled[7:0];

  reg        first_found;
  reg        second_found;
  reg [2:0]  first_offset;
  reg [2:0]  second_offset;

  always @(*) begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_offset = 3'd0;
    second_offset = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (rotated[i] & first_found & !second_found) begin
        second_found = 1'b1;
        second_offset = i[2:0];
      end
      if (rotated[i] & !first_found) begin
        first_found = 1'b1;
        first_offset = i[2:0];
      end
    end
  end

  wire       pick_first = room & first_found;
  wire       pick_second = room & second_found;
  wire [2:0] first_slice = pointer + first_offset;
  wire [2:0] second_slice = pointer + second_offset;
  wire       pick_empty = room & empty_pending & !first_found;

  reg [7:0] pop;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1)
      pop[s] = (pick_first & (first_slice == s[2:0])) | (pick_second & (second_slice == s[2:0]));
  end

  // Buffer the words and grant a slice only when both entries stay safe
  // The free entry takes the slice's drain word in every cycle that the buffer
  // is not full, and a word counts only once it is accepted. A slice is ready
  // only while at most one entry is used, so the entry enables wait neither
  // for the pick nor for the slice's valid.
  always @(posedge core_clk) begin
    for (s = 0; s < 8; s = s + 1) begin
      if (occupancy[s] != 2'd2)
        entry[s][write_side[s]] <= {drain_mask[4*s +: 4], drain_offset[40*s +: 40]};
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (s = 0; s < 8; s = s + 1)
        occupancy[s] <= 2'd0;
      drain_ready <= 8'd0;
      write_side <= 8'd0;
      read_side <= 8'd0;
      pointer <= 3'd0;
    end else begin
      for (s = 0; s < 8; s = s + 1) begin
        occupancy[s] <= occupancy[s] + {1'b0, drain_valid[s] & drain_ready[s]} - {1'b0, pop[s]};
        drain_ready[s] <= ({1'b0, occupancy[s]} + {2'd0, drain_ready[s]} - {2'd0, pop[s]}) <= 3'd1;
        if (drain_valid[s] & drain_ready[s])
          write_side[s] <= !write_side[s];
        if (pop[s])
          read_side[s] <= !read_side[s];
      end
      if (pick_second)
        pointer <= second_slice + 3'd1;
      else if (pick_first)
        pointer <= first_slice + 3'd1;
    end
  end

  // Hold the picked words for packing
  reg [43:0] oldest [0:7];

  always @(*) begin
    for (s = 0; s < 8; s = s + 1)
      oldest[s] = entry[s][read_side[s]];
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      picked_valid <= 1'b0;
      picked_empty <= 1'b0;
      picked_used <= 2'd0;
    end else begin
      picked_valid <= pick_first | pick_empty;
      picked_empty <= pick_empty;
      picked_used <= {pick_second, pick_first};
    end
  end

  always @(posedge core_clk) begin
    picked_slice[0] <= first_slice;
    picked_slice[1] <= second_slice;
    picked_word[0] <= oldest[first_slice];
    picked_word[1] <= oldest[second_slice];
  end

  // Pack up to eight indices from lane 0, adding the slice number
  reg [7:0]  lane_valid;
  reg [12:0] lane_index [0:7];
  reg [3:0]  lane_position [0:7];
  reg [103:0] packed_data;

  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      lane_valid[i] = picked_used[i / 4] & picked_word[i / 4][40 + (i % 4)];
      lane_index[i] = {picked_slice[i / 4], picked_word[i / 4][10*(i % 4) +: 10]};
    end
    lane_position[0] = 4'd0;
    for (i = 1; i < 8; i = i + 1)
      lane_position[i] = lane_position[i-1] + {3'd0, lane_valid[i-1]};
    packed_data = 104'd0;
    for (j = 0; j < 8; j = j + 1) begin
      for (i = 0; i < 8; i = i + 1) begin
        if (lane_valid[i] & (lane_position[i] == j[3:0]))
          packed_data[13*j +: 13] = packed_data[13*j +: 13] | lane_index[i];
      end
    end
  end

  wire [3:0]  packed_count = lane_position[7] + {3'd0, lane_valid[7]};
  wire [13:0] sent_next = sent + {10'd0, packed_count};
  wire        forming = picked_valid & (picked_empty | (packed_count != 4'd0));

  // Form the beat and close the query at its total
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_count <= 4'd0;
      drain_complete <= 1'b0;
      empty_pending <= 1'b0;
      sent <= 14'd0;
    end else begin
      beat_valid <= forming;
      beat_count <= packed_count;
      beat_last <= picked_empty | (sent_next == run_total);
      drain_complete <= forming & (picked_empty | (sent_next == run_total));
      if (run_start) begin
        sent <= 14'd0;
        empty_pending <= (run_total == 14'd0);
      end else begin
        if (forming)
          sent <= sent_next;
        if (pick_empty)
          empty_pending <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    beat_data <= packed_data;
    beat_head <= run_head;
  end

endmodule
