// Slice drain

module tsi_slice_drain (
    input  wire         clock,
    input  wire         reset,
    input  wire [10:0]  committed_top_a,
    input  wire [10:0]  committed_top_b,
    input  wire         final_start,
    input  wire         final_set,
    input  wire [10:0]  final_begin,
    input  wire [10:0]  final_end,
    input  wire [10:0]  final_take,
    output wire         query_end,
    output reg          request_valid,
    output reg          request_set,
    output reg  [7:0]   request_row,
    output reg  [3:0]   request_mask,
    input  wire [255:0] bank_data,
    input  wire         drain_ready,
    output reg          drain_valid,
    output reg  [3:0]   drain_mask,
    output reg  [39:0]  drain_offset
);

    // Committed and final region pointers
    reg  [10:0] drain_pointer_a;
    reg  [10:0] drain_pointer_b;
    reg         final_active;
    reg         final_region_set;
    reg  [10:0] final_pointer;
    reg  [10:0] final_limit;
    reg  [10:0] final_remaining;

    // Read pipeline
    reg         request_final;
    reg         bank_valid;
    reg         bank_set;
    reg  [3:0]  bank_mask;
    reg         bank_final;
    reg         data_valid;
    reg  [3:0]  data_mask;
    reg  [3:0]  data_entry_valid;
    reg  [39:0] data_offset;
    reg         data_final;

    // Word FIFO ahead of the output register
    reg  [43:0] word [0:3];
    reg  [1:0]  word_write;
    reg  [1:0]  word_read;
    reg  [2:0]  word_count;

    wire        pending_a = (drain_pointer_a < committed_top_a);
    wire        pending_b = (drain_pointer_b < committed_top_b);
    wire        committed_pending = pending_a || pending_b;
    wire        final_reading = final_active && !committed_pending && (final_pointer < final_limit) && (final_remaining != 11'd0);
    wire [3:0]  words_held = {3'd0, request_valid} + {3'd0, bank_valid} + {3'd0, data_valid} + {1'b0, word_count} + {3'd0, drain_valid};
    wire        credit = (words_held < 4'd5);
    wire        issue_a = credit && pending_a;
    wire        issue_b = credit && !pending_a && pending_b;
    wire        issue_final = credit && final_reading;
    wire [10:0] pointer = pending_a ? drain_pointer_a : (pending_b ? drain_pointer_b : final_pointer);
    wire [10:0] limit = pending_a ? committed_top_a : (pending_b ? committed_top_b : final_limit);
    wire [7:0]  row = pointer[9:2];
    wire [10:0] row_end = {{1'b0, row} + 9'd1, 2'b00};
    wire [10:0] committed_next = (row_end < limit) ? row_end : limit;
    wire        output_free = !drain_valid || drain_ready;
    wire        word_pop = output_free && (word_count != 3'd0);

    reg  [3:0]  next_mask;
    reg  [3:0]  keep;
    reg  [3:0]  word_mask;
    reg  [2:0]  kept_before;
    reg  [2:0]  kept_total;
    reg  [3:0]  bank_entry_valid;
    reg  [39:0] bank_offset;
    integer     slot;

    // Mask the slots of one row inside the region
    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            next_mask[slot] = ({1'b0, row, slot[1:0]} >= pointer) && ({1'b0, row, slot[1:0]} < limit);
        end
    end

    // Drain committed entries first, set A before set B
    always @(posedge clock) begin
        if (reset || query_end) begin
            drain_pointer_a <= 11'd0;
            drain_pointer_b <= 11'd0;
        end else if (issue_a) begin
            drain_pointer_a <= committed_next;
        end else if (issue_b) begin
            drain_pointer_b <= committed_next;
        end
    end

    // Then the final region, up to the take count
    always @(posedge clock) begin
        if (reset || query_end) begin
            final_active <= 1'b0;
            final_remaining <= 11'd0;
        end else if (final_start) begin
            final_active <= 1'b1;
            final_remaining <= final_take;
        end else if (data_valid && data_final) begin
            final_remaining <= final_remaining - {8'd0, kept_total};
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            final_region_set <= 1'b0;
            final_limit <= 11'd0;
            final_pointer <= 11'd0;
        end else if (final_start) begin
            final_region_set <= final_set;
            final_limit <= final_end;
            final_pointer <= final_begin;
        end else if (issue_final) begin
            final_pointer <= row_end;
        end
    end

    // End the query once the final region is spent
    assign query_end = final_active && !committed_pending && !request_valid && !bank_valid && !data_valid
                    && ((final_pointer >= final_limit) || (final_remaining == 11'd0));

    // Register the request at the bank pins
    always @(posedge clock) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= issue_a || issue_b || issue_final;
        end
    end

    always @(posedge clock) begin
        request_set <= pending_a ? 1'b0 : (pending_b ? 1'b1 : final_region_set);
        request_row <= row;
        request_mask <= next_mask;
        request_final <= !committed_pending;
    end

    // Register the bank outputs
    always @(posedge clock) begin
        if (reset) begin
            bank_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            bank_valid <= request_valid;
            data_valid <= bank_valid;
        end
    end

    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            bank_entry_valid[slot] = bank_set ? bank_data[32*(slot+4)+26] : bank_data[32*slot+26];
            bank_offset[10*slot +: 10] = bank_set ? bank_data[32*(slot+4)+16 +: 10] : bank_data[32*slot+16 +: 10];
        end
    end

    always @(posedge clock) begin
        bank_set <= request_set;
        bank_mask <= request_mask;
        bank_final <= request_final;
        data_mask <= bank_mask;
        data_final <= bank_final;
        data_entry_valid <= bank_entry_valid;
        data_offset <= bank_offset;
    end

    // Keep valid entries, and in the final region only as many as the take
    always @* begin
        kept_before = 3'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            keep[slot] = data_mask[slot] && data_entry_valid[slot];
            word_mask[slot] = keep[slot] && (!data_final || ({8'd0, kept_before} < final_remaining));
            kept_before = kept_before + {2'd0, keep[slot]};
        end
        kept_total = {2'd0, word_mask[0]} + {2'd0, word_mask[1]} + {2'd0, word_mask[2]} + {2'd0, word_mask[3]};
    end

    // Queue words and present them at the port until taken. drain_ready loads
    // the output register directly, the one input used ahead of a flop, so a
    // word that is taken is replaced in the next cycle.
    always @(posedge clock) begin
        if (reset) begin
            word_write <= 2'd0;
            word_read <= 2'd0;
            word_count <= 3'd0;
        end else begin
            word_write <= word_write + {1'b0, data_valid && (|word_mask)};
            word_read <= word_read + {1'b0, word_pop};
            word_count <= word_count + {2'd0, data_valid && (|word_mask)} - {2'd0, word_pop};
        end
    end

    always @(posedge clock) begin
        if (data_valid && (|word_mask)) begin
            word[word_write] <= {word_mask, data_offset};
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            drain_valid <= 1'b0;
        end else if (output_free) begin
            drain_valid <= (word_count != 3'd0);
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            drain_mask <= 4'd0;
        end else if (word_pop) begin
            drain_mask <= word[word_read][43:40];
        end
    end

    always @(posedge clock) begin
        if (word_pop) begin
            drain_offset <= word[word_read][39:0];
        end
    end

    // Arm the checks after a long reset
    // A simulation may start from any register state, and the reset pipeline
    // then passes random values for a few cycles, so the checks wait until the
    // reset has been seen in eight cycles in a row.
    reg [7:0] reset_history = 8'd0;

    always @(posedge clock)
        reset_history <= {reset_history[6:0], reset} | {8{&reset_history}};

    // Check the drain stays below the committed tops
    always @(posedge clock) begin
        if ((&reset_history) && !reset) begin
            assert (drain_pointer_a <= committed_top_a)
                else $error("drain passes the committed top of set A");
            assert (drain_pointer_b <= committed_top_b)
                else $error("drain passes the committed top of set B");
            assert (!(data_valid && (|word_mask) && !word_pop && (word_count == 3'd4)))
                else $error("drain word FIFO overflow");
        end
    end

endmodule
