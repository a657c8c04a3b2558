// Candidate macro simulation model

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];
  integer row;

  // Write whole words, unlike the kit's model, which ORs them in
  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= {32{1'bx}};
    end else if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
      for (row = 0; row < 256; row = row + 1)
        memory[row] <= {32{1'bx}};
      rd_out <= {32{1'bx}};
    end else if (we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end else begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
