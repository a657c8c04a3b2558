// Core side of the register crossing

module tsi_register_bridge (
  input  wire        core_clk,
  input  wire        core_reset_n,
  input  wire        core_crossing_reset_n,
  input  wire        core_settled,
  input  wire        scan_en,
  input  wire        request_toggle,
  input  wire        request_write,
  input  wire        request_control,
  input  wire [13:0] request_tokens,
  input  wire [1:0]  request_select,
  output reg         acknowledge_toggle,
  output reg  [31:0] response_data,
  output wire        core_ready,
  output wire        key_open,
  output reg         query_enable,
  output reg  [13:0] valid_tokens,
  input  wire        query_active,
  input  wire        key_path_empty,
  input  wire        query_done,
  input  wire        pass_started,
  input  wire [7:0]  slice_stall
);

  reg        config_valid;
  reg        key_configured;
  reg        request_seen;
  reg [31:0] query_count;
  reg [31:0] pass_count;
  reg [31:0] stall_count;
  reg [7:0]  stall_q;
  reg [3:0]  stall_sum;

  wire request_synced;
  wire response_clock;

  assign core_ready = core_settled & config_valid & core_crossing_reset_n;

  // Sense the request toggle
  tsi_sync_bit u_request_sync (
    .clock    (core_clk),
    .reset_n  (core_crossing_reset_n),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  wire request_event = request_synced ^ request_seen;

  // Take the held configuration and answer
  always @(posedge core_clk) begin
    if (!core_crossing_reset_n) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      config_valid <= 1'b0;
      query_enable <= 1'b1;
      valid_tokens <= 14'd8192;
    end else begin
      request_seen <= request_synced;
      if (request_event) begin
        acknowledge_toggle <= !acknowledge_toggle;
        if (request_write) begin
          config_valid <= 1'b1;
          query_enable <= request_control;
          valid_tokens <= request_tokens;
        end
      end
    end
  end

  // Open the key port again only after a core reset, since an APB reset
  // alone leaves the key path running
  assign key_open = core_settled & key_configured;

  always @(posedge core_clk) begin
    if (!core_reset_n)
      key_configured <= 1'b0;
    else if (request_event & request_write)
      key_configured <= 1'b1;
  end

  // Snapshot the selected value
  tsi_clock_gate u_response_gate (
    .clock       (core_clk),
    .enable      (request_event | !core_crossing_reset_n),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always @(posedge response_clock) begin
    if (!core_crossing_reset_n) begin
      response_data <= 32'd0;
    end else begin
      case (request_select)
        2'd0: response_data <= {29'd0, key_path_empty, query_active, core_ready};
        2'd1: response_data <= query_count;
        2'd2: response_data <= pass_count;
        default: response_data <= stall_count;
      endcase
    end
  end

  // Count queries, passes and stalls
  wire [1:0] stall_pair_0 = {1'b0, stall_q[0]} + {1'b0, stall_q[1]};
  wire [1:0] stall_pair_1 = {1'b0, stall_q[2]} + {1'b0, stall_q[3]};
  wire [1:0] stall_pair_2 = {1'b0, stall_q[4]} + {1'b0, stall_q[5]};
  wire [1:0] stall_pair_3 = {1'b0, stall_q[6]} + {1'b0, stall_q[7]};
  wire [3:0] stall_pairs_low = {2'd0, stall_pair_0} + {2'd0, stall_pair_1};
  wire [3:0] stall_pairs_high = {2'd0, stall_pair_2} + {2'd0, stall_pair_3};

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      stall_q <= 8'd0;
      stall_sum <= 4'd0;
      query_count <= 32'd0;
      pass_count <= 32'd0;
      stall_count <= 32'd0;
    end else begin
      if (query_done)
        query_count <= query_count + 32'd1;
      if (pass_started)
        pass_count <= pass_count + 32'd1;
      stall_q <= slice_stall;
      stall_sum <= stall_pairs_low + stall_pairs_high;
      stall_count <= stall_count + {28'd0, stall_sum};
    end
  end

endmodule
