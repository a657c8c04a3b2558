// APB register block

module tsi_apb_registers (
  input  wire        apb_clk,
  input  wire        apb_reset_n,
  input  wire        apb_crossing_reset_n,
  input  wire        apb_core_up,
  input  wire        scan_en,
  input  wire [11:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,
  output reg         request_toggle,
  output reg         request_write,
  output reg         request_control,
  output reg  [13:0] request_tokens,
  output reg  [1:0]  request_select,
  input  wire        acknowledge_toggle,
  input  wire [31:0] response_data
);

  localparam [31:0] ID_VALUE = 32'h54534901;
  localparam [13:0] TOKENS_DEFAULT = 14'd8192;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_WAIT = 2'd1;
  localparam [1:0] STATE_RESPOND = 2'd2;
  localparam [1:0] STATE_END = 2'd3;

  reg         select_q;
  reg         enable_q;
  reg  [9:0]  word_q;
  reg         write_q;
  reg  [31:0] write_data_q;

  reg  [1:0]  state;
  reg         refreshing;
  reg         refresh_pending;
  reg         control_q;
  reg  [13:0] tokens_q;
  reg         acknowledge_seen;

  wire        acknowledge_synced;
  wire        hold_clock;

  // Register the bus inputs
  always @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  always @(posedge apb_clk) begin
    word_q <= apb_paddr[11:2];
    write_q <= apb_pwrite;
    write_data_q <= apb_pwdata;
  end

  // Decode the access
  wire access = select_q & enable_q;
  wire hit_id = (word_q == 10'd0);
  wire hit_control = (word_q == 10'd1);
  wire hit_tokens = (word_q == 10'd2);
  wire hit_core = (word_q >= 10'd3) & (word_q <= 10'd6);
  wire mapped = hit_id | hit_control | hit_tokens | hit_core;
  // Treat the core as down from the synchronizer output on, a cycle before
  // the crossing reset. The core clears its acknowledge toggle as soon as its
  // reset falls, and that change must not pass for an acknowledge here.
  wire core_link_up = apb_crossing_reset_n & apb_core_up;

  wire tokens_too_large = hit_tokens & write_q & (write_data_q > 32'd8192);
  wire refused = !mapped | (write_q & (hit_id | hit_core)) | (!hit_id & !core_link_up) | tokens_too_large;
  wire needs_core = write_q ? (hit_control | hit_tokens) : hit_core;

  wire [31:0] local_data = hit_id ? ID_VALUE : hit_control ? {31'd0, control_q} : {18'd0, tokens_q};

  // Sense the acknowledge toggle
  tsi_sync_bit u_acknowledge_sync (
    .clock    (apb_clk),
    .reset_n  (apb_crossing_reset_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

  wire acknowledge_event = acknowledge_synced ^ acknowledge_seen;

  // Launch a request to the core side
  wire idle = (state == STATE_IDLE);
  wire launch_refresh = idle & !(access & refused) & refresh_pending & core_link_up;
  wire launch_access = idle & access & !refused & needs_core & !refresh_pending;
  wire launch = launch_refresh | launch_access;

  always @(posedge apb_clk) begin
    if (!apb_crossing_reset_n) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
      refresh_pending <= 1'b1;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      if (launch)
        request_toggle <= !request_toggle;
      if (refreshing & acknowledge_event & core_link_up)
        refresh_pending <= 1'b0;
    end
  end

  // Hold the request fields while a toggle is in flight
  tsi_clock_gate u_hold_gate (
    .clock       (apb_clk),
    .enable      (launch | !apb_crossing_reset_n),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always @(posedge hold_clock) begin
    if (!apb_crossing_reset_n) begin
      request_write <= 1'b0;
      request_control <= 1'b1;
      request_tokens <= TOKENS_DEFAULT;
      request_select <= 2'd0;
    end else begin
      request_write <= launch_refresh | write_q;
      request_control <= (launch_access & hit_control) ? write_data_q[0] : control_q;
      request_tokens <= (launch_access & hit_tokens) ? write_data_q[13:0] : tokens_q;
      request_select <= word_q[1:0] - 2'd3;
    end
  end

  // Step the access
  always @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= STATE_IDLE;
      refreshing <= 1'b0;
      control_q <= 1'b1;
      tokens_q <= TOKENS_DEFAULT;
      apb_prdata <= 32'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access & refused) begin
            state <= STATE_RESPOND;
            apb_prdata <= 32'd0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (launch) begin
            state <= STATE_WAIT;
            refreshing <= launch_refresh;
          end else if (access & !needs_core) begin
            state <= STATE_RESPOND;
            apb_prdata <= local_data;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
          end
        end
        STATE_WAIT: begin
          if (!core_link_up) begin
            state <= refreshing ? STATE_IDLE : STATE_RESPOND;
            apb_prdata <= 32'd0;
            apb_pready <= !refreshing;
            apb_pslverr <= !refreshing;
          end else if (acknowledge_event & refreshing) begin
            state <= STATE_IDLE;
          end else if (acknowledge_event) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            if (request_write) begin
              control_q <= request_control;
              tokens_q <= request_tokens;
              apb_prdata <= 32'd0;
            end else begin
              apb_prdata <= response_data;
            end
          end
        end
        STATE_RESPOND: begin
          state <= STATE_END;
          apb_pready <= 1'b0;
        end
        default: begin
          if (!access)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
