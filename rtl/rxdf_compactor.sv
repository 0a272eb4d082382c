// ----------------------------------------------------------------------------
// rxdf_compactor.sv : fill removal from the stream to whole words
// ----------------------------------------------------------------------------

module rxdf_compactor #(
  parameter int NUM_REMOVAL_STAGES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,

  // Decoder stream
  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // Control
  input  logic         rx_enable,
  input  logic         space_ok,
  input  logic         queue_ready,
  input  logic         flush_active,

  // Words to the buffer
  output logic         word_valid,
  output logic [511:0] word_data,
  output logic         word_first,
  output logic         word_last,

  // Queue entry
  output logic         desc_valid,
  output logic [15:0]  desc_info,
  output logic [15:0]  desc_short,
  output logic [15:0]  desc_pad,
  output logic [2:0]   desc_otucn,

  // Events
  output logic         event_frame_in,
  output logic         event_padded,
  output logic         event_truncated,
  output logic         event_desc_error,
  output logic         event_word_discarded,
  output logic [1:0]   event_frames_dropped
);

  localparam int K = NUM_REMOVAL_STAGES;

  // Input slice and tracker
  logic                head_valid;
  logic                head_user;
  logic                head_last;
  logic [50:0]         head_fields;
  logic                head_consume;
  logic                word_load;
  logic                free_next;
  logic                input_hold;

  // Tracker and fill map
  logic                frame_load;
  logic [15:0]         frame_info;
  logic [15:0]         frame_short;
  logic [15:0]         frame_pad;
  logic [9:0]          top_last;
  logic [4:0]          runs_last;
  logic                word_start;
  logic                word_is_last;
  logic                pad_issue;
  logic                pad_last;
  logic                pass_frame_start;
  logic                continuing;
  logic                pass_more;
  logic                word_done;

  // Pass
  logic [511:0]        word_data_in;
  logic                pass_valid;
  logic [2:0]          pass_flags;
  logic [K-1:0][8:0]   run_start;
  logic [K-1:0][8:0]   run_length;
  logic [9:0]          pass_count;

  // Removal stages
  logic [K:0]                stage_valid;
  logic [K:0][511:0]         stage_data;
  // The runs leave with the last stage unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [K:0][K-1:0][8:0]    stage_run_start;
  logic [K:0][K-1:0][8:0]    stage_run_length;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [K:0][9:0]           stage_count;
  logic [K:0][2:0]           stage_flags;

  // Merge
  logic [9:0]          frame_words;

  // --------------------------------------------------------------------------
  // Input slice
  // --------------------------------------------------------------------------

  rxdf_input_slice u_input_slice (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .head_valid    (head_valid),
    .head_user     (head_user),
    .head_last     (head_last),
    .head_fields   (head_fields),
    .head_consume  (head_consume),
    .word_load     (word_load),
    .space_ok      (space_ok),
    .free_next     (free_next),
    .input_hold    (input_hold),
    .word_data     (word_data_in)
  );

  // --------------------------------------------------------------------------
  // Descriptor tracker
  // --------------------------------------------------------------------------

  rxdf_descriptor_tracker #(
    .NUM_REMOVAL_STAGES (K)
  ) u_tracker (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .rx_enable            (rx_enable),
    .space_ok             (space_ok),
    .queue_ready          (queue_ready),
    .flush_active         (flush_active),
    .head_valid           (head_valid),
    .head_user            (head_user),
    .head_last            (head_last),
    .head_fields          (head_fields),
    .head_consume         (head_consume),
    .word_load            (word_load),
    .free_next            (free_next),
    .input_hold           (input_hold),
    .frame_load           (frame_load),
    .frame_info           (frame_info),
    .frame_short          (frame_short),
    .frame_pad            (frame_pad),
    .top_last             (top_last),
    .runs_last            (runs_last),
    .word_start           (word_start),
    .word_is_last         (word_is_last),
    .pad_issue            (pad_issue),
    .pad_last             (pad_last),
    .pass_frame_start     (pass_frame_start),
    .continuing           (continuing),
    .pass_more            (pass_more),
    .word_done            (word_done),
    .frame_words          (frame_words),
    .word_valid           (word_valid),
    .word_last            (word_last),
    .desc_valid           (desc_valid),
    .desc_info            (desc_info),
    .desc_short           (desc_short),
    .desc_pad             (desc_pad),
    .desc_otucn           (desc_otucn),
    .event_frame_in       (event_frame_in),
    .event_padded         (event_padded),
    .event_truncated      (event_truncated),
    .event_desc_error     (event_desc_error),
    .event_word_discarded (event_word_discarded),
    .event_frames_dropped (event_frames_dropped)
  );

  // --------------------------------------------------------------------------
  // Fill map
  // --------------------------------------------------------------------------

  rxdf_fill_map #(
    .NUM_REMOVAL_STAGES (K)
  ) u_fill_map (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .flush            (flush_active),
    .frame_load       (frame_load),
    .frame_info       (frame_info),
    .frame_short      (frame_short),
    .frame_pad        (frame_pad),
    .top_last         (top_last),
    .runs_last        (runs_last),
    .word_start       (word_start),
    .word_is_last     (word_is_last),
    .pad_issue        (pad_issue),
    .pad_last         (pad_last),
    .pass_frame_start (pass_frame_start),
    .continuing       (continuing),
    .pass_more        (pass_more),
    .word_done        (word_done),
    .pass_valid       (pass_valid),
    .pass_flags       (pass_flags),
    .run_start        (run_start),
    .run_length       (run_length),
    .pass_count       (pass_count)
  );

  // --------------------------------------------------------------------------
  // Removal stages, highest run first
  // --------------------------------------------------------------------------

  assign stage_valid[0]      = pass_valid;
  assign stage_data[0]       = word_data_in;
  assign stage_run_start[0]  = run_start;
  assign stage_run_length[0] = run_length;
  assign stage_count[0]      = 10'd0;
  assign stage_flags[0]      = pass_flags;

  for (genvar k = 0; k < K; k++) begin : gen_stage
    rxdf_removal_stage #(
      .NUM_RUNS    (K),
      .RUN_INDEX   (K - 1 - k),
      .MASK_OUTPUT (k == K - 1)
    ) u_removal_stage (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .flush          (flush_active),
      .in_valid       (stage_valid[k]),
      .in_data        (stage_data[k]),
      .in_run_start   (stage_run_start[k]),
      .in_run_length  (stage_run_length[k]),
      .in_count       ((k == 1) ? pass_count : stage_count[k]),
      .in_flags       (stage_flags[k]),
      .out_valid      (stage_valid[k+1]),
      .out_data       (stage_data[k+1]),
      .out_run_start  (stage_run_start[k+1]),
      .out_run_length (stage_run_length[k+1]),
      .out_count      (stage_count[k+1]),
      .out_flags      (stage_flags[k+1])
    );
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  rxdf_merge u_merge (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .flush          (flush_active),
    .in_valid       (stage_valid[K]),
    .in_data        (stage_data[K]),
    .in_count       (stage_count[K]),
    .in_pad         (stage_flags[K][0]),
    .in_frame_start (stage_flags[K][1]),
    .in_frame_end   (stage_flags[K][2]),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_first     (word_first),
    .word_last      (word_last),
    .frame_words    (frame_words)
  );

endmodule
