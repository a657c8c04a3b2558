// Column broadcast register

module tsi_broadcast_column #(
  parameter COLUMN = 0
) (
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire         slice_reset_middle_n,
  input  wire         key_valid,
  input  wire [2:0]   key_slice,
  input  wire [8:0]   key_pair,
  input  wire [127:0] data,
  input  wire         command_valid,
  input  wire [2:0]   command_code,
  input  wire [10:0]  count_lower_in,
  input  wire [10:0]  count_upper_in,
  input  wire [15:0]  pivot_low,
  input  wire [15:0]  pivot_high,
  input  wire [1:0]   bucket,
  input  wire         command_final,
  output reg          slice_reset_n,
  output reg          key_write_lower,
  output reg          key_write_upper,
  output reg  [8:0]   key_pair_q,
  output reg  [127:0] data_q,
  output reg          command_valid_q,
  output reg  [2:0]   command_code_q,
  output reg  [10:0]  command_count_lower,
  output reg  [10:0]  command_count_upper,
  output reg  [15:0]  pivot_low_q,
  output reg  [15:0]  pivot_high_q,
  output reg  [1:0]   bucket_q,
  output reg          command_final_q
);

  localparam [2:0] LOWER = COLUMN;
  localparam [2:0] UPPER = COLUMN + 4;

  // Pass the slice reset on
  always @(posedge core_clk) begin
    slice_reset_n <= slice_reset_middle_n;
  end

  // Decode the key write for the two slices of this column
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      key_write_lower <= 1'b0;
      key_write_upper <= 1'b0;
      command_valid_q <= 1'b0;
    end else begin
      key_write_lower <= key_valid & (key_slice == LOWER);
      key_write_upper <= key_valid & (key_slice == UPPER);
      command_valid_q <= command_valid;
    end
  end

  always @(posedge core_clk) begin
    if (key_valid)
      key_pair_q <= key_pair;
    if (key_valid | command_valid)
      data_q <= data;
    if (command_valid) begin
      command_code_q <= command_code;
      command_count_lower <= count_lower_in;
      command_count_upper <= count_upper_in;
      pivot_low_q <= pivot_low;
      pivot_high_q <= pivot_high;
      bucket_q <= bucket;
      command_final_q <= command_final;
    end
  end

endmodule
