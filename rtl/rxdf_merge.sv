// ----------------------------------------------------------------------------
// rxdf_merge.sv : packs compacted bits into whole words
// ----------------------------------------------------------------------------

module rxdf_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,

  // Pass in
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [9:0]   in_count,
  input  logic         in_pad,
  input  logic         in_frame_start,
  input  logic         in_frame_end,

  // Words out
  output logic         word_valid,
  output logic [511:0] word_data,
  output logic         word_first,
  output logic         word_last,

  // Words of the current frame, for padding
  output logic [9:0]   frame_words
);

  logic           valid_q;
  logic [511:0]   data_q;
  logic [9:0]     count_q;
  logic           pad_q;
  logic           start_q;
  logic           end_q;

  logic [8:0]     level_q;
  logic [7:0][8:0] level_lane_q;
  logic [511:0]   held_q;
  logic           first_pending_q;
  logic [9:0]     frame_words_q;

  logic           word_valid_q;
  logic [511:0]   word_data_q;
  logic           word_first_q;
  logic           word_last_q;

  logic [8:0]     level;
  logic [9:0]     level_sum;
  logic           emit;
  logic [511:0]   held;
  logic [511:0]   merged;
  logic [1023:0]  shift_level [10];

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      count_q <= in_count;
      pad_q   <= in_pad;
      start_q <= in_frame_start;
      end_q   <= in_frame_end;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_in_lane
    logic lane_clk;

    rxdf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [63:0] lane_q;

    always_ff @(posedge lane_clk) begin
      lane_q <= in_data[64*lane +: 64];
    end

    assign data_q[64*lane +: 64] = lane_q;
  end

  // --------------------------------------------------------------------------
  // Level
  // --------------------------------------------------------------------------

  // A frame starts empty, so whatever a flush left behind is ignored
  assign level     = start_q ? 9'd0 : level_q;
  assign held      = start_q ? 512'd0 : held_q;
  assign level_sum = {1'b0, level} + count_q;

  // A pad pass completes the word in hand
  assign emit = pad_q | level_sum[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      level_q      <= 9'd0;
      level_lane_q <= '0;
    end else if (valid_q) begin
      level_q      <= pad_q ? 9'd0 : level_sum[8:0];
      level_lane_q <= {8{pad_q ? 9'd0 : level_sum[8:0]}};
    end
  end

  // --------------------------------------------------------------------------
  // Shift up by the level, selects per 128 output bits
  // --------------------------------------------------------------------------

  always_comb begin
    shift_level[0] = {512'd0, data_q};
    for (int step = 0; step < 9; step++) begin
      logic [1023:0] moved;
      moved = shift_level[step] << (1 << step);
      for (int part = 0; part < 8; part++) begin
        if (level_lane_q[part][step] & ~start_q) begin
          shift_level[step+1][128*part +: 128] = moved[128*part +: 128];
        end else begin
          shift_level[step+1][128*part +: 128] = shift_level[step][128*part +: 128];
        end
      end
    end
  end

  assign merged = held | shift_level[9][511:0];

  // --------------------------------------------------------------------------
  // Held bits
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : gen_held_lane
    logic lane_clk;

    rxdf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (valid_q),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [63:0] lane_q;

    always_ff @(posedge lane_clk) begin
      lane_q <= emit ? shift_level[9][512 + 64*lane +: 64] : merged[64*lane +: 64];
    end

    assign held_q[64*lane +: 64] = lane_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending_q <= 1'b0;
      frame_words_q   <= 10'd0;
    end else if (valid_q) begin
      first_pending_q <= (start_q | first_pending_q) & ~emit;
      frame_words_q   <= (start_q ? 10'd0 : frame_words_q) + {9'd0, emit};
    end
  end

  // --------------------------------------------------------------------------
  // Output word
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : gen_word_lane
    logic lane_clk;

    rxdf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (valid_q & emit),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [63:0] lane_q;

    always_ff @(posedge lane_clk) begin
      lane_q <= merged[64*lane +: 64];
    end

    assign word_data_q[64*lane +: 64] = lane_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      word_first_q <= 1'b0;
      word_last_q  <= 1'b0;
    end else begin
      word_valid_q <= valid_q & emit & ~flush;
      word_first_q <= valid_q & emit & (start_q | first_pending_q);
      word_last_q  <= valid_q & emit & end_q;
    end
  end

  assign word_valid  = word_valid_q & ~flush;
  assign word_data   = word_data_q;
  assign word_first  = word_first_q;
  assign word_last   = word_last_q;
  assign frame_words = frame_words_q;

endmodule
