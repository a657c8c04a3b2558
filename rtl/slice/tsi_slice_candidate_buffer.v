// Candidate buffer

module tsi_slice_candidate_buffer (
    input  wire         clock,
    input  wire         reset,
    input  wire         drain_valid,
    input  wire         drain_set,
    input  wire [7:0]   drain_row,
    input  wire [3:0]   drain_mask,
    input  wire         pass_valid,
    input  wire         pass_set,
    input  wire [7:0]   pass_row,
    input  wire [3:0]   pass_mask,
    output wire         pass_grant,
    output wire         pass_lost,
    input  wire [7:0]   push_up_valid,
    input  wire [63:0]  push_up_row,
    input  wire [215:0] push_up_data,
    input  wire [7:0]   push_down_valid,
    input  wire [63:0]  push_down_row,
    input  wire [215:0] push_down_data,
    output wire [15:0]  queue_room,
    output wire         queues_empty,
    output wire [255:0] read_data
);

    wire [7:0]   drain_hit;
    wire [7:0]   pass_hit;
    wire [7:0]   pass_use;
    wire [7:0]   write_grant;
    wire [7:0]   head_valid;
    wire [63:0]  head_row;
    wire [215:0] head_data;

    genvar bank;

    // Arbitrate each bank: drain reads, then pass reads, then pass writes
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            assign drain_hit[bank] = drain_valid && (drain_set == (bank >= 4)) && drain_mask[bank%4];
            assign pass_hit[bank] = pass_valid && (pass_set == (bank >= 4)) && pass_mask[bank%4];
        end
    endgenerate

    // A pass read takes its whole row or waits
    assign pass_grant = pass_valid && !(|(drain_hit & pass_hit));
    assign pass_lost = pass_valid && !pass_grant;
    assign pass_use = pass_hit & {8{pass_grant}};

    // Arm the checks after a long reset
    // A simulation may start from any register state, and the reset pipeline
    // then passes random values for a few cycles, so the checks wait until the
    // reset has been seen in eight cycles in a row.
    reg [7:0] reset_history = 8'd0;

    always @(posedge clock)
        reset_history <= {reset_history[6:0], reset} | {8{&reset_history}};

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_store
            wire [7:0] address;

            tsi_slice_write_queue u_queue (
                .clock      (clock),
                .reset      (reset),
                .push_up    (push_up_valid[bank]),
                .up_row     (push_up_row[8*bank +: 8]),
                .up_data    (push_up_data[27*bank +: 27]),
                .push_down  (push_down_valid[bank]),
                .down_row   (push_down_row[8*bank +: 8]),
                .down_data  (push_down_data[27*bank +: 27]),
                .pop        (write_grant[bank]),
                .head_valid (head_valid[bank]),
                .head_row   (head_row[8*bank +: 8]),
                .head_data  (head_data[27*bank +: 27]),
                .room       (queue_room[2*bank +: 2])
            );

            assign write_grant[bank] = head_valid[bank] && !drain_hit[bank] && !pass_use[bank];
            assign address = drain_hit[bank] ? drain_row : (pass_use[bank] ? pass_row : head_row[8*bank +: 8]);

            tsi_sram_256x32 u_bank (
                .clock      (clock),
                .enable     (drain_hit[bank] || pass_use[bank] || write_grant[bank]),
                .write      (write_grant[bank]),
                .address    (address),
                .write_data ({5'd0, head_data[27*bank +: 27]}),
                .read_data  (read_data[32*bank +: 32])
            );

            // Check one access a cycle
            always @(posedge clock) begin
                if ((&reset_history) && !reset) begin
                    assert (({1'b0, drain_hit[bank]} + {1'b0, pass_use[bank]} + {1'b0, write_grant[bank]}) <= 2'd1)
                        else $error("candidate bank %0d has two accesses in one cycle", bank);
                end
            end
        end
    endgenerate

    assign queues_empty = !(|head_valid);

endmodule
