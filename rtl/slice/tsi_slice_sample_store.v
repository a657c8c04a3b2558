// Sample store

module tsi_slice_sample_store (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         write,
    input  wire [3:0]   index,
    input  wire [15:0]  score,
    input  wire         empty,
    output reg          ready,
    output wire [255:0] samples
);

    reg         zero;
    wire [255:0] stored;

    genvar slot;

    // Clock each sample only when it is written
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_sample
            wire       sample_clock;
            reg [15:0] value;

            tsi_clock_gate u_gate (
                .clock       (clock),
                .enable      ((write && (index == slot)) || reset),
                .test_enable (scan_en),
                .gated_clock (sample_clock)
            );

            always @(posedge sample_clock) begin
                value <= score;
            end

            assign stored[16*slot +: 16] = value;
        end
    endgenerate

    // A slice without valid tokens sends sixteen zeros
    always @(posedge clock) begin
        if (reset) begin
            zero <= 1'b0;
        end else if (empty) begin
            zero <= 1'b1;
        end else if (write) begin
            zero <= 1'b0;
        end
    end

    assign samples = zero ? 256'd0 : stored;

    // Report the set once the last sample lands
    always @(posedge clock) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= empty || (write && (index == 4'd15));
        end
    end

endmodule
