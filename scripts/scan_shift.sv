// Slice scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 2;
    localparam real PERIOD_NS = 10.0;

    logic core_clk = 1'b0;
    logic [CHAINS-1:0] report = '0;
    wire [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire [CHAINS-1:0] done;
    wire [CHAINS-1:0] passed;

    tsi_slice dut (
        .core_clk(core_clk),
        .core_rst_n(1'b0),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .key_write(1'b0),
        .key_pair(9'd0),
        .broadcast_data(128'd0),
        .command_valid(1'b0),
        .command_code(3'd0),
        .command_count(11'd0),
        .command_pivot_low(16'd0),
        .command_pivot_high(16'd0),
        .command_bucket(2'd0),
        .command_final(1'b0),
        .result_valid(),
        .result_kind(),
        .result_data(),
        .drain_valid(),
        .drain_mask(),
        .drain_offset(),
        .drain_ready(1'b0),
        .stall()
    );

    always #(PERIOD_NS / 2) core_clk = ~core_clk;

    for (genvar chain = 0; chain < CHAINS; chain++) begin : checks
        scan_chain_check #(.CHAIN(chain), .CLOCK("core_clk")) check (
            .clock(core_clk),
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
            if (cycles % 1000 == 0) begin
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
