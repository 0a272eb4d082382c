// ----------------------------------------------------------------------------
// rxdf_fill_map.sv : fill runs and window end of every pass
// ----------------------------------------------------------------------------

module rxdf_fill_map #(
  parameter int NUM_REMOVAL_STAGES = 2
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               flush,

  // Frame descriptor
  input  logic                               frame_load,
  input  logic [15:0]                        frame_info,
  input  logic [15:0]                        frame_short,
  input  logic [15:0]                        frame_pad,

  // Frame end, from the tracker
  input  logic [9:0]                         top_last,
  input  logic [4:0]                         runs_last,

  // Pass requests
  input  logic                               word_start,
  input  logic                               word_is_last,
  input  logic                               pad_issue,
  input  logic                               pad_last,
  input  logic                               pass_frame_start,

  // Pass status
  output logic                               continuing,
  output logic                               pass_more,
  output logic                               word_done,

  // Pass to the first removal stage
  output logic                               pass_valid,
  output logic [2:0]                         pass_flags,
  output logic [NUM_REMOVAL_STAGES-1:0][8:0] run_start,
  output logic [NUM_REMOVAL_STAGES-1:0][8:0] run_length,

  // Information bits of the pass, one stage later
  output logic [9:0]                         pass_count
);

  localparam int K = NUM_REMOVAL_STAGES;

  // Frame constants
  logic signed [19:0]        block_offset_q;
  logic signed [12:0]        multiple_offset_q [2:K+1];
  logic [K:1][9:0]           end_offset_q;
  logic [16:0]               lambda_q;
  logic [15:0]               short_q;
  logic [8:0]                lambda_small_q;
  logic [8:0]                short_small_q;
  logic                      no_groups_q;

  // Group walk
  logic [17:0]               group_q;
  logic                      first_q;
  logic                      continuing_q;
  logic                      word_last_q;
  logic [4:0]                runs_left_q;

  // Pass registers
  logic                      pass_valid_q;
  logic [2:0]                pass_flags_q;
  logic                      pass_first_q;
  logic [K-1:0][8:0]         position_q;
  logic [K-1:0]              run_q;
  logic [8:0]                lambda_first_q;
  logic [8:0]                lambda_pass_q;
  logic signed [19:0]        bound_q;
  logic                      use_top_q;
  logic [9:0]                top_q;

  // Count pipeline
  logic [9:0]                width_q;
  logic [K-1:0][8:0]         length_q;

  // Load values
  logic [17:0]               load_block;
  logic [16:0]               load_lambda;
  logic                      load_wide;
  logic [9:0]                load_short;
  logic [9:0]                load_info;
  logic [9:0]                load_pad;

  // Walk values
  logic                      pass_issue;
  logic                      last_word;
  logic [4:0]                runs_left;
  logic [10:0]               group_small;
  logic signed [19:0]        offset [K+2];
  logic [K+1:0]              below;
  logic [K+1:0]              above;
  logic [K:0][19:0]          bound;
  logic [K:0]                end_select;
  logic [K+1:0]              next_select;
  logic [K-1:0]              run_flag;
  logic                      more;
  logic signed [19:0]        bound_next;
  logic [17:0]               group_next;

  // Window values
  logic [9:0]                pass_bound;
  logic [K-1:0][8:0]         start_value;
  logic [K-1:0][8:0]         length_value;
  logic [9:0]                length_sum;

  logic                      frame_clk;
  logic                      pass_clk;

  // --------------------------------------------------------------------------
  // Frame constants
  // --------------------------------------------------------------------------

  assign load_block  = {2'd0, frame_short} + {2'd0, frame_info} + {2'd0, frame_pad};
  assign load_lambda = {1'b0, frame_short} + {1'b0, frame_pad};
  assign load_wide   = (frame_short > 16'd1023) | (frame_info > 16'd1023) | (frame_pad > 16'd1023);
  assign load_short  = frame_short[9:0];
  assign load_info   = frame_info[9:0];
  assign load_pad    = frame_pad[9:0];

  rxdf_clock_gate u_frame_clock_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // Offsets are kept only to the range where a group end can fall in a
  // word, and saturate above it.
  always_ff @(posedge frame_clk) begin
    block_offset_q <= signed'({2'd0, load_block}) - 20'sd512;
    lambda_q       <= load_lambda;
    short_q        <= frame_short;
    lambda_small_q <= (load_lambda > 17'd511) ? 9'd511 : load_lambda[8:0];
    short_small_q  <= (frame_short > 16'd511) ? 9'd511 : frame_short[8:0];
    no_groups_q    <= (load_lambda == 17'd0);

    for (int j = 2; j <= K + 1; j++) begin
      logic [15:0] product;
      product = 16'(j) * {6'd0, load_short} + 16'(j) * {6'd0, load_info} + 16'(j) * {6'd0, load_pad};
      if (load_wide || product > 16'd1535) begin
        multiple_offset_q[j] <= 13'sd1023;
      end else begin
        multiple_offset_q[j] <= signed'({1'b0, product[11:0]}) - 13'sd512;
      end
    end

    end_offset_q[1] <= (frame_info > 16'd1023) ? 10'd1023 : load_info;
    for (int j = 2; j <= K; j++) begin
      logic [15:0] product;
      product = 16'(j - 1) * {6'd0, load_short} + 16'(j) * {6'd0, load_info} + 16'(j - 1) * {6'd0, load_pad};
      if (load_wide || product > 16'd1023) begin
        end_offset_q[j] <= 10'd1023;
      end else begin
        end_offset_q[j] <= product[9:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group ends of the pass
  // --------------------------------------------------------------------------

  // group_q is the end of the next fill group, counted from the start of the
  // current word. offset[j] is the end of the group j places on, less 512.

  assign pass_issue  = (word_start | continuing_q) & ~flush;
  assign last_word   = word_start ? word_is_last : word_last_q;
  assign runs_left   = word_start ? runs_last : runs_left_q;
  assign group_small = (group_q > 18'd1023) ? 11'd1023 : {1'b0, group_q[9:0]};

  always_comb begin
    offset[0] = signed'({2'd0, group_q}) - 20'sd512;
    offset[1] = signed'({2'd0, group_q}) + block_offset_q;
    for (int j = 2; j <= K + 1; j++) begin
      offset[j] = 20'(signed'({2'd0, group_small}) + multiple_offset_q[j]);
    end

    for (int j = 0; j <= K + 1; j++) begin
      below[j] = ~no_groups_q & offset[j][19];
      above[j] = no_groups_q | (~offset[j][19] & (offset[j] != 20'sd0));
    end
  end

  // Runs of the pass
  always_comb begin
    for (int j = 0; j < K; j++) begin
      if (last_word) begin
        run_flag[j] = ~no_groups_q & (runs_left > 5'(j));
      end else begin
        run_flag[j] = below[j];
      end
    end

    if (last_word) begin
      more = runs_left > 5'(K);
    end else begin
      more = below[K];
    end
  end

  assign pass_more  = pass_issue & more;
  assign word_done  = pass_issue & ~more;
  assign continuing = continuing_q;

  // Window end: the start of the first group that is not a run of the pass
  always_comb begin
    bound[0] = 20'(signed'({2'd0, group_q}) - signed'({3'd0, first_q ? {1'b0, short_q} : lambda_q}));
    for (int j = 1; j <= K; j++) begin
      bound[j] = {10'd0, group_q[9:0]} + {10'd0, end_offset_q[j]};
    end

    for (int j = 0; j < K; j++) begin
      end_select[j] = ~below[j] & ((j == 0) | below[(j == 0) ? 0 : j - 1]);
    end
    end_select[K] = below[K-1];

    bound_next = '0;
    for (int j = 0; j <= K; j++) begin
      if (end_select[j]) begin
        bound_next = bound_next | bound[j];
      end
    end
    if (no_groups_q) begin
      bound_next = 20'sd512;
    end
  end

  // Next group: the first group ending above this word
  always_comb begin
    for (int j = 0; j <= K + 1; j++) begin
      next_select[j] = above[j] & ((j == 0) | ~above[(j == 0) ? 0 : j - 1]);
    end

    group_next = '0;
    for (int j = 0; j <= K + 1; j++) begin
      if (next_select[j]) begin
        group_next = group_next | offset[j][17:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Walk registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      continuing_q <= 1'b0;
    end else begin
      continuing_q <= pass_issue & more;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_load) begin
      group_q <= (frame_short != 16'd0) ? {2'd0, frame_short} : load_block;
      first_q <= (frame_short != 16'd0);
    end else if (pass_issue) begin
      if (more) begin
        group_q <= {9'd0, offset[K][8:0]};
        first_q <= 1'b0;
      end else if (~no_groups_q & ~last_word) begin
        group_q <= group_next;
        first_q <= first_q & next_select[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_issue) begin
      word_last_q <= last_word;
      runs_left_q <= runs_left - 5'(K);
    end
  end

  // --------------------------------------------------------------------------
  // Pass registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid_q <= 1'b0;
    end else begin
      pass_valid_q <= (pass_issue | pad_issue) & ~flush;
    end
  end

  rxdf_clock_gate u_pass_clock_gate (
    .clk         (clk),
    .enable      (pass_issue | pad_issue),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_flags_q[0] <= pad_issue;
    pass_flags_q[1] <= pass_frame_start & (word_start | pad_issue);
    pass_flags_q[2] <= pad_issue ? pad_last : (last_word & ~more);
    pass_first_q    <= word_start;
    run_q           <= pad_issue ? '0 : run_flag;
    lambda_first_q  <= first_q ? short_small_q : lambda_small_q;
    lambda_pass_q   <= lambda_small_q;
    bound_q         <= bound_next;
    use_top_q       <= last_word & ~more;
    top_q           <= top_last;
    for (int j = 0; j < K; j++) begin
      position_q[j] <= offset[j][8:0];
    end
  end

  // --------------------------------------------------------------------------
  // Runs of the pass in word bits
  // --------------------------------------------------------------------------

  always_comb begin
    if (use_top_q) begin
      pass_bound = top_q;
    end else if (bound_q[19]) begin
      pass_bound = 10'd0;
    end else if (bound_q > 20'sd512) begin
      pass_bound = 10'd512;
    end else begin
      pass_bound = bound_q[9:0];
    end

    for (int j = 0; j < K; j++) begin
      if (!run_q[j]) begin
        length_value[j] = 9'd0;
        start_value[j]  = 9'd0;
      end else if (j == 0 && !pass_first_q) begin
        length_value[j] = position_q[0];
        start_value[j]  = 9'd0;
      end else if (j == 0) begin
        length_value[j] = (position_q[0] < lambda_first_q) ? position_q[0] : lambda_first_q;
        start_value[j]  = position_q[0] - length_value[j];
      end else begin
        length_value[j] = lambda_pass_q;
        start_value[j]  = position_q[j] - lambda_pass_q;
      end
    end
  end

  assign pass_valid   = pass_valid_q;
  assign pass_flags   = pass_flags_q;
  assign run_start    = start_value;
  assign run_length   = length_value;

  // --------------------------------------------------------------------------
  // Information count, taken by the second removal stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    width_q  <= (pass_valid_q & ~pass_flags_q[0]) ? pass_bound : 10'd0;
    length_q <= length_value;
  end

  always_comb begin
    length_sum = '0;
    for (int j = 0; j < K; j++) begin
      length_sum = length_sum + {1'b0, length_q[j]};
    end
  end

  assign pass_count = width_q - length_sum;

endmodule
