// Reset synchronizer

module tsi_reset_sync #(
  parameter REGISTERED = 0
) (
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
  // Both terms are kept as nets, because synthesis otherwise adds the
  // consensus term of the mux, through which the raw reset stays sensitized
  // when test_mode is held low.
  (* keep *) wire raw_term = test_mode & reset_in_n;
  (* keep *) wire synchronized_term = !test_mode & stage_second;

  // Register the output where it fans out to a whole domain
  // The bypass then drives one flop rather than every reset load, and the
  // reset reaches the domain one cycle later.
  generate
    if (REGISTERED) begin : gen_registered
      reg reset_held_n;
      always @(posedge clock)
        reset_held_n <= raw_term | synchronized_term;
      assign reset_out_n = reset_held_n;
    end else begin : gen_direct
      assign reset_out_n = raw_term | synchronized_term;
    end
  endgenerate

endmodule
