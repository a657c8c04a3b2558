// Single-bit synchronizer

module tsi_sync_bit (
  input  wire clock,
  input  wire reset_n,
  input  wire data_in,
  output wire data_out
);

  reg stage_first;
  reg stage_second;

  // The receiving domain's synchronous reset only clears both stages, so each
  // stage still takes nothing but the previous one.
  always @(posedge clock) begin
    if (!reset_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
