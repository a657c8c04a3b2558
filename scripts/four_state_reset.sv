// Four-state reset test of the indexer

module four_state_reset_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real APB_PERIOD_NS = 10.0;
  localparam integer SETTLE_LIMIT = 3000;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic checking = 1'b0;
  integer unknown_count = 0;
  integer failures = 0;

  // Control inputs are held idle, and every data input stays unknown
  logic query_valid = 1'b0;
  logic [127:0] query_vector = 'x;
  logic [13:0] query_k = 'x;
  logic [7:0] query_head = 'x;
  logic key_valid = 1'b0;
  logic [127:0] key_data = 'x;
  logic [11:0] key_address = 'x;
  logic index_ready = 1'b1;
  logic [11:0] apb_paddr = 'x;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 'x;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;

  wire query_ready;
  wire key_ready;
  wire index_valid;
  wire [103:0] index_data;
  wire [3:0] index_count;
  wire index_last;
  wire [7:0] index_head;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [17:0] scan_out;

  tsi_indexer dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .query_valid  (query_valid),
    .query_ready  (query_ready),
    .query_vector (query_vector),
    .query_k      (query_k),
    .query_head   (query_head),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .key_address  (key_address),
    .index_valid  (index_valid),
    .index_ready  (index_ready),
    .index_data   (index_data),
    .index_count  (index_count),
    .index_last   (index_last),
    .index_head   (index_head),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  // Check the control outputs on both clocks
  // Outputs are sampled just before each rising edge, where the other side of
  // the port samples them.
  task automatic check_known(input string clock_name);
    if (checking) begin
      if ($isunknown({query_ready, key_ready, index_valid, index_last, index_count}) ||
          $isunknown({apb_pready, apb_pslverr})) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("reset: unknown at %0.3f ns before %s: query_ready %b key_ready %b index_valid %b index_last %b index_count %b apb_pready %b apb_pslverr %b",
                   $realtime, clock_name, query_ready, key_ready, index_valid, index_last, index_count,
                   apb_pready, apb_pslverr);
      end
    end
  endtask

  always @(negedge core_clk) check_known("core_clk");
  always @(negedge apb_clk) check_known("apb_clk");

  // Wait until the core takes queries again
  task automatic wait_ready(input string phase);
    integer cycles;
    cycles = 0;
    while (query_ready !== 1'b1 && cycles < SETTLE_LIMIT) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (query_ready === 1'b1) begin
      $display("reset: %s, query_ready after %0d core_clk cycles", phase, cycles);
    end else begin
      $display("reset: %s, query_ready still %b after %0d core_clk cycles", phase, query_ready, cycles);
      failures = failures + 1;
    end
  endtask

  // Read one register
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    integer cycles;
    @(posedge apb_clk);
    #1.0;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    cycles = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && cycles < 100) begin
      @(posedge apb_clk);
      cycles = cycles + 1;
    end
    data = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
    if (cycles >= 100) begin
      $display("reset: read of 0x%03h never ended", address);
      failures = failures + 1;
    end
  endtask

  // Hold a reset for a number of its own clock cycles
  task automatic pulse_core_reset(input integer cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input integer cycles);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    $display("reset: both resets asserted from time 0, data inputs unknown");

    // Start checking once both resets have been held for their minimum
    repeat (4) @(posedge apb_clk);
    repeat (16) @(posedge core_clk);
    checking = 1'b1;
    $display("reset: minimum reset held at %0.3f ns, checking control outputs from here", $realtime);
    repeat (2) @(posedge apb_clk);

    // Release both resets
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    wait_ready("both resets released");

    // Read the status and identification registers
    apb_read(12'h00C, data, error);
    $display("reset: STATUS read 0x%08h, pslverr %b", data, error);
    apb_read(12'h000, data, error);
    $display("reset: ID read 0x%08h, pslverr %b", data, error);
    if (data !== 32'h54534901 || error !== 1'b0) begin
      $display("reset: ID read wrong");
      failures = failures + 1;
    end

    // Reset each domain alone
    pulse_core_reset(20);
    $display("reset: core reset alone released at %0.3f ns", $realtime);
    wait_ready("core reset alone");
    pulse_apb_reset(5);
    $display("reset: APB reset alone released at %0.3f ns", $realtime);
    wait_ready("APB reset alone");
    repeat (50) @(posedge core_clk);

    // Report
    $display("reset: %0d samples with an unknown control output", unknown_count);
    if (unknown_count == 0 && failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("four-state reset test failed");
    end
    $finish;
  end

endmodule
