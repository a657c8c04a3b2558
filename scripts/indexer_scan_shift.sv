// Indexer scan shift test

`timescale 1ns/1ps

module indexer_scan_shift_tb;

    localparam int CHAINS = 18;
    localparam int APB_CHAIN = 17;
    localparam real CORE_PERIOD_NS = 10.0;

    // Run apb_clk at 25 ns, not the shift's 10 ns, so that a flop clocked from the wrong port shows as a wrong
    // length. Its edges never coincide with the rising edges of core_clk.
    localparam real APB_PERIOD_NS = 25.0;

    logic core_clk = 1'b0;
    logic apb_clk = 1'b0;
    logic [CHAINS-1:0] report = '0;
    wire [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire [CHAINS-1:0] done;
    wire [CHAINS-1:0] passed;

    // Hold both resets asserted and every functional input low
    tsi_indexer dut (
        .core_clk(core_clk),
        .core_rst_n(1'b0),
        .apb_clk(apb_clk),
        .apb_rst_n(1'b0),
        .query_valid(1'b0),
        .query_ready(),
        .query_vector(128'd0),
        .query_k(14'd0),
        .query_head(8'd0),
        .key_valid(1'b0),
        .key_ready(),
        .key_data(128'd0),
        .key_address(12'd0),
        .index_valid(),
        .index_ready(1'b0),
        .index_data(),
        .index_count(),
        .index_last(),
        .index_head(),
        .apb_paddr(12'd0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_pwdata(32'd0),
        .apb_prdata(),
        .apb_pready(),
        .apb_pslverr(),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
    always #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;

    for (genvar chain = 0; chain < CHAINS; chain++) begin : checks
        scan_chain_check #(.CHAIN(chain), .CLOCK(chain == APB_CHAIN ? "apb_clk" : "core_clk")) check (
            .clock(chain == APB_CHAIN ? apb_clk : core_clk),
            .scan_out(scan_out[chain]),
            .report(report[chain]),
            .scan_in(scan_in[chain]),
            .done(done[chain]),
            .passed(passed[chain])
        );
    end

    // Report progress
    initial begin
        int cycles;
        cycles = 0;
        forever begin
            @(posedge core_clk);
            cycles++;
            if (cycles % 2000 == 0) begin
                $display("scan: %0d core_clk cycles, %0d of %0d chains done", cycles, $countones(done), CHAINS);
            end
        end
    end

    // Report each chain in order, then the verdict
    initial begin
        wait (&done);
        for (int chain = 0; chain < CHAINS; chain++) begin
            report[chain] = 1'b1;
            #1;
        end
        if (&passed) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
            $error("scan chains broken");
        end
        $finish;
    end

endmodule
