// Query input port

module tsi_query_port (
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire         scan_en,
  input  wire         query_valid,
  input  wire [127:0] query_vector,
  input  wire [13:0]  query_k,
  input  wire [7:0]   query_head,
  output reg          ready_q,
  input  wire         open,
  output wire         accept,
  output reg          offered,
  output reg  [127:0] vector_q,
  output reg  [13:0]  k_q,
  output reg  [7:0]   head_q
);

  reg  ready_seen;
  wire payload_clock;

  // Offer ready for one cycle at a time, because a handshake is only seen a
  // cycle after it happened and a second query must not slip in behind it.
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      offered <= 1'b0;
      ready_seen <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      offered <= query_valid;
      ready_seen <= ready_q;
      ready_q <= open & !ready_q & !accept;
    end
  end

  assign accept = offered & ready_seen;

  // Capture the payload only behind a ready cycle, so it holds the accepted
  // query until ready rises again.
  tsi_clock_gate u_payload_gate (
    .clock       (core_clk),
    .enable      (ready_q | !core_reset_n),
    .test_enable (scan_en),
    .gated_clock (payload_clock)
  );

  always @(posedge payload_clock) begin
    vector_q <= query_vector;
    k_q <= query_k;
    head_q <= query_head;
  end

endmodule
