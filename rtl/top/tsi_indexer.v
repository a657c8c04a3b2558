// Token-selection indexer

module tsi_indexer (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         apb_clk,
  input  wire         apb_rst_n,
  input  wire         query_valid,
  output wire         query_ready,
  input  wire [127:0] query_vector,
  input  wire [13:0]  query_k,
  input  wire [7:0]   query_head,
  input  wire         key_valid,
  output wire         key_ready,
  input  wire [127:0] key_data,
  input  wire [11:0]  key_address,
  output wire         index_valid,
  input  wire         index_ready,
  output wire [103:0] index_data,
  output wire [3:0]   index_count,
  output wire         index_last,
  output wire [7:0]   index_head,
  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [17:0]  scan_in,
  output wire [17:0]  scan_out
);

  localparam [2:0] CODE_SAMPLE = 3'd1;
  localparam [2:0] CODE_DECIDE = 3'd3;
  localparam [3:0] QUERY_LATENCY_LIMIT = 4'd5;
  localparam [3:0] TURNAROUND_LIMIT = 4'd8;

  // Resets
  wire core_reset_n;
  wire core_crossing_reset_n;
  wire slice_reset_middle_n;
  wire core_settled;
  wire apb_reset_n;
  wire apb_core_up;
  wire apb_crossing_reset_n;

  tsi_reset_control u_reset (
    .core_clk              (core_clk),
    .apb_clk               (apb_clk),
    .test_mode             (test_mode),
    .core_rst_n            (core_rst_n),
    .apb_rst_n             (apb_rst_n),
    .core_reset_n          (core_reset_n),
    .core_crossing_reset_n (core_crossing_reset_n),
    .slice_reset_middle_n  (slice_reset_middle_n),
    .core_settled          (core_settled),
    .apb_reset_n           (apb_reset_n),
    .apb_core_up           (apb_core_up),
    .apb_crossing_reset_n  (apb_crossing_reset_n)
  );

  // Register block and its crossing
  wire        request_toggle;
  wire        request_write;
  wire        request_control;
  wire [13:0] request_tokens;
  wire [1:0]  request_select;
  wire        acknowledge_toggle;
  wire [31:0] response_data;
  wire        core_ready;
  wire        key_open;
  wire        query_enable;
  wire [13:0] valid_tokens;
  wire        query_active;
  wire        key_path_empty;
  wire        query_done;
  wire        pass_started;
  wire [7:0]  slice_stall;

  tsi_apb_registers u_apb (
    .apb_clk              (apb_clk),
    .apb_reset_n          (apb_reset_n),
    .apb_crossing_reset_n (apb_crossing_reset_n),
    .apb_core_up          (apb_core_up),
    .scan_en              (scan_en),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_control      (request_control),
    .request_tokens       (request_tokens),
    .request_select       (request_select),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data)
  );

  tsi_register_bridge u_bridge (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .core_crossing_reset_n (core_crossing_reset_n),
    .core_settled          (core_settled),
    .scan_en               (scan_en),
    .request_toggle        (request_toggle),
    .request_write         (request_write),
    .request_control       (request_control),
    .request_tokens        (request_tokens),
    .request_select        (request_select),
    .acknowledge_toggle    (acknowledge_toggle),
    .response_data         (response_data),
    .core_ready            (core_ready),
    .key_open              (key_open),
    .query_enable          (query_enable),
    .valid_tokens          (valid_tokens),
    .query_active          (query_active),
    .key_path_empty        (key_path_empty),
    .query_done            (query_done),
    .pass_started          (pass_started),
    .slice_stall           (slice_stall)
  );

  // Query port at the south edge
  wire         query_ready_q;
  wire         query_open;
  wire         query_accept;
  wire         query_offered;
  wire         query_waiting;
  wire [127:0] query_vector_q;
  wire [13:0]  query_k_q;
  wire [7:0]   query_head_q;

  tsi_query_port u_query (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .query_valid  (query_valid),
    .query_vector (query_vector),
    .query_k      (query_k),
    .query_head   (query_head),
    .ready_q      (query_ready_q),
    .open         (query_open),
    .accept       (query_accept),
    .offered      (query_offered),
    .vector_q     (query_vector_q),
    .k_q          (query_k_q),
    .head_q       (query_head_q)
  );

  // Key-load path
  wire         key_ready_q;
  wire         hold_active;
  wire         key_offer_valid;
  wire [127:0] key_offer_data;
  wire [11:0]  key_offer_address;
  wire         key_offer_taken;
  wire         key_fifo_empty;
  wire         key_untagged_pending;

  tsi_key_path u_key (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .key_valid        (key_valid),
    .key_data         (key_data),
    .key_address      (key_address),
    .ready_q          (key_ready_q),
    .core_ready       (key_open),
    .hold_active      (hold_active),
    .query_waiting    (query_waiting),
    .offer_valid      (key_offer_valid),
    .offer_data       (key_offer_data),
    .offer_address    (key_offer_address),
    .offer_taken      (key_offer_taken),
    .fifo_empty       (key_fifo_empty),
    .untagged_pending (key_untagged_pending),
    .path_empty       (key_path_empty)
  );

  // Slice results and drains
  wire [7:0]   result_valid;
  wire [15:0]  result_kind;
  wire [383:0] result_data;
  wire [7:0]   drain_valid;
  wire [31:0]  drain_mask;
  wire [319:0] drain_offset;
  wire [7:0]   drain_ready;

  // Pivot chooser
  wire        pivot_start;
  wire [13:0] next_tokens;
  wire        pivot_done;
  wire [15:0] pivot_low;
  wire [15:0] pivot_high;

  tsi_pivot_chooser u_pivot (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .start        (pivot_start),
    .k            (query_k_q),
    .tokens       (next_tokens),
    .result_valid (result_valid),
    .result_kind  (result_kind),
    .result_data  (result_data),
    .done         (pivot_done),
    .pivot_low    (pivot_low),
    .pivot_high   (pivot_high)
  );

  // Decision
  wire        run_start;
  wire [13:0] run_total;
  wire [7:0]  run_head;
  wire        pass_complete;
  wire        decide_valid;
  wire [1:0]  decide_bucket;
  wire        decide_final;
  wire [87:0] decide_take;
  wire        refine_valid;
  wire [15:0] refine_low;
  wire [15:0] refine_high;

  tsi_decision u_decision (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .query_start   (run_start),
    .query_total   (run_total),
    .result_valid  (result_valid),
    .result_kind   (result_kind),
    .result_data   (result_data),
    .pass_complete (pass_complete),
    .decide_valid  (decide_valid),
    .decide_bucket (decide_bucket),
    .decide_final  (decide_final),
    .decide_take   (decide_take),
    .refine_valid  (refine_valid),
    .refine_low    (refine_low),
    .refine_high   (refine_high)
  );

  // Sequencer and broadcast register
  wire         sample_accept;
  wire         drain_complete;
  wire         broadcast_key_valid;
  wire [2:0]   broadcast_key_slice;
  wire [8:0]   broadcast_key_pair;
  wire [127:0] broadcast_data;
  wire         broadcast_command_valid;
  wire [2:0]   broadcast_command_code;
  wire [87:0]  broadcast_command_count;
  wire [15:0]  broadcast_pivot_low;
  wire [15:0]  broadcast_pivot_high;
  wire [1:0]   broadcast_bucket;
  wire         broadcast_final;

  tsi_sequencer u_sequencer (
    .core_clk                (core_clk),
    .core_reset_n            (core_reset_n),
    .core_ready              (core_ready),
    .query_enable            (query_enable),
    .valid_tokens            (valid_tokens),
    .query_accept            (query_accept),
    .query_vector            (query_vector_q),
    .query_k                 (query_k_q),
    .query_head              (query_head_q),
    .query_open              (query_open),
    .query_offered           (query_offered),
    .query_waiting           (query_waiting),
    .sample_accept           (sample_accept),
    .key_offer_valid         (key_offer_valid),
    .key_offer_data          (key_offer_data),
    .key_offer_address       (key_offer_address),
    .key_offer_taken         (key_offer_taken),
    .key_fifo_empty          (key_fifo_empty),
    .key_untagged_pending    (key_untagged_pending),
    .hold_active             (hold_active),
    .pivot_start             (pivot_start),
    .next_tokens_out         (next_tokens),
    .pivot_done              (pivot_done),
    .pivot_low               (pivot_low),
    .pivot_high              (pivot_high),
    .run_start               (run_start),
    .run_total               (run_total),
    .run_head                (run_head),
    .pass_complete           (pass_complete),
    .decide_valid            (decide_valid),
    .decide_bucket           (decide_bucket),
    .decide_final            (decide_final),
    .decide_take             (decide_take),
    .refine_valid            (refine_valid),
    .refine_low              (refine_low),
    .refine_high             (refine_high),
    .drain_complete          (drain_complete),
    .query_active            (query_active),
    .pass_started            (pass_started),
    .broadcast_key_valid     (broadcast_key_valid),
    .broadcast_key_slice     (broadcast_key_slice),
    .broadcast_key_pair      (broadcast_key_pair),
    .broadcast_data          (broadcast_data),
    .broadcast_command_valid (broadcast_command_valid),
    .broadcast_command_code  (broadcast_command_code),
    .broadcast_command_count (broadcast_command_count),
    .broadcast_pivot_low     (broadcast_pivot_low),
    .broadcast_pivot_high    (broadcast_pivot_high),
    .broadcast_bucket        (broadcast_bucket),
    .broadcast_final         (broadcast_final)
  );

  // Drain arbiter and index port
  wire [2:0]   output_occupancy;
  wire         beat_valid;
  wire [103:0] beat_data;
  wire [3:0]   beat_count;
  wire         beat_last;
  wire [7:0]   beat_head;
  wire         index_valid_q;

  tsi_drain_arbiter u_drain (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .drain_valid      (drain_valid),
    .drain_mask       (drain_mask),
    .drain_offset     (drain_offset),
    .drain_ready      (drain_ready),
    .run_start        (run_start),
    .run_total        (run_total),
    .run_head         (run_head),
    .output_occupancy (output_occupancy),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_count       (beat_count),
    .beat_last        (beat_last),
    .beat_head        (beat_head),
    .drain_complete   (drain_complete)
  );

  tsi_index_port u_index (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_count   (beat_count),
    .beat_last    (beat_last),
    .beat_head    (beat_head),
    .occupancy    (output_occupancy),
    .index_ready  (index_ready),
    .valid_q      (index_valid_q),
    .index_data   (index_data),
    .index_count  (index_count),
    .index_last   (index_last),
    .index_head   (index_head),
    .query_done   (query_done)
  );

  // Force the handshake outputs low while the raw reset is asserted
  assign query_ready = query_ready_q & core_rst_n;
  assign key_ready = key_ready_q & core_rst_n;
  assign index_valid = index_valid_q & core_rst_n;

  // Column broadcast registers, column c feeding slices c and c+4
  wire [3:0]   column_reset_n;
  wire [7:0]   slice_key_write;
  wire [35:0]  column_key_pair;
  wire [511:0] column_data;
  wire [3:0]   column_command_valid;
  wire [11:0]  column_command_code;
  wire [87:0]  slice_command_count;
  wire [63:0]  column_pivot_low;
  wire [63:0]  column_pivot_high;
  wire [7:0]   column_bucket;
  wire [3:0]   column_final;

  tsi_broadcast_column #(.COLUMN(0)) u_column0 (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .slice_reset_middle_n (slice_reset_middle_n),
    .key_valid            (broadcast_key_valid),
    .key_slice            (broadcast_key_slice),
    .key_pair             (broadcast_key_pair),
    .data                 (broadcast_data),
    .command_valid        (broadcast_command_valid),
    .command_code         (broadcast_command_code),
    .count_lower_in       (broadcast_command_count[10:0]),
    .count_upper_in       (broadcast_command_count[54:44]),
    .pivot_low            (broadcast_pivot_low),
    .pivot_high           (broadcast_pivot_high),
    .bucket               (broadcast_bucket),
    .command_final        (broadcast_final),
    .slice_reset_n        (column_reset_n[0]),
    .key_write_lower      (slice_key_write[0]),
    .key_write_upper      (slice_key_write[4]),
    .key_pair_q           (column_key_pair[8:0]),
    .data_q               (column_data[127:0]),
    .command_valid_q      (column_command_valid[0]),
    .command_code_q       (column_command_code[2:0]),
    .command_count_lower  (slice_command_count[10:0]),
    .command_count_upper  (slice_command_count[54:44]),
    .pivot_low_q          (column_pivot_low[15:0]),
    .pivot_high_q         (column_pivot_high[15:0]),
    .bucket_q             (column_bucket[1:0]),
    .command_final_q      (column_final[0])
  );

  tsi_broadcast_column #(.COLUMN(1)) u_column1 (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .slice_reset_middle_n (slice_reset_middle_n),
    .key_valid            (broadcast_key_valid),
    .key_slice            (broadcast_key_slice),
    .key_pair             (broadcast_key_pair),
    .data                 (broadcast_data),
    .command_valid        (broadcast_command_valid),
    .command_code         (broadcast_command_code),
    .count_lower_in       (broadcast_command_count[21:11]),
    .count_upper_in       (broadcast_command_count[65:55]),
    .pivot_low            (broadcast_pivot_low),
    .pivot_high           (broadcast_pivot_high),
    .bucket               (broadcast_bucket),
    .command_final        (broadcast_final),
    .slice_reset_n        (column_reset_n[1]),
    .key_write_lower      (slice_key_write[1]),
    .key_write_upper      (slice_key_write[5]),
    .key_pair_q           (column_key_pair[17:9]),
    .data_q               (column_data[255:128]),
    .command_valid_q      (column_command_valid[1]),
    .command_code_q       (column_command_code[5:3]),
    .command_count_lower  (slice_command_count[21:11]),
    .command_count_upper  (slice_command_count[65:55]),
    .pivot_low_q          (column_pivot_low[31:16]),
    .pivot_high_q         (column_pivot_high[31:16]),
    .bucket_q             (column_bucket[3:2]),
    .command_final_q      (column_final[1])
  );

  tsi_broadcast_column #(.COLUMN(2)) u_column2 (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .slice_reset_middle_n (slice_reset_middle_n),
    .key_valid            (broadcast_key_valid),
    .key_slice            (broadcast_key_slice),
    .key_pair             (broadcast_key_pair),
    .data                 (broadcast_data),
    .command_valid        (broadcast_command_valid),
    .command_code         (broadcast_command_code),
    .count_lower_in       (broadcast_command_count[32:22]),
    .count_upper_in       (broadcast_command_count[76:66]),
    .pivot_low            (broadcast_pivot_low),
    .pivot_high           (broadcast_pivot_high),
    .bucket               (broadcast_bucket),
    .command_final        (broadcast_final),
    .slice_reset_n        (column_reset_n[2]),
    .key_write_lower      (slice_key_write[2]),
    .key_write_upper      (slice_key_write[6]),
    .key_pair_q           (column_key_pair[26:18]),
    .data_q               (column_data[383:256]),
    .command_valid_q      (column_command_valid[2]),
    .command_code_q       (column_command_code[8:6]),
    .command_count_lower  (slice_command_count[32:22]),
    .command_count_upper  (slice_command_count[76:66]),
    .pivot_low_q          (column_pivot_low[47:32]),
    .pivot_high_q         (column_pivot_high[47:32]),
    .bucket_q             (column_bucket[5:4]),
    .command_final_q      (column_final[2])
  );

  tsi_broadcast_column #(.COLUMN(3)) u_column3 (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .slice_reset_middle_n (slice_reset_middle_n),
    .key_valid            (broadcast_key_valid),
    .key_slice            (broadcast_key_slice),
    .key_pair             (broadcast_key_pair),
    .data                 (broadcast_data),
    .command_valid        (broadcast_command_valid),
    .command_code         (broadcast_command_code),
    .count_lower_in       (broadcast_command_count[43:33]),
    .count_upper_in       (broadcast_command_count[87:77]),
    .pivot_low            (broadcast_pivot_low),
    .pivot_high           (broadcast_pivot_high),
    .bucket               (broadcast_bucket),
    .command_final        (broadcast_final),
    .slice_reset_n        (column_reset_n[3]),
    .key_write_lower      (slice_key_write[3]),
    .key_write_upper      (slice_key_write[7]),
    .key_pair_q           (column_key_pair[35:27]),
    .data_q               (column_data[511:384]),
    .command_valid_q      (column_command_valid[3]),
    .command_code_q       (column_command_code[11:9]),
    .command_count_lower  (slice_command_count[43:33]),
    .command_count_upper  (slice_command_count[87:77]),
    .pivot_low_q          (column_pivot_low[63:48]),
    .pivot_high_q         (column_pivot_high[63:48]),
    .bucket_q             (column_bucket[7:6]),
    .command_final_q      (column_final[3])
  );

  // Slices, lower row 0 to 3 and upper row 4 to 7
  tsi_slice u_slice0 (
    .core_clk           (core_clk),
    .core_rst_n         (column_reset_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0]),
    .key_write          (slice_key_write[0]),
    .key_pair           (column_key_pair[8:0]),
    .broadcast_data     (column_data[127:0]),
    .command_valid      (column_command_valid[0]),
    .command_code       (column_command_code[2:0]),
    .command_count      (slice_command_count[10:0]),
    .command_pivot_low  (column_pivot_low[15:0]),
    .command_pivot_high (column_pivot_high[15:0]),
    .command_bucket     (column_bucket[1:0]),
    .command_final      (column_final[0]),
    .result_valid       (result_valid[0]),
    .result_kind        (result_kind[1:0]),
    .result_data        (result_data[47:0]),
    .drain_valid        (drain_valid[0]),
    .drain_mask         (drain_mask[3:0]),
    .drain_offset       (drain_offset[39:0]),
    .drain_ready        (drain_ready[0]),
    .stall              (slice_stall[0])
  );

  tsi_slice u_slice1 (
    .core_clk           (core_clk),
    .core_rst_n         (column_reset_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2]),
    .key_write          (slice_key_write[1]),
    .key_pair           (column_key_pair[17:9]),
    .broadcast_data     (column_data[255:128]),
    .command_valid      (column_command_valid[1]),
    .command_code       (column_command_code[5:3]),
    .command_count      (slice_command_count[21:11]),
    .command_pivot_low  (column_pivot_low[31:16]),
    .command_pivot_high (column_pivot_high[31:16]),
    .command_bucket     (column_bucket[3:2]),
    .command_final      (column_final[1]),
    .result_valid       (result_valid[1]),
    .result_kind        (result_kind[3:2]),
    .result_data        (result_data[95:48]),
    .drain_valid        (drain_valid[1]),
    .drain_mask         (drain_mask[7:4]),
    .drain_offset       (drain_offset[79:40]),
    .drain_ready        (drain_ready[1]),
    .stall              (slice_stall[1])
  );

  tsi_slice u_slice2 (
    .core_clk           (core_clk),
    .core_rst_n         (column_reset_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4]),
    .key_write          (slice_key_write[2]),
    .key_pair           (column_key_pair[26:18]),
    .broadcast_data     (column_data[383:256]),
    .command_valid      (column_command_valid[2]),
    .command_code       (column_command_code[8:6]),
    .command_count      (slice_command_count[32:22]),
    .command_pivot_low  (column_pivot_low[47:32]),
    .command_pivot_high (column_pivot_high[47:32]),
    .command_bucket     (column_bucket[5:4]),
    .command_final      (column_final[2]),
    .result_valid       (result_valid[2]),
    .result_kind        (result_kind[5:4]),
    .result_data        (result_data[143:96]),
    .drain_valid        (drain_valid[2]),
    .drain_mask         (drain_mask[11:8]),
    .drain_offset       (drain_offset[119:80]),
    .drain_ready        (drain_ready[2]),
    .stall              (slice_stall[2])
  );

  tsi_slice u_slice3 (
    .core_clk           (core_clk),
    .core_rst_n         (column_reset_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6]),
    .key_write          (slice_key_write[3]),
    .key_pair           (column_key_pair[35:27]),
    .broadcast_data     (column_data[511:384]),
    .command_valid      (column_command_valid[3]),
    .command_code       (column_command_code[11:9]),
    .command_count      (slice_command_count[43:33]),
    .command_pivot_low  (column_pivot_low[63:48]),
    .command_pivot_high (column_pivot_high[63:48]),
    .command_bucket     (column_bucket[7:6]),
    .command_final      (column_final[3]),
    .result_valid       (result_valid[3]),
    .result_kind        (result_kind[7:6]),
    .result_data        (result_data[191:144]),
    .drain_valid        (drain_valid[3]),
    .drain_mask         (drain_mask[15:12]),
    .drain_offset       (drain_offset[159:120]),
    .drain_ready        (drain_ready[3]),
    .stall              (slice_stall[3])
  );

  tsi_slice u_slice4 (
    .core_clk           (core_clk),
    .core_rst_n         (column_reset_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8]),
    .key_write          (slice_key_write[4]),
    .key_pair           (column_key_pair[8:0]),
    .broadcast_data     (column_data[127:0]),
    .command_valid      (column_command_valid[0]),
    .command_code       (column_command_code[2:0]),
    .command_count      (slice_command_count[54:44]),
    .command_pivot_low  (column_pivot_low[15:0]),
    .command_pivot_high (column_pivot_high[15:0]),
    .command_bucket     (column_bucket[1:0]),
    .command_final      (column_final[0]),
    .result_valid       (result_valid[4]),
    .result_kind        (result_kind[9:8]),
    .result_data        (result_data[239:192]),
    .drain_valid        (drain_valid[4]),
    .drain_mask         (drain_mask[19:16]),
    .drain_offset       (drain_offset[199:160]),
    .drain_ready        (drain_ready[4]),
    .stall              (slice_stall[4])
  );

  tsi_slice u_slice5 (
    .core_clk           (core_clk),
    .core_rst_n         (column_reset_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:10]),
    .scan_out           (scan_out[11:10]),
    .key_write          (slice_key_write[5]),
    .key_pair           (column_key_pair[17:9]),
    .broadcast_data     (column_data[255:128]),
    .command_valid      (column_command_valid[1]),
    .command_code       (column_command_code[5:3]),
    .command_count      (slice_command_count[65:55]),
    .command_pivot_low  (column_pivot_low[31:16]),
    .command_pivot_high (column_pivot_high[31:16]),
    .command_bucket     (column_bucket[3:2]),
    .command_final      (column_final[1]),
    .result_valid       (result_valid[5]),
    .result_kind        (result_kind[11:10]),
    .result_data        (result_data[287:240]),
    .drain_valid        (drain_valid[5]),
    .drain_mask         (drain_mask[23:20]),
    .drain_offset       (drain_offset[239:200]),
    .drain_ready        (drain_ready[5]),
    .stall              (slice_stall[5])
  );

  tsi_slice u_slice6 (
    .core_clk           (core_clk),
    .core_rst_n         (column_reset_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[13:12]),
    .scan_out           (scan_out[13:12]),
    .key_write          (slice_key_write[6]),
    .key_pair           (column_key_pair[26:18]),
    .broadcast_data     (column_data[383:256]),
    .command_valid      (column_command_valid[2]),
    .command_code       (column_command_code[8:6]),
    .command_count      (slice_command_count[76:66]),
    .command_pivot_low  (column_pivot_low[47:32]),
    .command_pivot_high (column_pivot_high[47:32]),
    .command_bucket     (column_bucket[5:4]),
    .command_final      (column_final[2]),
    .result_valid       (result_valid[6]),
    .result_kind        (result_kind[13:12]),
    .result_data        (result_data[335:288]),
    .drain_valid        (drain_valid[6]),
    .drain_mask         (drain_mask[27:24]),
    .drain_offset       (drain_offset[279:240]),
    .drain_ready        (drain_ready[6]),
    .stall              (slice_stall[6])
  );

  tsi_slice u_slice7 (
    .core_clk           (core_clk),
    .core_rst_n         (column_reset_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:14]),
    .scan_out           (scan_out[15:14]),
    .key_write          (slice_key_write[7]),
    .key_pair           (column_key_pair[35:27]),
    .broadcast_data     (column_data[511:384]),
    .command_valid      (column_command_valid[3]),
    .command_code       (column_command_code[11:9]),
    .command_count      (slice_command_count[87:77]),
    .command_pivot_low  (column_pivot_low[63:48]),
    .command_pivot_high (column_pivot_high[63:48]),
    .command_bucket     (column_bucket[7:6]),
    .command_final      (column_final[3]),
    .result_valid       (result_valid[7]),
    .result_kind        (result_kind[15:14]),
    .result_data        (result_data[383:336]),
    .drain_valid        (drain_valid[7]),
    .drain_mask         (drain_mask[31:28]),
    .drain_offset       (drain_offset[319:280]),
    .drain_ready        (drain_ready[7]),
    .stall              (slice_stall[7])
  );

  // Top chains are stitched after synthesis
  assign scan_out[17:16] = 2'b00;

  // Check the query latency, input register to slice input register. The
  // query takes four cycles through the broadcast, column and slice input
  // registers, five when a decision holds the broadcast register first.
  reg       sample_pending;
  reg [3:0] sample_wait;
  wire      column_sample = column_command_valid[0] & (column_command_code[2:0] == CODE_SAMPLE);

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      sample_pending <= 1'b0;
      sample_wait <= 4'd0;
    end else if (sample_accept) begin
      sample_pending <= 1'b1;
      sample_wait <= 4'd1;
    end else if (sample_pending) begin
      sample_wait <= sample_wait + 4'd1;
      if (column_sample)
        sample_pending <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n & sample_pending & column_sample)
      assert (sample_wait < QUERY_LATENCY_LIMIT) else $error("query reached the slices after %0d cycles", sample_wait + 4'd1);
  end

  // Check the decision turnaround, last count beat to decision in every
  // slice. The beat is stored a cycle after it leaves the slice, four stages
  // sum and decide, and the broadcast and column registers bring the decision
  // to the slice input register in cycle eight.
  reg       decide_pending;
  reg [3:0] decide_wait;
  wire      column_decide = column_command_valid[0] & (column_command_code[2:0] == CODE_DECIDE);

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      decide_pending <= 1'b0;
      decide_wait <= 4'd0;
    end else if (pass_complete) begin
      decide_pending <= 1'b1;
      decide_wait <= 4'd2;
    end else if (decide_pending) begin
      decide_wait <= decide_wait + 4'd1;
      if (column_decide)
        decide_pending <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n & decide_pending & column_decide)
      assert (decide_wait < TURNAROUND_LIMIT) else $error("decision reached the slices %0d cycles after the last count", decide_wait + 4'd1);
  end

endmodule
