// Reset synchronizer

module tsi_reset_sync (
  input  wire clock,
  input  wire test_mode,
  input  wire reset_in_n,
  output wire reset_out_n
);

  reg stage_first;
  reg stage_second;

  // Synchronize assertion as well as release, because every flop behind this
  // takes it as a synchronous reset. These two flops stay off the scan chains.
  always @(posedge clock) begin
    stage_first <= reset_in_n;
    stage_second <= stage_first;
  end

  // Bypass in test mode
  assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule
