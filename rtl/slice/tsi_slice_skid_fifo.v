// Skid FIFO of candidate groups

module tsi_slice_skid_fifo #(
    parameter WIDTH = 108
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output reg  [3:0]       count
);

    reg  [2:0]       write_pointer;
    reg  [2:0]       read_pointer;
    wire [WIDTH-1:0] entry [0:7];

    genvar slot;

    // Store each entry behind its own clock gate
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            wire             entry_clock;
            reg  [WIDTH-1:0] data;

            tsi_clock_gate u_gate (
                .clock       (clock),
                .enable      ((push && (write_pointer == slot)) || reset),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= push_data;
            end

            assign entry[slot] = data;
        end
    endgenerate

    // Move the pointers
    always @(posedge clock) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {2'd0, push};
            read_pointer <= read_pointer + {2'd0, pop};
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    assign head_valid = (count != 4'd0);
    assign head_data = entry[read_pointer];

    // Arm the checks after a long reset
    // A simulation may start from any register state, and the reset pipeline
    // then passes random values for a few cycles, so the checks wait until the
    // reset has been seen in eight cycles in a row.
    reg [7:0] reset_history = 8'd0;

    always @(posedge clock)
        reset_history <= {reset_history[6:0], reset} | {8{&reset_history}};

    // Check for overflow and underflow
    always @(posedge clock) begin
        if ((&reset_history) && !reset) begin
            assert (!(push && (count == 4'd8)))
                else $error("skid FIFO overflow");
            assert (!(pop && (count == 4'd0)))
                else $error("skid FIFO underflow");
        end
    end

endmodule
