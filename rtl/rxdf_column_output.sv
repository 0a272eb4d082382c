// ----------------------------------------------------------------------------
// rxdf_column_output.sv : column port registers and frame requests
// ----------------------------------------------------------------------------

module rxdf_column_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         flushing,
  input  logic         col_enable,

  // Column port
  output logic [511:0] col_data,
  output logic         col_valid,
  output logic         col_sof,
  output logic         col_eof,
  output logic [2:0]   col_otucn,
  output logic         col_avail,
  input  logic         col_req,

  // Rebuilder
  input  logic         load_valid,
  input  logic [511:0] column_word,
  input  logic         frame_ready,
  input  logic [2:0]   frame_otucn,
  output logic         frame_start,

  // Status and events
  output logic         col_active,
  output logic         event_frame_out,
  output logic         event_frame_zeroed,
  output logic         event_req_ignored
);

  function automatic logic [9:0] frame_words(input logic [2:0] otucn);
    case (otucn)
      3'd2:    return 10'd478;
      3'd3:    return 10'd717;
      default: return 10'd956;
    endcase
  endfunction

  logic         halt;

  logic         col_req_q;
  logic [511:0] col_data_q;
  logic         col_valid_q;
  logic         col_sof_q;
  logic         col_eof_q;
  logic [2:0]   col_otucn_q;
  logic         col_avail_q;

  logic         avail_seen_q;
  logic         accepted_q;
  logic         active_q;
  logic         first_pending_q;
  logic         zeroing_q;
  logic [9:0]   words_left_q;
  logic [2:0]   active_otucn_q;

  logic         accept;
  logic         word_out;
  logic         last_word;
  logic         avail_next;
  logic [2:0]   otucn_next;

  logic         event_frame_out_q;
  logic         event_frame_zeroed_q;
  logic         event_req_ignored_q;

  assign halt = rst | flushing;

  // ==========================================================================
  // Request
  // ==========================================================================

  always_ff @(posedge clk) begin
    col_req_q <= col_req;
  end

  // col_req_q is judged against col_avail as it was on the pin in the same
  // cycle. col_avail can only fall one cycle after the accepted request, so
  // a request in that cycle counts as repeated.
  always_ff @(posedge clk) begin
    if (rst) begin
      avail_seen_q <= 1'b0;
      accepted_q   <= 1'b0;
    end else begin
      avail_seen_q <= col_avail_q;
      accepted_q   <= accept;
    end
  end

  assign accept      = col_req_q && avail_seen_q && !accepted_q;
  assign frame_start = accept;

  // ==========================================================================
  // Frame in delivery
  // ==========================================================================

  // After the side stops in a flush that the other side began, the accepted
  // frame is completed with zero words, one per cycle
  assign word_out  = (load_valid && !halt) || (active_q && (zeroing_q || flushing));
  assign last_word = word_out && words_left_q == 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q        <= 1'b0;
      first_pending_q <= 1'b0;
      zeroing_q       <= 1'b0;
    end else if (accept) begin
      active_q        <= 1'b1;
      first_pending_q <= 1'b1;
      zeroing_q       <= 1'b0;
    end else begin
      active_q        <= active_q && !last_word;
      first_pending_q <= first_pending_q && !word_out;
      zeroing_q       <= active_q && (zeroing_q || flushing) && !last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      words_left_q   <= frame_words(frame_otucn);
      active_otucn_q <= frame_otucn;
    end else if (word_out) begin
      words_left_q   <= words_left_q - 10'd1;
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  assign avail_next = !halt && col_enable && frame_ready && !active_q && !accept;

  // n of the frame offered, or of the frame from its first word to its last
  always_comb begin
    if (word_out || (active_q && !first_pending_q)) begin
      otucn_next = active_otucn_q;
    end else if (avail_next) begin
      otucn_next = frame_otucn;
    end else begin
      otucn_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      col_valid_q <= 1'b0;
      col_sof_q   <= 1'b0;
      col_eof_q   <= 1'b0;
      col_otucn_q <= '0;
      col_avail_q <= 1'b0;
    end else begin
      col_valid_q <= word_out;
      col_sof_q   <= word_out && first_pending_q;
      col_eof_q   <= last_word;
      col_otucn_q <= otucn_next;
      col_avail_q <= avail_next;
    end
  end

  // The rebuilder drives 0 when no word is loaded. Its selects clear one
  // edge after a stop or reset, so the first such word is masked here, in
  // parallel with the OR bus rather than in series with its selects.
  always_ff @(posedge clk) begin
    if (rst_port || flushing) begin
      col_data_q <= '0;
    end else begin
      col_data_q <= column_word;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      event_frame_out_q    <= 1'b0;
      event_frame_zeroed_q <= 1'b0;
      event_req_ignored_q  <= 1'b0;
    end else begin
      event_frame_out_q    <= last_word;
      event_frame_zeroed_q <= active_q && flushing && !zeroing_q;
      event_req_ignored_q  <= col_req_q && !accept;
    end
  end

  assign col_data           = col_data_q;
  assign col_valid          = col_valid_q;
  assign col_sof            = col_sof_q;
  assign col_eof            = col_eof_q;
  assign col_otucn          = col_otucn_q;
  assign col_avail          = col_avail_q;
  assign col_active         = active_q;
  assign event_frame_out    = event_frame_out_q;
  assign event_frame_zeroed = event_frame_zeroed_q;
  assign event_req_ignored  = event_req_ignored_q;

endmodule
