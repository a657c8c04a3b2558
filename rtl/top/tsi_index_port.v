// Index output port

module tsi_index_port (
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire         beat_valid,
  input  wire [103:0] beat_data,
  input  wire [3:0]   beat_count,
  input  wire         beat_last,
  input  wire [7:0]   beat_head,
  output reg  [2:0]   occupancy,
  input  wire         index_ready,
  output reg          valid_q,
  output reg  [103:0] index_data,
  output reg  [3:0]   index_count,
  output reg          index_last,
  output reg  [7:0]   index_head,
  output reg          query_done
);

  reg [116:0] skid [0:2];
  reg [116:0] skid_head;
  reg [1:0]   skid_read;
  reg [1:0]   skid_write;
  reg [1:0]   skid_count;

  wire [116:0] incoming = {beat_head, beat_last, beat_count, beat_data};

  always @(*) begin
    case (skid_read)
      2'd1: skid_head = skid[1];
      2'd2: skid_head = skid[2];
      default: skid_head = skid[0];
    endcase
  end

  // The port ready only enables the output register, because a ready seen a
  // cycle late cannot keep a beat stable and still move one beat a cycle.
  wire transferred = valid_q & index_ready;
  wire out_free = !valid_q | index_ready;
  wire from_skid = out_free & (skid_count != 2'd0);
  wire direct = out_free & (skid_count == 2'd0) & beat_valid;
  wire skid_push = beat_valid & !direct;


  // Load the output register
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      valid_q <= 1'b0;
      query_done <= 1'b0;
    end else begin
      if (out_free)
        valid_q <= from_skid | direct;
      query_done <= transferred & index_last;
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset_n)
      {index_head, index_last, index_count, index_data} <= 117'd0;
    else if (from_skid)
      {index_head, index_last, index_count, index_data} <= skid_head;
    else if (direct)
      {index_head, index_last, index_count, index_data} <= incoming;
  end

  // Queue beats behind it
  // Every beat is written at the free entry, also one that goes straight to
  // the output and leaves the entry free. The entries' enables then do not
  // wait for index_ready, which arrives late from outside.
  always @(posedge core_clk) begin
    if (beat_valid)
      skid[skid_write] <= incoming;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      skid_read <= 2'd0;
      skid_write <= 2'd0;
      skid_count <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (skid_push)
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      if (from_skid)
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, from_skid};
      occupancy <= occupancy + {2'd0, beat_valid} - {2'd0, transferred};
    end
  end

endmodule
