// Key-load path

module tsi_key_path (
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire         scan_en,
  input  wire         key_valid,
  input  wire [127:0] key_data,
  input  wire [11:0]  key_address,
  output reg          ready_q,
  input  wire         core_ready,
  input  wire         hold_active,
  input  wire         query_waiting,
  output wire         offer_valid,
  output wire [127:0] offer_data,
  output wire [11:0]  offer_address,
  input  wire         offer_taken,
  output wire         fifo_empty,
  output wire         untagged_pending,
  output wire         path_empty
);

  reg          valid_q;
  reg          ready_seen;
  reg  [127:0] data_q;
  reg  [11:0]  address_q;
  wire         input_clock;

  reg  [127:0] fifo_data [0:3];
  reg  [11:0]  fifo_address [0:3];
  reg  [3:0]   fifo_tag;
  reg  [1:0]   read_pointer;
  reg  [1:0]   write_pointer;
  reg  [2:0]   count;

  // Register the port
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      valid_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q <= key_valid;
      ready_seen <= ready_q;
    end
  end

  tsi_clock_gate u_input_gate (
    .clock       (core_clk),
    .enable      (ready_q | !core_reset_n),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always @(posedge input_clock) begin
    data_q <= key_data;
    address_q <= key_address;
  end

  wire accepted = valid_q & ready_seen;

  // Offer the oldest pair, bypassing an empty FIFO
  wire from_fifo = (count != 3'd0);
  wire offer_tag = from_fifo ? fifo_tag[read_pointer] : hold_active;
  wire candidate = from_fifo | accepted;

  // A pair tagged as accepted after a query's handshake waits until that
  // query's score pass has finished reading the key banks.
  assign offer_valid = candidate & !(offer_tag & hold_active);
  assign offer_data = from_fifo ? fifo_data[read_pointer] : data_q;
  assign offer_address = from_fifo ? fifo_address[read_pointer] : address_q;

  wire pop = from_fifo & offer_taken;
  wire push = accepted & (from_fifo | !offer_taken);

  assign fifo_empty = !from_fifo;
  assign untagged_pending = from_fifo & !fifo_tag[read_pointer];
  assign path_empty = !from_fifo & !accepted;

  // Store the pair. A core reset discards at most five accepted pairs, four
  // here and one in the broadcast register, while a pair already in a column
  // register still reaches its bank.
  always @(posedge core_clk) begin
    if (push) begin
      fifo_data[write_pointer] <= data_q;
      fifo_address[write_pointer] <= address_q;
    end
  end

  // Move the pointers and keep room for every pair ready can let in
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      fifo_tag <= 4'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        fifo_tag[write_pointer] <= hold_active;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'd0, push} - {2'd0, pop};
      ready_q <= core_ready & !query_waiting & ((count + {2'd0, accepted} + {2'd0, ready_q}) <= 3'd3);
    end
  end

endmodule
