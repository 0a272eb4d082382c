// ----------------------------------------------------------------------------
// rxdf_buffer_write.sv : buffer and queue write side in clk_dsp
// ----------------------------------------------------------------------------

module rxdf_buffer_write #(
  parameter int NUM_REMOVAL_STAGES = 2
) (
  input  logic         clk,
  input  logic         rst,

  // Words and descriptors from the compactor
  input  logic         word_valid,
  input  logic [511:0] word_data,
  input  logic         word_first,
  input  logic         word_last,
  input  logic         desc_valid,
  input  logic [15:0]  desc_info,
  input  logic [15:0]  desc_short,
  input  logic [15:0]  desc_pad,
  input  logic [2:0]   desc_otucn,

  // Flow control and status
  output logic         space_ok,
  output logic         queue_ready,
  output logic [7:0]   buffer_level,

  // Flush phase of this side
  input  logic         flushing,
  input  logic         clearing,
  output logic         far_pointers_zero,

  // Buffer write port
  output logic         buffer_wen,
  output logic [6:0]   buffer_waddr,
  output logic [511:0] buffer_wdata,

  // Queue write port
  output logic         queue_wen,
  output logic [5:0]   queue_waddr,
  output logic [63:0]  queue_wdesc,
  output logic [63:0]  queue_wentry,

  // Pointers crossing to and from clk_otn
  output logic [7:0]   wptr_gray,
  output logic [6:0]   qwptr_gray,
  input  logic [7:0]   rptr_gray,
  input  logic [6:0]   qrptr_gray
);

  // Free count above which the compactor may accept a word
  localparam int HEADROOM = NUM_REMOVAL_STAGES + 8;

  function automatic logic [7:0] gray_of(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] binary_of(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [9:0] frame_words(input logic [2:0] otucn);
    case (otucn)
      3'd2:    return 10'd478;
      3'd3:    return 10'd717;
      default: return 10'd956;
    endcase
  endfunction

  logic [7:0] wptr_q;
  logic [7:0] wptr_next;
  logic [7:0] wptr_gray_q;
  logic [6:0] qwptr_q;
  logic [6:0] qwptr_next;
  logic [9:0] desc_words;
  logic [6:0] qwptr_gray_q;
  logic [7:0] frame_start_q;
  logic [7:0] sequence_q;
  logic [7:0] rptr_sync;
  logic [6:0] qrptr_sync;
  logic [7:0] rptr_binary_q;
  logic [6:0] qrptr_binary_q;
  logic [7:0] level;
  logic [6:0] queue_count;
  logic       space_ok_q;
  logic       queue_ready_q;
  logic [7:0] buffer_level_q;

  // ==========================================================================
  // Buffer write
  // ==========================================================================

  assign buffer_wen   = word_valid & ~flushing;
  assign buffer_waddr = wptr_q[6:0];
  assign buffer_wdata = word_data;

  assign wptr_next = wptr_q + 8'd1;

  // Pointers have no reset: a flush clears them in its Clear phase
  always_ff @(posedge clk) begin
    if (clearing) begin
      wptr_q      <= '0;
      wptr_gray_q <= '0;
    end else if (buffer_wen) begin
      wptr_q      <= wptr_next;
      wptr_gray_q <= gray_of(wptr_next);
    end
  end

  // ==========================================================================
  // Queue push
  // ==========================================================================

  // Entry layout: [25:18] start pointer, [17:8] length in words, [7:0] sequence
  assign queue_wen    = desc_valid & ~flushing;
  assign queue_waddr  = qwptr_q[5:0];
  assign queue_wdesc  = {13'd0, desc_otucn, desc_pad, desc_short, desc_info};
  assign queue_wentry = {38'd0, frame_start_q, desc_words, sequence_q};
  assign desc_words   = frame_words(desc_otucn);
  assign qwptr_next   = qwptr_q + 7'd1;

  // Frames follow each other with no gap, so each one starts where the last ends
  always_ff @(posedge clk) begin
    if (clearing) begin
      qwptr_q       <= '0;
      qwptr_gray_q  <= '0;
      frame_start_q <= '0;
      sequence_q    <= '0;
    end else if (queue_wen) begin
      qwptr_q       <= qwptr_next;
      qwptr_gray_q  <= qwptr_next ^ (qwptr_next >> 1);
      frame_start_q <= frame_start_q + desc_words[7:0];
      sequence_q    <= sequence_q + 8'd1;
    end
  end

  assign wptr_gray  = wptr_gray_q;
  assign qwptr_gray = qwptr_gray_q;

  // ==========================================================================
  // Read pointers from clk_otn
  // ==========================================================================

  rxdf_sync #(
    .WIDTH (8)
  ) u_rptr_sync (
    .clk (clk),
    .d   (rptr_gray),
    .q   (rptr_sync)
  );

  rxdf_sync #(
    .WIDTH (7)
  ) u_qrptr_sync (
    .clk (clk),
    .d   (qrptr_gray),
    .q   (qrptr_sync)
  );

  assign far_pointers_zero = rptr_sync == '0 && qrptr_sync == '0;

  always_ff @(posedge clk) begin
    rptr_binary_q  <= binary_of(rptr_sync);
    qrptr_binary_q <= 7'(binary_of({1'b0, qrptr_sync}));
  end

  // ==========================================================================
  // Level and flow control
  // ==========================================================================

  assign level       = wptr_q - rptr_binary_q;
  assign queue_count = qwptr_q - qrptr_binary_q;

  // During a flush the pointers are not comparable. Words are then only
  // discarded, so space is reported and the level reads 0.
  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      space_ok_q     <= 1'b1;
      queue_ready_q  <= 1'b0;
      buffer_level_q <= '0;
    end else begin
      space_ok_q     <= level < 8'(128 - HEADROOM);
      queue_ready_q  <= queue_count < 7'd64;
      buffer_level_q <= level;
    end
  end

  assign space_ok     = space_ok_q;
  assign queue_ready  = queue_ready_q;
  assign buffer_level = buffer_level_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [7:0] written_start_q;

  always_ff @(posedge clk) begin
    if (buffer_wen && word_first) begin
      written_start_q <= wptr_q;
    end
  end

  // Every frame is 239n words: 478, 717 and 956 are 222, 205 and 188 modulo 256
  no_overflow : assert property (@(posedge clk) disable iff (rst) !buffer_wen || level != 8'd128);
  frame_length : assert property (@(posedge clk) disable iff (rst)
    !(buffer_wen && word_last && !word_first) || (wptr_q + 8'd1 - written_start_q) inside {8'd222, 8'd205, 8'd188});

endmodule
