// ----------------------------------------------------------------------------
// rxdf_removal_stage.sv : removes one fill run from a word
// ----------------------------------------------------------------------------

module rxdf_removal_stage #(
  parameter int NUM_RUNS    = 4,
  parameter int RUN_INDEX   = 3,
  parameter bit MASK_OUTPUT = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     flush,

  // Pass in
  input  logic                     in_valid,
  input  logic [511:0]             in_data,
  input  logic [NUM_RUNS-1:0][8:0] in_run_start,
  input  logic [NUM_RUNS-1:0][8:0] in_run_length,
  input  logic [9:0]               in_count,
  input  logic [2:0]               in_flags,

  // Pass out
  output logic                     out_valid,
  output logic [511:0]             out_data,
  output logic [NUM_RUNS-1:0][8:0] out_run_start,
  output logic [NUM_RUNS-1:0][8:0] out_run_length,
  output logic [9:0]               out_count,
  output logic [2:0]               out_flags
);

  logic                     valid_q;
  logic [511:0]             data_q;
  logic [7:0][8:0]          start_q;
  logic [7:0][8:0]          length_q;
  logic [7:0][9:0]          count_lane_q;
  logic [NUM_RUNS-1:0][8:0] run_start_q;
  logic [NUM_RUNS-1:0][8:0] run_length_q;
  logic [9:0]               count_q;
  logic [2:0]               flags_q;
  logic                     side_clk;
  logic [511:0]             shift_level [10];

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

  // Data and the selects of this stage, one copy per lane
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic lane_clk;

    rxdf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [63:0] data_lane_q;
    logic [8:0]  start_lane_q;
    logic [8:0]  length_lane_q;

    always_ff @(posedge lane_clk) begin
      data_lane_q   <= in_data[64*lane +: 64];
      start_lane_q  <= in_run_start[RUN_INDEX];
      length_lane_q <= in_run_length[RUN_INDEX];
    end

    assign data_q[64*lane +: 64] = data_lane_q;
    assign start_q[lane]         = start_lane_q;
    assign length_q[lane]        = length_lane_q;

    if (MASK_OUTPUT) begin : gen_mask
      logic [9:0] count_lane_reg_q;

      always_ff @(posedge lane_clk) begin
        count_lane_reg_q <= in_count;
      end

      assign count_lane_q[lane] = count_lane_reg_q;
    end else begin : gen_no_mask
      assign count_lane_q[lane] = 10'd512;
    end
  end

  // Sideband for the later stages
  rxdf_clock_gate u_side_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    count_q <= in_count;
    flags_q <= in_flags;
  end

  for (genvar run = 0; run < NUM_RUNS; run++) begin : gen_run
    if (run < RUN_INDEX) begin : gen_forward
      always_ff @(posedge side_clk) begin
        run_start_q[run]  <= in_run_start[run];
        run_length_q[run] <= in_run_length[run];
      end
    end else begin : gen_done
      assign run_start_q[run]  = 9'd0;
      assign run_length_q[run] = 9'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Shift down by the run length
  // --------------------------------------------------------------------------

  always_comb begin
    shift_level[0] = data_q;
    for (int step = 0; step < 9; step++) begin
      logic [511:0] moved;
      moved = shift_level[step] >> (1 << step);
      for (int lane = 0; lane < 8; lane++) begin
        shift_level[step+1][64*lane +: 64] = length_q[lane][step] ? moved[64*lane +: 64] : shift_level[step][64*lane +: 64];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Keep the bits below the run, clear the bits above the count
  // --------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int offset = 0; offset < 64; offset++) begin
        if (64 * lane + offset >= int'(count_lane_q[lane])) begin
          out_data[64*lane + offset] = 1'b0;
        end else if (64 * lane + offset < int'(start_q[lane])) begin
          out_data[64*lane + offset] = data_q[64*lane + offset];
        end else begin
          out_data[64*lane + offset] = shift_level[9][64*lane + offset];
        end
      end
    end
  end

  assign out_valid      = valid_q;
  assign out_run_start  = run_start_q;
  assign out_run_length = run_length_q;
  assign out_count      = count_q;
  assign out_flags      = flags_q;

endmodule
