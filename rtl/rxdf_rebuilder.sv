// ----------------------------------------------------------------------------
// rxdf_rebuilder.sv : group registers and byte interleave to columns
// ----------------------------------------------------------------------------

module rxdf_rebuilder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flushing,

  // Word read from the buffer, tagged with its place in the groups
  input  logic         read_valid,
  input  logic         read_half,
  input  logic [1:0]   read_word,
  input  logic         read_group_end,
  input  logic         read_frame_first,
  input  logic [2:0]   read_otucn,
  input  logic [511:0] buffer_rdata,

  // Column output
  input  logic         frame_start,
  output logic         frame_ready,
  output logic [2:0]   frame_otucn,
  output logic         load_valid,
  output logic [511:0] column_word,

  // Column words still to load from the draining group
  output logic [2:0]   drain_left
);

  // One select bit for each half, n and column word m (nine per half)
  function automatic int select_index(input int half, input int otucn, input int column);
    return 9 * half + (otucn == 2 ? 0 : otucn == 3 ? 2 : 5) + column;
  endfunction

  logic         halt;

  logic         land_valid_q;
  logic         land_half_q;
  logic         land_group_end_q;
  logic         land_frame_first_q;
  logic [2:0]   land_otucn_q;
  logic [7:0]   land_enable_q;

  logic [1:0]   ready_q;
  logic [1:0]   half_first_q;
  logic [2:0]   half_otucn_q [2];

  logic         next_half_q;
  logic [2:0]   drain_left_q;
  logic [1:0]   drain_column_q;
  logic         drain_half_q;
  logic [2:0]   drain_otucn_q;

  logic [1:0]   landing;
  logic [1:0]   held;
  logic         next_first;
  logic [2:0]   next_otucn;
  logic         start;
  logic [2:0]   drain_left_next;
  logic [1:0]   drain_column_next;
  logic         drain_half_next;
  logic [2:0]   drain_otucn_next;
  logic [17:0]  select_next;

  logic [511:0] lane_word [8];

  assign halt = rst | flushing;

  // ==========================================================================
  // Landing tags
  // ==========================================================================

  // A word decided at edge t is sampled by the banks at t+1 and captured in
  // its group register at t+2
  always_ff @(posedge clk) begin
    if (halt) begin
      land_valid_q  <= 1'b0;
      land_enable_q <= '0;
    end else begin
      land_valid_q  <= read_valid;
      land_enable_q <= '0;
      land_enable_q[{read_half, read_word}] <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      land_half_q        <= read_half;
      land_group_end_q   <= read_group_end;
      land_frame_first_q <= read_frame_first;
      land_otucn_q       <= read_otucn;
    end
  end

  // ==========================================================================
  // Held groups
  // ==========================================================================

  for (genvar h = 0; h < 2; h++) begin : gen_half
    assign landing[h] = land_valid_q && land_group_end_q && land_half_q == h;
    assign held[h]    = ready_q[h] || landing[h];

    always_ff @(posedge clk) begin
      if (halt) begin
        ready_q[h] <= 1'b0;
      end else begin
        ready_q[h] <= held[h] && !(start && next_half_q == h);
      end
    end

    always_ff @(posedge clk) begin
      if (landing[h]) begin
        half_first_q[h] <= land_frame_first_q;
        half_otucn_q[h] <= land_otucn_q;
      end
    end
  end

  assign frame_ready = ready_q[next_half_q] && half_first_q[next_half_q] && ready_q[!next_half_q] && drain_left_q == '0;
  assign frame_otucn = half_otucn_q[next_half_q];

  // ==========================================================================
  // Drain sequence
  // ==========================================================================

  // A group may start in the cycle its last word lands, from the tag
  assign next_first = ready_q[next_half_q] ? half_first_q[next_half_q] : land_frame_first_q;
  assign next_otucn = ready_q[next_half_q] ? half_otucn_q[next_half_q] : land_otucn_q;

  // The first group of a frame waits for the request
  assign start = !halt && drain_left_q <= 3'd1 && held[next_half_q] && (frame_start || !next_first);

  always_comb begin
    drain_left_next   = '0;
    drain_column_next = drain_column_q + 2'd1;
    drain_half_next   = drain_half_q;
    drain_otucn_next  = drain_otucn_q;
    if (start) begin
      drain_left_next   = next_otucn;
      drain_column_next = '0;
      drain_half_next   = next_half_q;
      drain_otucn_next  = next_otucn;
    end else if (drain_left_q > 3'd1) begin
      drain_left_next   = drain_left_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (halt) begin
      next_half_q  <= 1'b0;
      drain_left_q <= '0;
    end else begin
      next_half_q  <= next_half_q ^ start;
      drain_left_q <= drain_left_next;
    end
  end

  always_ff @(posedge clk) begin
    drain_column_q <= drain_column_next;
    drain_half_q   <= drain_half_next;
    drain_otucn_q  <= drain_otucn_next;
  end

  always_comb begin
    select_next = '0;
    for (int h = 0; h < 2; h++) begin
      for (int n = 2; n <= 4; n++) begin
        for (int m = 0; m < n; m++) begin
          select_next[select_index(h, n, m)] = !halt
                                            && drain_left_next != '0
                                            && drain_half_next == 1'(h)
                                            && drain_otucn_next == 3'(n)
                                            && drain_column_next == 2'(m);
        end
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Each lane holds its 64 bits of the eight group words and puts the bytes it
  // contributes to the current column word on an OR bus
  for (genvar b = 0; b < 8; b++) begin : gen_lane
    logic [17:0] select_q;
    logic [63:0] group [2][4];

    always_ff @(posedge clk) begin
      select_q <= select_next;
    end

    for (genvar h = 0; h < 2; h++) begin : gen_half
      for (genvar w = 0; w < 4; w++) begin : gen_word
        logic        group_clk;
        logic [63:0] group_q;

        rxdf_clock_gate u_gate (
          .clk         (clk),
          .enable      (land_enable_q[4*h + w]),
          .test_enable (scan_en),
          .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk) begin
          group_q <= buffer_rdata[64*b +: 64];
        end

        assign group[h][w] = group_q;
      end
    end

    // Byte j of column word m is byte (64m + j) / n of group word (64m + j) mod n
    always_comb begin
      lane_word[b] = '0;
      for (int h = 0; h < 2; h++) begin
        for (int n = 2; n <= 4; n++) begin
          for (int m = 0; m < n; m++) begin
            for (int j = 0; j < 64; j++) begin
              if ((64 * m + j) / n / 8 == b) begin
                lane_word[b][8*j +: 8] = lane_word[b][8*j +: 8]
                  | ({8{select_q[select_index(h, n, m)]}}
                     & group[h][(64 * m + j) % n][8*(((64 * m + j) / n) % 8) +: 8]);
              end
            end
          end
        end
      end
    end
  end

  always_comb begin
    column_word = '0;
    for (int b = 0; b < 8; b++) begin
      column_word = column_word | lane_word[b];
    end
  end

  assign load_valid = drain_left_q != '0;
  assign drain_left = drain_left_q;

  first_group_alone : assert property (@(posedge clk) disable iff (rst)
    !(start && next_first) || drain_left_q == '0);

endmodule
