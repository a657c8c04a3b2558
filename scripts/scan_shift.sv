// Slice scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 2;
    localparam int EXTRA = 300;
    localparam real PERIOD_NS = 10.0;

    logic core_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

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

    int lengths [CHAINS];
    bit sent [CHAINS][$];
    int errors [CHAINS];
    int checked [CHAINS];
    int edges = 0;
    int cycles;
    int seed = 1;

    initial begin
        // Read the expected chain lengths
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("chain%0d_length=%%d", chain);
            if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
                $display("SCAN FAIL: no length given for chain %0d", chain);
                $finish;
            end
            errors[chain] = 0;
            checked[chain] = 0;
        end
        void'($value$plusargs("seed=%d", seed));
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            cycles = (lengths[chain] > cycles) ? lengths[chain] : cycles;
        end
        cycles += EXTRA;
        $display("scan: shifting %0d cycles through %0d chains of %0d and %0d flops", cycles, CHAINS,
            lengths[0], lengths[1]);

        // Shift a random pattern in and compare what leaves each chain
        // Every SDFH flop inverts, so a chain of odd length returns the complement of its input.
        void'($urandom(seed));
        @(negedge core_clk);
        while (edges < cycles) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                index = edges - lengths[chain];
                if (index >= 0) begin
                    logic expected;
                    expected = sent[chain][index] ^ lengths[chain][0];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 5) begin
                            $display("scan: chain %0d bit %0d came out as %b, expected %b", chain, index,
                                scan_out[chain], expected);
                        end
                        errors[chain]++;
                    end
                end
                scan_in[chain] = $urandom_range(0, 1);
                sent[chain].push_back(scan_in[chain]);
            end
            @(posedge core_clk);
            edges++;
            @(negedge core_clk);
            if (edges % 1000 == 0) begin
                $display("scan: %0d of %0d cycles", edges, cycles);
            end
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain],
                checked[chain], errors[chain]);
        end
        if (errors[0] == 0 && errors[1] == 0 && checked[0] > 0 && checked[1] > 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
            $error("scan chains broken");
        end
        $finish;
    end

endmodule
