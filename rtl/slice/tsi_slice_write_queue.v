// Candidate bank write queue

module tsi_slice_write_queue (
    input  wire        clock,
    input  wire        reset,
    input  wire        push_up,
    input  wire [7:0]  up_row,
    input  wire [26:0] up_data,
    input  wire        push_down,
    input  wire [7:0]  down_row,
    input  wire [26:0] down_data,
    input  wire        pop,
    output wire        head_valid,
    output wire [7:0]  head_row,
    output wire [26:0] head_data,
    output wire [1:0]  room
);

    reg         first_valid;
    reg         second_valid;
    reg  [34:0] first_entry;
    reg  [34:0] second_entry;

    wire        kept_valid = pop ? second_valid : first_valid;
    wire [34:0] kept_entry = pop ? second_entry : first_entry;
    wire        kept_second = !pop && second_valid;
    wire        arrival_valid = push_up || push_down;
    wire [34:0] arrival_entry = push_up ? {up_row, up_data} : {down_row, down_data};
    wire        both_arrive = push_up && push_down;

    // Keep what stays, then append the up and down writes in order
    always @(posedge clock) begin
        if (reset) begin
            first_valid <= 1'b0;
            second_valid <= 1'b0;
        end else if (kept_valid) begin
            first_valid <= 1'b1;
            second_valid <= kept_second || arrival_valid;
        end else begin
            first_valid <= arrival_valid;
            second_valid <= both_arrive;
        end
    end

    always @(posedge clock) begin
        if (kept_valid) begin
            first_entry <= kept_entry;
            second_entry <= kept_second ? second_entry : arrival_entry;
        end else begin
            first_entry <= arrival_entry;
            second_entry <= {down_row, down_data};
        end
    end

    assign head_valid = first_valid;
    assign head_row = first_entry[34:27];
    assign head_data = first_entry[26:0];
    // Room counts the entry that leaves in this cycle
    assign room = (second_valid ? 2'd0 : (first_valid ? 2'd1 : 2'd2)) + {1'b0, pop};

    // Arm the checks after a long reset
    // A simulation may start from any register state, and the reset pipeline
    // then passes random values for a few cycles, so the checks wait until the
    // reset has been seen in eight cycles in a row.
    reg [7:0] reset_history = 8'd0;

    always @(posedge clock)
        reset_history <= {reset_history[6:0], reset} | {8{&reset_history}};

    // Check that pushes fit and pops find an entry
    always @(posedge clock) begin
        if ((&reset_history) && !reset) begin
            assert (({1'b0, push_up} + {1'b0, push_down}) <= room)
                else $error("write queue overflow");
            assert (!(pop && !first_valid))
                else $error("write queue pop while empty");
        end
    end

endmodule
