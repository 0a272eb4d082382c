// ----------------------------------------------------------------------------
// rxdf_dsp_events.sv : dsp event counters, sticky bits, last descriptor
// ----------------------------------------------------------------------------

module rxdf_dsp_events (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_rst,

  // Events from the compactor
  input  logic        event_frame_in,
  input  logic        event_padded,
  input  logic        event_truncated,
  input  logic        event_desc_error,
  input  logic        event_word_discarded,
  input  logic [1:0]  event_frames_dropped,

  // Accepted descriptor
  input  logic        desc_valid,
  input  logic [15:0] desc_info,
  input  logic [15:0] desc_short,
  input  logic [15:0] desc_pad,
  input  logic [2:0]  desc_otucn,

  // Strobes from the register file
  input  logic        clear_toggle,
  input  logic        w1c_toggle,
  input  logic [4:0]  w1c_mask,

  // Values read by the register file
  output logic [31:0] frames_in,
  output logic [31:0] frames_padded,
  output logic [31:0] frames_truncated,
  output logic [31:0] desc_errors,
  output logic [31:0] words_discarded,
  output logic [31:0] frames_dropped,
  output logic [31:0] last_desc0,
  output logic [31:0] last_desc1,
  output logic [4:0]  irq_status
);

  localparam int NUM_COUNTERS = 6;

  // --------------------------------------------------------------------------
  // Strobes from clk_cfg
  // --------------------------------------------------------------------------

  // The toggles return to 0 in a cfg reset, which must not act here
  logic clear_seen_q;
  logic w1c_seen_q;
  logic clear;
  logic w1c;

  always_ff @(posedge clk) begin
    clear_seen_q <= clear_toggle;
    w1c_seen_q   <= w1c_toggle;
  end

  assign clear = (clear_toggle ^ clear_seen_q) & ~cfg_rst;
  assign w1c   = (w1c_toggle ^ w1c_seen_q) & ~cfg_rst;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [1:0]  increment [NUM_COUNTERS];
  logic [31:0] count_q   [NUM_COUNTERS];

  assign increment[0] = {1'b0, event_frame_in};
  assign increment[1] = {1'b0, event_padded};
  assign increment[2] = {1'b0, event_truncated};
  assign increment[3] = {1'b0, event_desc_error};
  assign increment[4] = {1'b0, event_word_discarded};
  assign increment[5] = event_frames_dropped;

  // A clear in the cycle of an event wins
  for (genvar c = 0; c < NUM_COUNTERS; c++) begin : gen_counter
    logic        count_clk;
    logic [31:0] value_q;

    rxdf_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | clear | (increment[c] != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst | clear) begin
        value_q <= '0;
      end else begin
        value_q <= value_q + 32'(increment[c]);
      end
    end

    assign count_q[c] = value_q;
  end

  assign frames_in        = count_q[0];
  assign frames_padded    = count_q[1];
  assign frames_truncated = count_q[2];
  assign desc_errors      = count_q[3];
  assign words_discarded  = count_q[4];
  assign frames_dropped   = count_q[5];

  // --------------------------------------------------------------------------
  // Sticky interrupt bits
  // --------------------------------------------------------------------------

  logic [4:0] irq_status_q;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign irq_set = {event_frames_dropped != 2'd0, event_word_discarded, event_truncated, event_padded, event_desc_error};
  assign irq_clear = w1c ? w1c_mask : 5'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
    end
  end

  assign irq_status = irq_status_q;

  // --------------------------------------------------------------------------
  // Last accepted descriptor
  // --------------------------------------------------------------------------

  logic        desc_clk;
  logic [50:0] last_desc_q;

  rxdf_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (rst | desc_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (rst) begin
      last_desc_q <= '0;
    end else begin
      last_desc_q <= {desc_otucn, desc_pad, desc_short, desc_info};
    end
  end

  assign last_desc0 = last_desc_q[31:0];
  assign last_desc1 = {13'b0, last_desc_q[50:32]};

endmodule
