// ----------------------------------------------------------------------------
// rxdf_input_slice.sv : stream port registers, skid and word register
// ----------------------------------------------------------------------------

module rxdf_input_slice (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_port,
  input  logic                 scan_en,

  // Decoder stream
  input  logic [511:0]         s_axis_tdata,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tuser,

  // Head beat to the tracker
  output logic                 head_valid,
  output logic                 head_user,
  output logic                 head_last,
  output logic [50:0]          head_fields,
  input  logic                 head_consume,
  input  logic                 word_load,

  // Flow control
  input  logic                 space_ok,
  input  logic                 free_next,
  input  logic                 input_hold,

  // Word of the current pass
  output logic [511:0]         word_data
);

  logic [511:0] port_data_q;
  logic         port_valid_q;
  logic         port_last_q;
  logic         port_user_q;
  logic         ready_q;
  logic         ready_prev_q;
  logic         ready_next;
  logic         port_beat;

  logic [511:0] skid_data_q;
  logic         skid_valid_q;
  logic         skid_last_q;
  logic         skid_user_q;
  logic         skid_load;
  logic         skid_valid_next;

  logic [511:0] head_data;
  logic [511:0] word_q;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    port_valid_q <= s_axis_tvalid;
    port_last_q  <= s_axis_tlast;
    port_user_q  <= s_axis_tuser;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_port_lane
    logic lane_clk;

    rxdf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (ready_q),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [63:0] lane_q;

    always_ff @(posedge lane_clk) begin
      lane_q <= s_axis_tdata[64*lane +: 64];
    end

    assign port_data_q[64*lane +: 64] = lane_q;
  end

  // A beat was transferred in the cycle before if tready was high then
  assign port_beat = port_valid_q & ready_prev_q;

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  assign skid_load       = port_beat & (skid_valid_q ? head_consume : ~head_consume);
  assign skid_valid_next = skid_load | (skid_valid_q & ~head_consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_last_q <= port_last_q;
      skid_user_q <= port_user_q;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_skid_lane
    logic lane_clk;

    rxdf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [63:0] lane_q;

    always_ff @(posedge lane_clk) begin
      lane_q <= port_data_q[64*lane +: 64];
    end

    assign skid_data_q[64*lane +: 64] = lane_q;
  end

  // --------------------------------------------------------------------------
  // Head beat
  // --------------------------------------------------------------------------

  assign head_valid  = skid_valid_q | port_beat;
  assign head_user   = skid_valid_q ? skid_user_q : port_user_q;
  assign head_last   = skid_valid_q ? skid_last_q : port_last_q;
  assign head_data   = skid_valid_q ? skid_data_q : port_data_q;
  assign head_fields = head_data[50:0];

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // tready is registered, so one more beat can arrive after it falls. It is
  // raised only when that beat finds the skid empty or the fill map free.
  assign ready_next = ~rst_port & space_ok & ~input_hold & ((~skid_valid_next & ~ready_q) | free_next);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q      <= 1'b0;
      ready_prev_q <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      ready_prev_q <= ready_q;
    end
  end

  assign s_axis_tready = ready_q;

  // --------------------------------------------------------------------------
  // Word register, held for every pass of a word
  // --------------------------------------------------------------------------

  // A later pass is not shifted down: its first run is widened to start at
  // bit 0, so the last removal stage also drops the bits of earlier passes.

  for (genvar lane = 0; lane < 8; lane++) begin : gen_word_lane
    logic lane_clk;

    rxdf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [63:0] lane_q;

    always_ff @(posedge lane_clk) begin
      lane_q <= head_data[64*lane +: 64];
    end

    assign word_q[64*lane +: 64] = lane_q;
  end

  assign word_data = word_q;

endmodule
