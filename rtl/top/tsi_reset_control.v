// Reset synchronizers and distribution

module tsi_reset_control (
  input  wire       core_clk,
  input  wire       apb_clk,
  input  wire       test_mode,
  input  wire       core_rst_n,
  input  wire       apb_rst_n,
  output wire       core_reset_n,
  output reg        core_crossing_reset_n,
  output reg        slice_reset_middle_n,
  output reg        core_settled,
  output wire       apb_reset_n,
  output wire       apb_core_up,
  output reg        apb_crossing_reset_n
);

  localparam SETTLE_CYCLES = 4'd8;

  wire core_own_reset_n;
  wire core_apb_reset_n;
  reg  [3:0] settle_count;

  // Synchronize both resets into the core domain
  tsi_reset_sync #(.REGISTERED(1)) u_core_own (
    .clock       (core_clk),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_own_reset_n)
  );

  tsi_reset_sync u_core_apb (
    .clock       (core_clk),
    .test_mode   (test_mode),
    .reset_in_n  (apb_rst_n),
    .reset_out_n (core_apb_reset_n)
  );

  // Take the top's reset straight from the synchronizer. A pair that slips
  // in at the edge where the port reset falls then leaves the broadcast
  // register just as the column registers reset, and never reaches a slice.
  assign core_reset_n = core_own_reset_n;

  always @(posedge core_clk) begin
    core_crossing_reset_n <= core_own_reset_n & core_apb_reset_n;
    slice_reset_middle_n <= core_own_reset_n;
  end

  // Count until the reset has left every slice
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      settle_count <= 4'd0;
      core_settled <= 1'b0;
    end else if (settle_count != SETTLE_CYCLES) begin
      settle_count <= settle_count + 4'd1;
      core_settled <= 1'b0;
    end else begin
      core_settled <= 1'b1;
    end
  end

  // Synchronize both resets into the APB domain
  tsi_reset_sync u_apb_own (
    .clock       (apb_clk),
    .test_mode   (test_mode),
    .reset_in_n  (apb_rst_n),
    .reset_out_n (apb_reset_n)
  );

  tsi_reset_sync u_apb_core (
    .clock       (apb_clk),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (apb_core_up)
  );

  always @(posedge apb_clk) begin
    apb_crossing_reset_n <= apb_reset_n & apb_core_up;
  end

endmodule
