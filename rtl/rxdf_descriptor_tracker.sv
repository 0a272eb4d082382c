// ----------------------------------------------------------------------------
// rxdf_descriptor_tracker.sv : frame state, descriptors, padding and events
// ----------------------------------------------------------------------------

module rxdf_descriptor_tracker #(
  parameter int NUM_REMOVAL_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Control
  input  logic        rx_enable,
  input  logic        queue_ready,
  input  logic        space_ok,
  input  logic        flush_active,

  // Head beat
  input  logic        head_valid,
  input  logic        head_user,
  input  logic        head_last,
  input  logic [50:0] head_fields,
  output logic        head_consume,
  output logic        word_load,
  output logic        free_next,
  output logic        input_hold,

  // Fill map
  output logic        frame_load,
  output logic [15:0] frame_info,
  output logic [15:0] frame_short,
  output logic [15:0] frame_pad,
  output logic [9:0]  top_last,
  output logic [4:0]  runs_last,
  output logic        word_start,
  output logic        word_is_last,
  output logic        pad_issue,
  output logic        pad_last,
  output logic        pass_frame_start,
  input  logic        continuing,
  input  logic        pass_more,
  input  logic        word_done,

  // Merge
  input  logic [9:0]  frame_words,
  input  logic        word_valid,
  input  logic        word_last,

  // Queue entry
  output logic        desc_valid,
  output logic [15:0] desc_info,
  output logic [15:0] desc_short,
  output logic [15:0] desc_pad,
  output logic [2:0]  desc_otucn,

  // Events
  output logic        event_frame_in,
  output logic        event_padded,
  output logic        event_truncated,
  output logic        event_desc_error,
  output logic        event_word_discarded,
  output logic [1:0]  event_frames_dropped
);

  localparam int PAD_WAIT = NUM_REMOVAL_STAGES + 3;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_ACTIVE,
    FRAME_DROP,
    FRAME_PAD
  } frame_state_t;

  typedef enum logic [2:0] {
    LENGTH_IDLE,
    LENGTH_DIVIDE,
    LENGTH_LAST_BLOCK,
    LENGTH_SUM,
    LENGTH_TOP,
    LENGTH_RUNS,
    LENGTH_DONE
  } length_state_t;

  // Frame state
  frame_state_t  state_q;
  frame_state_t  state_next;
  logic          pending_q;
  logic [50:0]   pending_fields_q;
  logic          pending_last_q;
  logic          frame_start_q;
  logic          frame_has_pass_q;
  logic [2:0]    frame_otucn_q;
  logic          word_is_last_q;
  logic          word_tlast_q;
  logic [3:0]    pad_wait_q;
  logic [9:0]    pad_left_q;
  logic [1:0]    frames_open_q;
  logic          flush_q;

  // Frame length
  length_state_t length_state_q;
  logic [3:0]    length_count_q;
  logic [18:0]   remainder_q;
  logic [28:0]   divisor_q;
  logic [29:0]   addend_q;
  logic [31:0]   length_q;
  logic [18:0]   total_q;
  logic [15:0]   info_q;
  logic [15:0]   pad_q;
  logic [16:0]   lambda_q;
  logic [17:0]   block_q;
  logic [9:0]    top_last_q;
  logic [8:0]    runs_numerator_q;
  logic [20:0]   runs_divisor_q;
  logic [3:0]    runs_quotient_q;
  logic [4:0]    runs_last_q;
  logic          length_done_q;
  logic signed [23:0] words_left_q;

  // Registered outputs
  logic          desc_valid_q;
  logic [50:0]   desc_fields_q;
  logic          event_frame_in_q;
  logic          event_padded_q;
  logic          event_truncated_q;
  logic          event_desc_error_q;
  logic          event_word_discarded_q;
  logic [1:0]    event_frames_dropped_q;

  // Decisions
  logic          can_take;
  logic          take_descriptor;
  logic          take_pending;
  logic          pending_load;
  logic          repeat_pad;
  logic          discard_count;
  logic [50:0]   descriptor;
  logic          descriptor_last;
  logic [15:0]   descriptor_info;
  logic [2:0]    descriptor_otucn;
  logic          in_range;
  logic          last_now;
  logic          tlast_now;
  logic          pad_enter;
  logic          pending_next;
  logic          flush_rise;
  logic [9:0]    frame_word_total;
  logic          length_finish;
  logic          desc_clk;

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  assign descriptor       = pending_q ? pending_fields_q : head_fields;
  assign descriptor_last  = pending_q ? pending_last_q : head_last;
  assign descriptor_info  = descriptor[15:0];
  assign descriptor_otucn = descriptor[50:48];
  assign in_range         = (descriptor_info >= 16'd32) & (descriptor_otucn >= 3'd2) & (descriptor_otucn <= 3'd4);
  assign can_take         = ~flush_active & queue_ready & rx_enable;

  // --------------------------------------------------------------------------
  // Slot decision
  // --------------------------------------------------------------------------

  always_comb begin
    head_consume    = 1'b0;
    take_descriptor = 1'b0;
    take_pending    = 1'b0;
    pending_load    = 1'b0;
    repeat_pad      = 1'b0;
    discard_count   = 1'b0;
    word_start      = 1'b0;
    pad_issue       = 1'b0;

    if (flush_active) begin
      // Body words are dropped and descriptor beats held
      if (head_valid & ~pending_q) begin
        head_consume = 1'b1;
        if (head_user) begin
          pending_load = 1'b1;
        end else if (state_q == FRAME_IDLE) begin
          discard_count = 1'b1;
        end
      end
    end else if (continuing) begin
      // The fill map issues the next pass of its word
    end else if (state_q == FRAME_PAD) begin
      // Pad words enter the pipeline like accepted words, so they obey the headroom
      pad_issue = (pad_wait_q == 4'd0) & space_ok;
    end else if (pending_q) begin
      if (can_take) begin
        take_descriptor = 1'b1;
        take_pending    = 1'b1;
      end
    end else if (head_valid) begin
      head_consume = 1'b1;
      if (head_user) begin
        if (state_q == FRAME_ACTIVE) begin
          pending_load = 1'b1;
          repeat_pad   = 1'b1;
        end else if (can_take) begin
          take_descriptor = 1'b1;
        end else begin
          pending_load = 1'b1;
        end
      end else begin
        case (state_q)
          FRAME_IDLE   : discard_count = 1'b1;
          FRAME_ACTIVE : word_start    = 1'b1;
          default      : ;
        endcase
      end
    end
  end

  assign word_load = word_start;

  // The current word ends the frame when the frame length says so
  assign last_now     = length_done_q & (words_left_q == 24'sd0);
  assign tlast_now    = word_start ? head_last : word_tlast_q;
  assign word_is_last = last_now;

  always_ff @(posedge clk) begin
    if (word_start) begin
      word_is_last_q <= last_now;
      word_tlast_q   <= head_last;
    end
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  assign pad_enter = (take_descriptor & in_range & descriptor_last)
                   | repeat_pad
                   | (word_done & ~(word_start ? last_now : word_is_last_q) & tlast_now);

  always_comb begin
    state_next = state_q;
    if (flush_active) begin
      if (state_q == FRAME_ACTIVE || state_q == FRAME_PAD) begin
        state_next = FRAME_DROP;
      end
    end else begin
      if (take_descriptor) begin
        state_next = in_range ? FRAME_ACTIVE : FRAME_DROP;
      end
      if (word_done & (word_start ? last_now : word_is_last_q)) begin
        state_next = FRAME_IDLE;
      end
      if (pad_issue & pad_last) begin
        state_next = FRAME_IDLE;
      end
      if (pad_enter) begin
        state_next = FRAME_PAD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= FRAME_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Pending descriptor
  assign pending_next = (pending_q & ~take_pending) | pending_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_fields_q <= head_fields;
      pending_last_q   <= head_last;
    end
  end

  // Tell the input slice whether the next head beat will be taken
  assign free_next = ~rst & ~pass_more & (state_next != FRAME_PAD) & ~pending_next;

  // With RX_ENABLE at 0 the input stops between frames, so no descriptor
  // beat is taken up while it would have to wait
  assign input_hold = ~rx_enable & (state_q == FRAME_IDLE);

  // --------------------------------------------------------------------------
  // Padding
  // --------------------------------------------------------------------------

  // Pad words are counted once the last real pass has reached the merge
  always_comb begin
    case (frame_otucn_q)
      3'd2    : frame_word_total = 10'd478;
      3'd3    : frame_word_total = 10'd717;
      default : frame_word_total = 10'd956;
    endcase
  end

  assign pad_last = (pad_left_q == 10'd1);

  always_ff @(posedge clk) begin
    if (pad_enter) begin
      pad_wait_q <= 4'(PAD_WAIT);
    end else if (state_q == FRAME_PAD && pad_wait_q != 4'd0) begin
      pad_wait_q <= pad_wait_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == FRAME_PAD && pad_wait_q == 4'd1) begin
      pad_left_q <= frame_word_total - (frame_has_pass_q ? frame_words : 10'd0);
    end else if (pad_issue) begin
      pad_left_q <= pad_left_q - 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame of the passes
  // --------------------------------------------------------------------------

  assign pass_frame_start = frame_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_q    <= 1'b0;
      frame_has_pass_q <= 1'b0;
    end else if (take_descriptor & in_range) begin
      frame_start_q    <= 1'b1;
      frame_has_pass_q <= 1'b0;
    end else if (word_start | pad_issue) begin
      frame_start_q    <= 1'b0;
      frame_has_pass_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_descriptor & in_range) begin
      frame_otucn_q <= descriptor_otucn;
    end
  end

  // --------------------------------------------------------------------------
  // Frame length
  // --------------------------------------------------------------------------

  // The frame ends at the last of n x 122,368 information bits, found by a
  // serial division of that count by I while the first words go through.

  assign frame_load  = take_descriptor & in_range;
  assign frame_info  = descriptor[15:0];
  assign frame_short = descriptor[31:16];
  assign frame_pad   = descriptor[47:32];

  assign length_finish = (length_state_q == LENGTH_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      length_state_q <= LENGTH_IDLE;
      length_done_q  <= 1'b0;
    end else if (frame_load) begin
      length_state_q <= LENGTH_DIVIDE;
      length_done_q  <= 1'b0;
    end else begin
      case (length_state_q)
        LENGTH_DIVIDE : begin
          if (length_count_q == 4'd0) begin
            length_state_q <= LENGTH_LAST_BLOCK;
          end
        end
        LENGTH_LAST_BLOCK : length_state_q <= LENGTH_SUM;
        LENGTH_SUM        : length_state_q <= LENGTH_TOP;
        LENGTH_TOP        : length_state_q <= LENGTH_RUNS;
        LENGTH_RUNS : begin
          if (length_count_q == 4'd0) begin
            length_state_q <= LENGTH_DONE;
          end
        end
        LENGTH_DONE : begin
          length_state_q <= LENGTH_IDLE;
          length_done_q  <= 1'b1;
        end
        default : ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (frame_load) begin
      length_count_q <= 4'd13;
      remainder_q    <= 19'd122368 * 19'(descriptor_otucn);
      total_q        <= 19'd122368 * 19'(descriptor_otucn);
      divisor_q      <= {descriptor[15:0], 13'd0};
      addend_q       <= {{1'b0, descriptor[31:16]} + {1'b0, descriptor[47:32]}, 13'd0};
      length_q       <= 32'd0;
      info_q         <= descriptor[15:0];
      pad_q          <= descriptor[47:32];
      lambda_q       <= {1'b0, descriptor[31:16]} + {1'b0, descriptor[47:32]};
      block_q        <= {2'd0, descriptor[31:16]} + {2'd0, descriptor[15:0]} + {2'd0, descriptor[47:32]};
    end else begin
      case (length_state_q)
        LENGTH_DIVIDE : begin
          if ({10'd0, remainder_q} >= divisor_q) begin
            remainder_q <= remainder_q - divisor_q[18:0];
            length_q    <= length_q + {2'd0, addend_q};
          end
          divisor_q      <= divisor_q >> 1;
          addend_q       <= addend_q >> 1;
          length_count_q <= length_count_q - 4'd1;
        end
        LENGTH_LAST_BLOCK : begin
          if (remainder_q != 19'd0) begin
            length_q <= length_q + {15'd0, lambda_q};
          end
        end
        LENGTH_SUM : begin
          length_q <= length_q + {13'd0, total_q} - {16'd0, pad_q} - 32'd1;
        end
        LENGTH_TOP : begin
          logic signed [19:0] start_of_last;
          start_of_last = signed'({11'd0, length_q[8:0]}) + 20'sd1
                        - signed'({1'b0, (remainder_q != 19'd0) ? remainder_q : {3'd0, info_q}});
          top_last_q       <= {1'b0, length_q[8:0]} + 10'd1;
          runs_divisor_q   <= {block_q[17:0], 3'd0};
          runs_quotient_q  <= 4'd0;
          length_count_q   <= 4'd3;
          if (lambda_q == 17'd0 || start_of_last <= 20'sd0) begin
            runs_numerator_q <= 9'd0;
            runs_last_q      <= 5'd0;
          end else begin
            runs_numerator_q <= 9'(start_of_last - 20'sd1);
            runs_last_q      <= 5'd1;
          end
        end
        LENGTH_RUNS : begin
          if ({12'd0, runs_numerator_q} >= runs_divisor_q) begin
            runs_numerator_q <= runs_numerator_q - runs_divisor_q[8:0];
            runs_quotient_q  <= {runs_quotient_q[2:0], 1'b1};
          end else begin
            runs_quotient_q  <= {runs_quotient_q[2:0], 1'b0};
          end
          runs_divisor_q <= runs_divisor_q >> 1;
          length_count_q <= length_count_q - 4'd1;
        end
        LENGTH_DONE : begin
          if (runs_last_q != 5'd0) begin
            runs_last_q <= {1'b0, runs_quotient_q} + 5'd1;
          end
        end
        default : ;
      endcase
    end
  end

  // Words of the frame still to come after the current one
  always_ff @(posedge clk) begin
    if (rst | frame_load) begin
      words_left_q <= 24'sd0;
    end else begin
      words_left_q <= words_left_q
                    - (word_done ? 24'sd1 : 24'sd0)
                    + (length_finish ? signed'({1'b0, length_q[31:9]}) : 24'sd0);
    end
  end

  assign top_last  = top_last_q;
  assign runs_last = runs_last_q;

  // --------------------------------------------------------------------------
  // Queue entry
  // --------------------------------------------------------------------------

  rxdf_clock_gate u_desc_clock_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_fields_q <= descriptor;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= frame_load;
    end
  end

  // A flush that rises in the meantime cancels the entry
  assign desc_valid = desc_valid_q & ~flush_active;
  assign desc_info  = desc_fields_q[15:0];
  assign desc_short = desc_fields_q[31:16];
  assign desc_pad   = desc_fields_q[47:32];
  assign desc_otucn = desc_fields_q[50:48];

  // --------------------------------------------------------------------------
  // Frames cut by a flush
  // --------------------------------------------------------------------------

  assign flush_rise = flush_active & ~flush_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q       <= 1'b0;
      frames_open_q <= 2'd0;
    end else begin
      flush_q <= flush_active;
      if (flush_rise) begin
        frames_open_q <= 2'd0;
      end else begin
        frames_open_q <= frames_open_q + {1'b0, frame_load} - {1'b0, word_valid & word_last};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      event_frame_in_q       <= 1'b0;
      event_padded_q         <= 1'b0;
      event_truncated_q      <= 1'b0;
      event_desc_error_q     <= 1'b0;
      event_word_discarded_q <= 1'b0;
      event_frames_dropped_q <= 2'd0;
    end else begin
      event_frame_in_q       <= frame_load;
      event_padded_q         <= ~flush_active & pad_enter;
      event_truncated_q      <= ~flush_active & word_done & (word_start ? last_now : word_is_last_q) & ~tlast_now;
      event_desc_error_q     <= take_descriptor & ~in_range;
      event_word_discarded_q <= discard_count;
      event_frames_dropped_q <= flush_rise ? frames_open_q : 2'd0;
    end
  end

  assign event_frame_in       = event_frame_in_q;
  assign event_padded         = event_padded_q;
  assign event_truncated      = event_truncated_q;
  assign event_desc_error     = event_desc_error_q;
  assign event_word_discarded = event_word_discarded_q;
  assign event_frames_dropped = event_frames_dropped_q;

endmodule
