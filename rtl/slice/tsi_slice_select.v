// Select unit

module tsi_slice_select (
    input  wire         clock,
    input  wire         reset,
    input  wire         pass_start,
    input  wire         refine,
    input  wire         dest_set,
    input  wire [15:0]  pivot_low,
    input  wire [15:0]  pivot_high,
    input  wire [10:0]  above_start,
    input  wire [10:0]  between_start,
    input  wire         group_valid,
    input  wire [107:0] group_data,
    output wire         group_pop,
    input  wire [15:0]  queue_room,
    output reg  [7:0]   push_up_valid,
    output reg  [63:0]  push_up_row,
    output reg  [215:0] push_up_data,
    output reg  [7:0]   push_down_valid,
    output reg  [63:0]  push_down_row,
    output reg  [215:0] push_down_data,
    output wire         blocked,
    output wire         busy,
    output reg  [10:0]  above_pointer,
    output reg  [10:0]  between_pointer,
    output reg  [10:0]  below_length,
    output reg  [10:0]  above_count,
    output reg  [10:0]  between_count,
    output reg  [10:0]  below_count,
    output reg  [15:0]  above_min,
    output reg  [15:0]  above_max,
    output reg  [15:0]  between_min,
    output reg  [15:0]  between_max,
    output reg  [15:0]  below_min,
    output reg  [15:0]  below_max
);

    localparam [15:0] EMPTY_MIN = 16'h7FFF;
    localparam [15:0] EMPTY_MAX = 16'h8000;

    // Classified group
    reg          held_valid;
    reg  [3:0]   held_slot_valid;
    reg  [3:0]   held_above;
    reg  [3:0]   held_below;
    reg  [63:0]  held_score;
    reg  [39:0]  held_offset;

    reg  [3:0]   head_above;
    reg  [3:0]   head_below;
    reg  [3:0]   head_slot_valid;
    reg  [63:0]  head_score;
    reg  [39:0]  head_offset;

    // Placement of each slot
    reg  [3:0]   is_above;
    reg  [3:0]   is_between;
    reg  [3:0]   is_below;
    reg  [3:0]   is_down;
    reg  [39:0]  above_position;
    reg  [39:0]  between_position;
    reg  [39:0]  down_position;
    reg  [2:0]   above_total;
    reg  [2:0]   between_total;
    reg  [2:0]   below_total;
    reg  [2:0]   down_total;
    reg  [15:0]  above_hit;
    reg  [15:0]  between_hit;
    reg  [15:0]  down_hit;
    reg  [3:0]   up_slots;
    reg  [3:0]   down_slots;
    reg  [7:0]   over_room;
    reg  [7:0]   up_need;
    reg  [7:0]   down_need;
    reg  [7:0]   up_row;
    reg  [7:0]   down_row;
    reg  [26:0]  up_entry;
    reg  [26:0]  down_entry;
    reg  [1:0]   room;
    reg          in_dest;

    // Group range of each bucket
    reg          taken_valid;
    reg  [3:0]   taken_above;
    reg  [3:0]   taken_between;
    reg  [3:0]   taken_below;
    reg  [63:0]  taken_score;
    reg          range_valid;
    reg  [15:0]  group_above_min;
    reg  [15:0]  group_above_max;
    reg  [15:0]  group_between_min;
    reg  [15:0]  group_between_max;
    reg  [15:0]  group_below_min;
    reg  [15:0]  group_below_max;
    reg  [63:0]  above_low;
    reg  [63:0]  above_high;
    reg  [63:0]  between_low;
    reg  [63:0]  between_high;
    reg  [63:0]  below_low;
    reg  [63:0]  below_high;

    wire         advance;
    wire         load;
    integer      slot;
    integer      bank;

    function [15:0] smaller;
        input [15:0] first;
        input [15:0] second;
        begin
            smaller = ($signed(first) < $signed(second)) ? first : second;
        end
    endfunction

    function [15:0] larger;
        input [15:0] first;
        input [15:0] second;
        begin
            larger = ($signed(first) > $signed(second)) ? first : second;
        end
    endfunction

    // Compare the FIFO head with the pivots
    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            head_slot_valid[slot] = group_data[27*slot+26];
            head_offset[10*slot +: 10] = group_data[27*slot+16 +: 10];
            head_score[16*slot +: 16] = group_data[27*slot +: 16];
            head_above[slot] = ($signed(group_data[27*slot +: 16]) > $signed(pivot_high));
            head_below[slot] = !head_above[slot] && ($signed(group_data[27*slot +: 16]) < $signed(pivot_low));
        end
    end

    assign load = !held_valid || advance;
    assign group_pop = group_valid && load;

    always @(posedge clock) begin
        if (reset) begin
            held_valid <= 1'b0;
        end else if (load) begin
            held_valid <= group_valid;
        end
    end

    always @(posedge clock) begin
        if (load) begin
            held_slot_valid <= head_slot_valid;
            held_above <= head_above;
            held_below <= head_below;
            held_score <= head_score;
            held_offset <= head_offset;
        end
    end

    // Rank each slot within its stream
    always @* begin
        above_total = 3'd0;
        between_total = 3'd0;
        below_total = 3'd0;
        down_total = 3'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            is_above[slot] = held_valid && held_slot_valid[slot] && held_above[slot];
            is_below[slot] = held_valid && held_slot_valid[slot] && held_below[slot];
            is_between[slot] = held_valid && held_slot_valid[slot] && !held_above[slot] && !held_below[slot];

            // A score pass puts a filler into below for every between entry,
            // which keeps above and below on different banks. Refine passes
            // write no fillers.
            is_down[slot] = is_below[slot] || (is_between[slot] && !refine);

            above_position[10*slot +: 10] = above_pointer[9:0] + {7'd0, above_total};
            between_position[10*slot +: 10] = between_pointer[9:0] + {7'd0, between_total};
            down_position[10*slot +: 10] = ~below_length[9:0] - {7'd0, down_total};
            above_total = above_total + {2'd0, is_above[slot]};
            between_total = between_total + {2'd0, is_between[slot]};
            below_total = below_total + {2'd0, is_below[slot]};
            down_total = down_total + {2'd0, is_down[slot]};
        end
    end

    // Find the bank of each write
    always @* begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                above_hit[4*bank+slot] = is_above[slot] && (above_position[10*slot +: 2] == bank[1:0]);
                between_hit[4*bank+slot] = is_between[slot] && (between_position[10*slot +: 2] == bank[1:0]);
                down_hit[4*bank+slot] = is_down[slot] && (down_position[10*slot +: 2] == bank[1:0]);
            end
        end
    end

    // Route writes to the eight bank queues
    always @* begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            in_dest = (bank[2] == dest_set);
            if (in_dest) begin
                up_slots = above_hit[4*bank[1:0] +: 4];
                down_slots = down_hit[4*bank[1:0] +: 4];
            end else begin
                up_slots = between_hit[4*bank[1:0] +: 4];
                down_slots = 4'b0000;
            end
            up_need[bank] = |up_slots;
            down_need[bank] = |down_slots;
            room = queue_room[2*bank +: 2];
            over_room[bank] = ({1'b0, up_need[bank]} + {1'b0, down_need[bank]}) > room;

            up_entry = 27'd0;
            down_entry = 27'd0;
            up_row = 8'd0;
            down_row = 8'd0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (up_slots[slot]) begin
                    up_entry = {1'b1, held_offset[10*slot +: 10], held_score[16*slot +: 16]};
                    up_row = in_dest ? above_position[10*slot+2 +: 8] : between_position[10*slot+2 +: 8];
                end
                if (down_slots[slot]) begin
                    down_entry = is_below[slot] ? {1'b1, held_offset[10*slot +: 10], held_score[16*slot +: 16]} : 27'd0;
                    down_row = down_position[10*slot+2 +: 8];
                end
            end
            push_up_data[27*bank +: 27] = up_entry;
            push_down_data[27*bank +: 27] = down_entry;
            push_up_row[8*bank +: 8] = up_row;
            push_down_row[8*bank +: 8] = down_row;
        end
    end

    // Stall the whole group when any queue lacks room. In a score pass, groups
    // of four or two consecutive tokens never put two writes on one bank.
    // Groups of three can, and the queues absorb most but not all of it.
    assign blocked = held_valid && (|over_room);
    assign advance = held_valid && !blocked;
    assign busy = held_valid || taken_valid || range_valid;

    always @* begin
        push_up_valid = up_need & {8{advance}};
        push_down_valid = down_need & {8{advance}};
    end

    // Move the region pointers and counts
    always @(posedge clock) begin
        if (reset) begin
            above_pointer <= 11'd0;
            between_pointer <= 11'd0;
            below_length <= 11'd0;
            above_count <= 11'd0;
            between_count <= 11'd0;
            below_count <= 11'd0;
        end else if (pass_start) begin
            above_pointer <= above_start;
            between_pointer <= between_start;
            below_length <= 11'd0;
            above_count <= 11'd0;
            between_count <= 11'd0;
            below_count <= 11'd0;
        end else if (advance) begin
            above_pointer <= above_pointer + {8'd0, above_total};
            between_pointer <= between_pointer + {8'd0, between_total};
            below_length <= below_length + {8'd0, down_total};
            above_count <= above_count + {8'd0, above_total};
            between_count <= between_count + {8'd0, between_total};
            below_count <= below_count + {8'd0, below_total};
        end
    end

    // Copy the group that advanced, so the range stages need no enable
    always @(posedge clock) begin
        if (reset) begin
            taken_valid <= 1'b0;
        end else begin
            taken_valid <= advance;
        end
    end

    always @(posedge clock) begin
        taken_above <= is_above;
        taken_between <= is_between;
        taken_below <= is_below;
        taken_score <= held_score;
    end

    // Reduce the group to a range per bucket
    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            above_low[16*slot +: 16] = taken_above[slot] ? taken_score[16*slot +: 16] : EMPTY_MIN;
            above_high[16*slot +: 16] = taken_above[slot] ? taken_score[16*slot +: 16] : EMPTY_MAX;
            between_low[16*slot +: 16] = taken_between[slot] ? taken_score[16*slot +: 16] : EMPTY_MIN;
            between_high[16*slot +: 16] = taken_between[slot] ? taken_score[16*slot +: 16] : EMPTY_MAX;
            below_low[16*slot +: 16] = taken_below[slot] ? taken_score[16*slot +: 16] : EMPTY_MIN;
            below_high[16*slot +: 16] = taken_below[slot] ? taken_score[16*slot +: 16] : EMPTY_MAX;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            range_valid <= 1'b0;
        end else begin
            range_valid <= taken_valid;
        end
    end

    always @(posedge clock) begin
        group_above_min <= smaller(smaller(above_low[15:0], above_low[31:16]), smaller(above_low[47:32], above_low[63:48]));
        group_above_max <= larger(larger(above_high[15:0], above_high[31:16]), larger(above_high[47:32], above_high[63:48]));
        group_between_min <= smaller(smaller(between_low[15:0], between_low[31:16]), smaller(between_low[47:32], between_low[63:48]));
        group_between_max <= larger(larger(between_high[15:0], between_high[31:16]), larger(between_high[47:32], between_high[63:48]));
        group_below_min <= smaller(smaller(below_low[15:0], below_low[31:16]), smaller(below_low[47:32], below_low[63:48]));
        group_below_max <= larger(larger(below_high[15:0], below_high[31:16]), larger(below_high[47:32], below_high[63:48]));
    end

    // Fold group ranges into the pass range
    always @(posedge clock) begin
        if (reset || pass_start) begin
            above_min <= EMPTY_MIN;
            above_max <= EMPTY_MAX;
            between_min <= EMPTY_MIN;
            between_max <= EMPTY_MAX;
            below_min <= EMPTY_MIN;
            below_max <= EMPTY_MAX;
        end else if (range_valid) begin
            above_min <= smaller(above_min, group_above_min);
            above_max <= larger(above_max, group_above_max);
            between_min <= smaller(between_min, group_between_min);
            between_max <= larger(between_max, group_between_max);
            below_min <= smaller(below_min, group_below_min);
            below_max <= larger(below_max, group_below_max);
        end
    end

    // Arm the checks after a long reset
    // A simulation may start from any register state, and the reset pipeline
    // then passes random values for a few cycles, so the checks wait until the
    // reset has been seen in eight cycles in a row.
    reg [7:0] reset_history = 8'd0;

    always @(posedge clock)
        reset_history <= {reset_history[6:0], reset} | {8{&reset_history}};

    // Check that the regions of a pass fit their sets
    always @(posedge clock) begin
        if ((&reset_history) && !reset) begin
            assert (({1'b0, above_pointer} + {1'b0, below_length}) <= 12'd1024)
                else $error("above and below regions overlap");
            assert (between_pointer <= 11'd1024)
                else $error("between region passes the end of its set");
        end
    end

endmodule
