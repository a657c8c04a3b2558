// Key sketch banks

module tsi_slice_key_store (
    input  wire         clock,
    input  wire         reset,
    input  wire         write,
    input  wire [8:0]   pair,
    input  wire [127:0] write_data,
    input  wire [3:0]   read_enable,
    input  wire [31:0]  read_row,
    output wire [255:0] read_data
);

    genvar bank;

    // Arm the checks after a long reset
    // A simulation may start from any register state, and the reset pipeline
    // then passes random values for a few cycles, so the checks wait until the
    // reset has been seen in eight cycles in a row.
    reg [7:0] reset_history = 8'd0;

    always @(posedge clock)
        reset_history <= {reset_history[6:0], reset} | {8{&reset_history}};

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank

            // Pair bit 0 picks banks 0 and 1 or banks 2 and 3
            wire       bank_write = write && (pair[0] == (bank >= 2));
            wire [7:0] address = bank_write ? pair[8:1] : read_row[8*bank +: 8];

            tsi_sram_256x64 u_bank (
                .clock      (clock),
                .enable     (bank_write || read_enable[bank]),
                .write      (bank_write),
                .address    (address),
                .write_data (write_data[64*(bank%2) +: 64]),
                .read_data  (read_data[64*bank +: 64])
            );

            // Check one access a cycle
            always @(posedge clock) begin
                if ((&reset_history) && !reset) begin
                    assert (!(bank_write && read_enable[bank]))
                        else $error("key bank %0d written and read in one cycle", bank);
                end
            end

        end
    endgenerate

endmodule
