// Refine pass reads

module tsi_slice_refine_read (
    input  wire         clock,
    input  wire         reset,
    input  wire         refine_start,
    input  wire         region_set,
    input  wire [10:0]  region_start,
    input  wire [10:0]  region_end,
    input  wire         room,
    input  wire         pass_grant,
    output reg          request_valid,
    output reg  [7:0]   request_row,
    output reg  [3:0]   request_mask,
    output wire [10:0]  read_bound,
    input  wire [255:0] bank_data,
    output wire         group_valid,
    output reg  [107:0] group_data,
    output wire         busy,
    output wire [1:0]   in_flight
);

    reg         reading;
    reg  [10:0] read_pointer;
    reg  [10:0] request_start;
    reg         bank_valid;
    reg  [3:0]  bank_mask;
    reg  [3:0]  next_mask;
    reg  [26:0] entry;

    wire [7:0]  row = read_pointer[9:2];
    wire [10:0] row_end = {{1'b0, row} + 9'd1, 2'b00};
    wire        request_free = !request_valid || pass_grant;
    wire        issue = reading && room && request_free;
    integer     slot;

    // Read one row of up to four entries a cycle, in ascending order, so that
    // between entries written back in place land only where reads have been.
    // This holds for a below region too, which was written downwards.
    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            next_mask[slot] = ({1'b0, row, slot[1:0]} >= read_pointer) && ({1'b0, row, slot[1:0]} < region_end);
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            reading <= 1'b0;
            read_pointer <= 11'd0;
        end else if (refine_start) begin
            reading <= (region_start < region_end);
            read_pointer <= region_start;
        end else if (issue) begin
            reading <= (row_end < region_end);
            read_pointer <= row_end;
        end
    end

    // Hold a request until the bank arbiter grants it
    always @(posedge clock) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else if (request_free) begin
            request_valid <= issue;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            request_row <= 8'd0;
            request_mask <= 4'd0;
            request_start <= 11'd0;
        end else if (issue) begin
            request_row <= row;
            request_mask <= next_mask;
            request_start <= read_pointer;
        end
    end

    // Everything below the pending request has been read
    assign read_bound = request_valid ? request_start : read_pointer;

    // Take the source set's banks one cycle after the read
    always @(posedge clock) begin
        if (reset) begin
            bank_valid <= 1'b0;
        end else begin
            bank_valid <= request_valid && pass_grant;
        end
    end

    always @(posedge clock) begin
        bank_mask <= request_mask;
    end

    assign group_valid = bank_valid;

    // Fillers arrive with a clear valid bit and are skipped
    always @* begin
        group_data = 108'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            entry = region_set ? bank_data[32*(slot+4) +: 27] : bank_data[32*slot +: 27];
            group_data[27*slot +: 26] = entry[25:0];
            group_data[27*slot+26] = bank_mask[slot] && entry[26];
        end
    end

    assign busy = reading || request_valid || bank_valid;
    assign in_flight = {1'b0, request_valid} + {1'b0, bank_valid};

endmodule
