// ----------------------------------------------------------------------------
// rxdf_fill_loop.sv : read decision and read pointers in clk_otn
// ----------------------------------------------------------------------------

module rxdf_fill_loop (
  input  logic        clk,
  input  logic        rst,

  // Flush phase of this side
  input  logic        flushing,
  input  logic        clearing,
  output logic        far_pointers_zero,

  // Pointers crossing to and from clk_dsp
  input  logic [7:0]  wptr_gray,
  input  logic [6:0]  qwptr_gray,
  output logic [7:0]  rptr_gray,
  output logic [6:0]  qrptr_gray,

  // Buffer read port
  output logic        buffer_ren,
  output logic [6:0]  buffer_raddr,

  // Queue read port. Only n, start and length are needed on this side.
  output logic        queue_ren,
  output logic [5:0]  queue_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] queue_rdesc,
  input  logic [63:0] queue_rentry,
  /* verilator lint_on UNUSEDSIGNAL */

  // Destination of the word read, valid with buffer_ren
  output logic        read_half,
  output logic [1:0]  read_word,
  output logic        read_group_end,
  output logic        read_frame_first,
  output logic [2:0]  read_otucn,

  // Column words still to load from the draining group
  input  logic [2:0]  drain_left
);

  function automatic logic [7:0] gray_of(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  logic        halt;
  logic [7:0]  wptr_sync;
  logic [6:0]  qwptr_sync;

  logic [7:0]  rptr_q;
  logic [7:0]  rptr_gray_q;
  logic [7:0]  rptr_next;
  logic [6:0]  qrptr_q;
  logic [6:0]  qrptr_gray_q;
  logic [6:0]  qrptr_next;

  logic        buffer_ren_q;
  logic [6:0]  buffer_raddr_q;
  logic        queue_ren_q;
  logic [5:0]  queue_raddr_q;
  logic        queue_land_q;

  logic        entry_valid_q;
  logic [2:0]  entry_otucn_q;
  logic [7:0]  entry_start_q;
  logic [9:0]  entry_length_q;

  logic [9:0]  frame_left_q;
  logic [2:0]  frame_otucn_q;
  logic        frame_first_q;
  logic        fill_half_q;
  logic [1:0]  fill_word_q;
  logic [1:0]  groups_held_q;

  logic        read_half_q;
  logic [1:0]  read_word_q;
  logic        read_group_end_q;
  logic        read_frame_first_q;
  logic [2:0]  read_otucn_q;

  logic        words_ready;
  logic        frame_open;
  logic        half_free;
  logic        issue;
  logic        start_frame;
  logic        fetch;
  logic        group_end;
  logic        group_open;
  logic        group_done;

  assign halt = rst | flushing;

  // ==========================================================================
  // Write pointers from clk_dsp
  // ==========================================================================

  rxdf_sync #(
    .WIDTH (8)
  ) u_wptr_sync (
    .clk (clk),
    .d   (wptr_gray),
    .q   (wptr_sync)
  );

  rxdf_sync #(
    .WIDTH (7)
  ) u_qwptr_sync (
    .clk (clk),
    .d   (qwptr_gray),
    .q   (qwptr_sync)
  );

  assign far_pointers_zero = wptr_sync == '0 && qwptr_sync == '0;

  // ==========================================================================
  // Read decision
  // ==========================================================================

  // A word is available while the Gray pointers differ, which needs no
  // conversion in the loop
  assign words_ready = wptr_sync != rptr_gray_q;
  assign frame_open  = frame_left_q != '0;
  assign group_end   = {1'b0, fill_word_q} == frame_otucn_q - 3'd1;
  assign group_open  = fill_word_q == '0;
  assign group_done  = drain_left == 3'd1;

  // A new group goes into the half of the older held group, so it may start
  // once that group has at most three column words to load: its first word
  // lands two edges after the decision, with or after the last load.
  assign half_free = !group_open
                  || groups_held_q < 2'd2
                  || (groups_held_q == 2'd2 && drain_left != '0 && drain_left <= 3'd3);

  assign issue       = !halt && frame_open && words_ready && half_free;
  assign start_frame = !halt && !frame_open && entry_valid_q;

  assign rptr_next = rptr_q + 8'd1;

  // Read pointer, published as soon as a read is decided. The bank reads it
  // at the next edge, long before clk_dsp can reuse the address.
  always_ff @(posedge clk) begin
    if (clearing) begin
      rptr_q      <= '0;
      rptr_gray_q <= '0;
    end else if (start_frame) begin
      rptr_q      <= entry_start_q;
      rptr_gray_q <= gray_of(entry_start_q);
    end else if (issue) begin
      rptr_q      <= rptr_next;
      rptr_gray_q <= gray_of(rptr_next);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      buffer_raddr_q <= rptr_q[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_ren_q <= 1'b0;
    end else begin
      buffer_ren_q <= issue;
    end
  end

  // Tag of the word read
  always_ff @(posedge clk) begin
    if (issue) begin
      read_half_q        <= fill_half_q;
      read_word_q        <= fill_word_q;
      read_group_end_q   <= group_end;
      read_frame_first_q <= frame_first_q;
      read_otucn_q       <= frame_otucn_q;
    end
  end

  // ==========================================================================
  // Frame and group position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (halt) begin
      frame_left_q  <= '0;
      frame_otucn_q <= 3'd4;
      frame_first_q <= 1'b0;
      fill_half_q   <= 1'b0;
      fill_word_q   <= '0;
    end else if (start_frame) begin
      frame_left_q  <= entry_length_q;
      frame_otucn_q <= entry_otucn_q;
      frame_first_q <= 1'b1;
    end else if (issue) begin
      frame_left_q  <= frame_left_q - 10'd1;
      frame_first_q <= frame_first_q & ~group_end;
      fill_half_q   <= fill_half_q ^ group_end;
      fill_word_q   <= group_end ? 2'd0 : fill_word_q + 2'd1;
    end
  end

  // Groups from their first read until their last column word is loaded
  always_ff @(posedge clk) begin
    if (halt) begin
      groups_held_q <= '0;
    end else begin
      groups_held_q <= groups_held_q + {1'b0, issue && group_open} - {1'b0, group_done};
    end
  end

  // ==========================================================================
  // Queue entry, read ahead of each frame
  // ==========================================================================

  assign fetch      = !halt && !entry_valid_q && !queue_ren_q && !queue_land_q && qwptr_sync != qrptr_gray_q;
  assign qrptr_next = qrptr_q + 7'd1;

  always_ff @(posedge clk) begin
    if (clearing) begin
      qrptr_q      <= '0;
      qrptr_gray_q <= '0;
    end else if (fetch) begin
      qrptr_q      <= qrptr_next;
      qrptr_gray_q <= qrptr_next ^ (qrptr_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      queue_raddr_q <= qrptr_q[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (halt) begin
      queue_ren_q   <= 1'b0;
      queue_land_q  <= 1'b0;
      entry_valid_q <= 1'b0;
    end else begin
      queue_ren_q  <= fetch;
      queue_land_q <= queue_ren_q;
      if (queue_land_q) begin
        entry_valid_q <= 1'b1;
      end else if (start_frame) begin
        entry_valid_q <= 1'b0;
      end
    end
  end

  // Entry fields: n from the descriptor word, start and length from the other
  always_ff @(posedge clk) begin
    if (queue_land_q) begin
      entry_otucn_q  <= queue_rdesc[50:48];
      entry_start_q  <= queue_rentry[25:18];
      entry_length_q <= queue_rentry[17:8];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign rptr_gray        = rptr_gray_q;
  assign qrptr_gray       = qrptr_gray_q;
  assign buffer_ren       = buffer_ren_q;
  assign buffer_raddr     = buffer_raddr_q;
  assign queue_ren        = queue_ren_q;
  assign queue_raddr      = queue_raddr_q;
  assign read_half        = read_half_q;
  assign read_word        = read_word_q;
  assign read_group_end   = read_group_end_q;
  assign read_frame_first = read_frame_first_q;
  assign read_otucn       = read_otucn_q;

  // Frames are contiguous, so the entry start matches the pointer
  start_matches : assert property (@(posedge clk) disable iff (rst) !start_frame || entry_start_q == rptr_q);
  group_count : assert property (@(posedge clk) disable iff (rst) groups_held_q != 2'd3 || drain_left != '0);

endmodule
