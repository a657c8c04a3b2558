// Scan chain check

`timescale 1ns/1ps

module scan_chain_check #(
    parameter int CHAIN = 0,
    parameter string CLOCK = "core_clk"
) (
    input  logic clock,
    input  logic scan_out,
    input  logic report,
    output logic scan_in,
    output logic done,
    output logic passed
);

    localparam int EXTRA = 500;
    localparam int WINDOW = 256;
    localparam int SHOWN = 3;

    int length = 0;
    int parity = 0;
    int traced = -1;
    int seed = 1;
    int cycles = 0;
    int compared = 0;
    int wrong = 0;
    int delay = -1;
    int delay_parity = 0;
    logic sent [$];
    logic received [$];
    bit [31:0] state;

    // Step the xorshift sequence
    function automatic logic next_random();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[31];
    endfunction

    // Find the delay and parity that the last bits out follow
    function automatic void measure_delay();
        for (int candidate = (length > WINDOW) ? length - WINDOW : 1; candidate <= length + WINDOW; candidate++) begin
            for (int inversion = 0; inversion < 2; inversion++) begin
                bit agrees = 1'b1;
                for (int cycle = cycles - EXTRA; cycle < cycles && agrees; cycle++) begin
                    if (cycle - candidate < 0 || received[cycle] !== (sent[cycle - candidate] ^ inversion[0])) begin
                        agrees = 1'b0;
                    end
                end
                if (agrees) begin
                    delay = candidate;
                    delay_parity = inversion;
                    return;
                end
            end
        end
    endfunction

    initial begin
        string name;
        scan_in = 1'b0;
        done = 1'b0;
        passed = 1'b0;

        // Read the chain's length, inversion and netlist trace
        name = $sformatf("chain%0d_length=%%d", CHAIN);
        void'($value$plusargs(name, length));
        name = $sformatf("chain%0d_parity=%%d", CHAIN);
        void'($value$plusargs(name, parity));
        name = $sformatf("chain%0d_traced=%%d", CHAIN);
        void'($value$plusargs(name, traced));
        void'($value$plusargs("seed=%d", seed));
        state = 32'h9e37_79b9 * (seed + CHAIN + 1);
        if (state == 0) begin
            state = 1;
        end

        // Fill with alternating bits, then flush with pseudo-random bits, comparing every bit that leaves
        if (length > 0) begin
            cycles = 2 * length + EXTRA;
            @(negedge clock);
            for (int cycle = 0; cycle < cycles; cycle++) begin
                received.push_back(scan_out);
                if (cycle >= length) begin
                    logic expected;
                    expected = sent[cycle - length] ^ parity[0];
                    compared++;
                    if (scan_out !== expected) begin
                        if (wrong < SHOWN) begin
                            $display("scan: chain %0d bit %0d came out as %b, expected %b", CHAIN, cycle - length,
                                scan_out, expected);
                        end
                        wrong++;
                    end
                end
                scan_in = (cycle < length) ? cycle[0] : next_random();
                sent.push_back(scan_in);
                @(negedge clock);
            end
            if (wrong > 0) begin
                measure_delay();
            end
        end
        passed = length > 0 && traced == length && wrong == 0 && compared == length + EXTRA;
        done = 1'b1;

        // Report when the testbench asks, so that the chains report in order
        wait (report);
        if (length < 1) begin
            $display("scan: chain %0d on %s FAIL length 0, no flops to shift", CHAIN, CLOCK);
        end else if (passed) begin
            $display("scan: chain %0d on %s PASS length %0d, %0d bits compared, inversion %0d", CHAIN, CLOCK,
                length, compared, parity);
        end else begin
            $display("scan: chain %0d on %s FAIL length %0d, %0d of %0d bits wrong, %s, %s", CHAIN, CLOCK, length,
                wrong, compared,
                (traced < 0) ? "netlist trace failed" : $sformatf("%0d flops in the netlist trace", traced),
                (wrong == 0) ? "output as expected"
                    : (delay < 0) ? $sformatf("output follows no delay within %0d cycles of the length", WINDOW)
                    : $sformatf("output follows the input by %0d cycles, inversion %0d", delay, delay_parity));
        end
    end

endmodule
