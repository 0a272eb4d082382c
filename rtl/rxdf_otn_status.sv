// ----------------------------------------------------------------------------
// rxdf_otn_status.sv : otn side of the configuration and status transfers
// ----------------------------------------------------------------------------

module rxdf_otn_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Configuration from clk_cfg
  input  logic        config_toggle,
  input  logic        config_col_enable,
  output logic        col_enable,
  input  logic        clear_request,
  output logic        clear_ack,

  // Events and status of the column side
  input  logic        event_frame_out,
  input  logic        event_frame_zeroed,
  input  logic        event_req_ignored,
  input  logic        otn_flush,
  input  logic        col_avail,
  input  logic        col_active,

  // Status word to clk_cfg
  output logic        status_toggle,
  input  logic        status_ack,
  output logic [31:0] frames_out_hold,
  output logic [31:0] frames_zeroed_hold,
  output logic [31:0] req_ignored_hold,
  output logic        otn_flush_hold,
  output logic        col_avail_hold,
  output logic        col_active_hold,
  output logic        req_ignored_flag_hold,
  output logic        frame_zeroed_flag_hold
);

  localparam int NUM_COUNTERS = 3;

  // --------------------------------------------------------------------------
  // Configuration word
  // --------------------------------------------------------------------------

  logic config_toggle_sync;
  logic config_seen_q;
  logic rst_delayed_q;
  logic config_load;
  logic xfer_q;

  rxdf_sync #(
    .WIDTH (1)
  ) u_config_sync (
    .clk (clk),
    .d   (config_toggle),
    .q   (config_toggle_sync)
  );

  always_ff @(posedge clk) begin
    config_seen_q <= config_toggle_sync;
    rst_delayed_q <= rst;
  end

  // The held word is reloaded when the reset ends, because the toggle may
  // have returned to the value seen before the reset.
  assign config_load = (config_toggle_sync ^ config_seen_q) | (rst_delayed_q & ~rst);

  always_ff @(posedge clk) begin
    if (config_load) begin
      xfer_q <= config_col_enable;
    end
  end

  assign col_enable = xfer_q;

  // --------------------------------------------------------------------------
  // Counter clear request
  // --------------------------------------------------------------------------

  logic clear_request_sync;
  logic clear_seen_q;
  logic clear;

  rxdf_sync #(
    .WIDTH (1)
  ) u_clear_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_request_sync)
  );

  always_ff @(posedge clk) begin
    clear_seen_q <= clear_request_sync;
  end

  assign clear     = clear_request_sync & ~clear_seen_q;
  assign clear_ack = clear_request_sync;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic        increment [NUM_COUNTERS];
  logic [31:0] count_q   [NUM_COUNTERS];

  assign increment[0] = event_frame_out;
  assign increment[1] = event_frame_zeroed;
  assign increment[2] = event_req_ignored;

  // A clear in the cycle of an event wins
  for (genvar c = 0; c < NUM_COUNTERS; c++) begin : gen_counter
    logic        count_clk;
    logic [31:0] value_q;

    rxdf_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | clear | increment[c]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst | clear) begin
        value_q <= '0;
      end else begin
        value_q <= value_q + 32'd1;
      end
    end

    assign count_q[c] = value_q;
  end

  // --------------------------------------------------------------------------
  // Status word
  // --------------------------------------------------------------------------

  logic        status_ack_sync;
  logic        status_toggle_q;
  logic        send;
  logic        hold_load;
  logic [1:0]  pending_q;
  logic [1:0]  event_flags;
  logic [4:0]  flags_hold_q;
  logic [31:0] hold_q [NUM_COUNTERS];

  rxdf_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // A new word is sent once the previous one has been captured
  assign send = ~rst & (status_ack_sync == status_toggle_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_toggle_q <= 1'b0;
    end else if (send) begin
      status_toggle_q <= ~status_toggle_q;
    end
  end

  assign status_toggle = status_toggle_q;

  // Events counted since the last word
  assign event_flags = {event_frame_zeroed, event_req_ignored};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else if (send) begin
      pending_q <= event_flags;
    end else begin
      pending_q <= pending_q | event_flags;
    end
  end

  // A reset changes the held word only together with the toggle, so that the
  // clk_cfg side never captures it while it moves.
  assign hold_load = send | (rst & status_toggle_q);

  for (genvar c = 0; c < NUM_COUNTERS; c++) begin : gen_hold
    logic        hold_clk;
    logic [31:0] value_q;

    rxdf_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (rst) begin
        value_q <= '0;
      end else begin
        value_q <= count_q[c];
      end
    end

    assign hold_q[c] = value_q;
  end

  // otn_flush reads 1 in reset, because a flush follows it
  always_ff @(posedge clk) begin
    if (hold_load) begin
      if (rst) begin
        flags_hold_q <= 5'b00001;
      end else begin
        flags_hold_q <= {pending_q, col_active, col_avail, otn_flush};
      end
    end
  end

  assign frames_out_hold        = hold_q[0];
  assign frames_zeroed_hold     = hold_q[1];
  assign req_ignored_hold       = hold_q[2];
  assign otn_flush_hold         = flags_hold_q[0];
  assign col_avail_hold         = flags_hold_q[1];
  assign col_active_hold        = flags_hold_q[2];
  assign req_ignored_flag_hold  = flags_hold_q[3];
  assign frame_zeroed_flag_hold = flags_hold_q[4];

endmodule
