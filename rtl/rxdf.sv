// ----------------------------------------------------------------------------
// rxdf.sv : receive deframer top level
// ----------------------------------------------------------------------------

module rxdf #(
  parameter int NUM_REMOVAL_STAGES = 2,
  parameter int NUM_SCAN_CHAINS    = 16
) (
  // Clocks and resets
  input  logic                       clk_dsp,
  input  logic                       clk_otn,
  input  logic                       clk_cfg,
  input  logic                       rst_dsp_n,
  input  logic                       rst_otn_n,
  input  logic                       rst_cfg_n,

  // Decoder stream
  input  logic [511:0]               s_axis_tdata,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic                       s_axis_tlast,
  input  logic                       s_axis_tuser,

  // Column port
  output logic [511:0]               col_data,
  output logic                       col_valid,
  output logic                       col_sof,
  output logic                       col_eof,
  output logic [2:0]                 col_otucn,
  output logic                       col_avail,
  input  logic                       col_req,

  // AXI4-Lite slave
  input  logic [11:0]                s_axil_awaddr,
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  input  logic [31:0]                s_axil_wdata,
  input  logic [3:0]                 s_axil_wstrb,
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  output logic [1:0]                 s_axil_bresp,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  input  logic [11:0]                s_axil_araddr,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp,
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,
  output logic                       irq,

  // Scan
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [NUM_SCAN_CHAINS-1:0] scan_in,
  output logic [NUM_SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic rst_dsp;
  logic rst_port_dsp;
  logic rst_otn;
  logic rst_port_otn;
  logic rst_cfg;
  logic rst_port_cfg;

  rxdf_reset_sync u_rst_dsp (
    .clk       (clk_dsp),
    .rst_n_in  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_port  (rst_port_dsp),
    .rst       (rst_dsp)
  );

  rxdf_reset_sync u_rst_otn (
    .clk       (clk_otn),
    .rst_n_in  (rst_otn_n),
    .test_mode (test_mode),
    .rst_port  (rst_port_otn),
    .rst       (rst_otn)
  );

  rxdf_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_port  (rst_port_cfg),
    .rst       (rst_cfg)
  );

  // --------------------------------------------------------------------------
  // Compactor
  // --------------------------------------------------------------------------

  logic         space_ok;
  logic         queue_ready;
  logic         dsp_flushing;
  logic         word_valid;
  logic [511:0] word_data;
  logic         word_first;
  logic         word_last;
  logic         desc_valid;
  logic [15:0]  desc_info;
  logic [15:0]  desc_short;
  logic [15:0]  desc_pad;
  logic [2:0]   desc_otucn;
  logic         event_frame_in;
  logic         event_padded;
  logic         event_truncated;
  logic         event_desc_error;
  logic         event_word_discarded;
  logic [1:0]   event_frames_dropped;
  logic         rx_enable;

  rxdf_compactor #(
    .NUM_REMOVAL_STAGES (NUM_REMOVAL_STAGES)
  ) u_compactor (
    .clk                  (clk_dsp),
    .rst                  (rst_dsp),
    .rst_port             (rst_port_dsp),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .rx_enable            (rx_enable),
    .space_ok             (space_ok),
    .queue_ready          (queue_ready),
    .flush_active         (dsp_flushing),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_first           (word_first),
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
  // Flush phases
  // --------------------------------------------------------------------------

  logic [1:0] dsp_phase;
  logic       dsp_clearing;
  logic       dsp_far_zero;
  logic [1:0] otn_phase;
  logic       otn_flushing;
  logic       otn_clearing;
  logic       otn_far_zero;

  rxdf_flush_phase u_flush_dsp (
    .clk               (clk_dsp),
    .rst               (rst_dsp),
    .far_phase         (otn_phase),
    .far_pointers_zero (dsp_far_zero),
    .phase             (dsp_phase),
    .flushing          (dsp_flushing),
    .clearing          (dsp_clearing)
  );

  rxdf_flush_phase u_flush_otn (
    .clk               (clk_otn),
    .rst               (rst_otn),
    .far_phase         (dsp_phase),
    .far_pointers_zero (otn_far_zero),
    .phase             (otn_phase),
    .flushing          (otn_flushing),
    .clearing          (otn_clearing)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [7:0]   buffer_level;
  logic         buffer_wen;
  logic [6:0]   buffer_waddr;
  logic [511:0] buffer_wdata;
  logic         queue_wen;
  logic [5:0]   queue_waddr;
  logic [63:0]  queue_wdesc;
  logic [63:0]  queue_wentry;
  logic [7:0]   wptr_gray;
  logic [6:0]   qwptr_gray;
  logic [7:0]   rptr_gray;
  logic [6:0]   qrptr_gray;

  rxdf_buffer_write #(
    .NUM_REMOVAL_STAGES (NUM_REMOVAL_STAGES)
  ) u_buffer_write (
    .clk               (clk_dsp),
    .rst               (rst_dsp),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_first        (word_first),
    .word_last         (word_last),
    .desc_valid        (desc_valid),
    .desc_info         (desc_info),
    .desc_short        (desc_short),
    .desc_pad          (desc_pad),
    .desc_otucn        (desc_otucn),
    .space_ok          (space_ok),
    .queue_ready       (queue_ready),
    .buffer_level      (buffer_level),
    .flushing          (dsp_flushing),
    .clearing          (dsp_clearing),
    .far_pointers_zero (dsp_far_zero),
    .buffer_wen        (buffer_wen),
    .buffer_waddr      (buffer_waddr),
    .buffer_wdata      (buffer_wdata),
    .queue_wen         (queue_wen),
    .queue_waddr       (queue_waddr),
    .queue_wdesc       (queue_wdesc),
    .queue_wentry      (queue_wentry),
    .wptr_gray         (wptr_gray),
    .qwptr_gray        (qwptr_gray),
    .rptr_gray         (rptr_gray),
    .qrptr_gray        (qrptr_gray)
  );

  // --------------------------------------------------------------------------
  // Elastic buffer and descriptor queue
  // --------------------------------------------------------------------------

  logic         buffer_ren;
  logic [6:0]   buffer_raddr;
  logic [511:0] buffer_rdata;
  logic         queue_ren;
  logic [5:0]   queue_raddr;
  logic [63:0]  queue_rdesc;
  logic [63:0]  queue_rentry;

  rxdf_buffer u_buffer (
    .wclk  (clk_dsp),
    .wen   (buffer_wen),
    .waddr (buffer_waddr),
    .wdata (buffer_wdata),
    .rclk  (clk_otn),
    .ren   (buffer_ren),
    .raddr (buffer_raddr),
    .rdata (buffer_rdata)
  );

  rxdf_queue u_queue (
    .wclk   (clk_dsp),
    .wen    (queue_wen),
    .waddr  (queue_waddr),
    .wdesc  (queue_wdesc),
    .wentry (queue_wentry),
    .rclk   (clk_otn),
    .ren    (queue_ren),
    .raddr  (queue_raddr),
    .rdesc  (queue_rdesc),
    .rentry (queue_rentry)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic         read_half;
  logic [1:0]   read_word;
  logic         read_group_end;
  logic         read_frame_first;
  logic [2:0]   read_otucn;
  logic [2:0]   drain_left;
  logic         frame_start;
  logic         frame_ready;
  logic [2:0]   frame_otucn;
  logic         load_valid;
  logic [511:0] column_word;
  logic         col_enable;
  logic         col_active;
  logic         event_frame_out;
  logic         event_frame_zeroed;
  logic         event_req_ignored;

  rxdf_fill_loop u_fill_loop (
    .clk               (clk_otn),
    .rst               (rst_otn),
    .flushing          (otn_flushing),
    .clearing          (otn_clearing),
    .far_pointers_zero (otn_far_zero),
    .wptr_gray         (wptr_gray),
    .qwptr_gray        (qwptr_gray),
    .rptr_gray         (rptr_gray),
    .qrptr_gray        (qrptr_gray),
    .buffer_ren        (buffer_ren),
    .buffer_raddr      (buffer_raddr),
    .queue_ren         (queue_ren),
    .queue_raddr       (queue_raddr),
    .queue_rdesc       (queue_rdesc),
    .queue_rentry      (queue_rentry),
    .read_half         (read_half),
    .read_word         (read_word),
    .read_group_end    (read_group_end),
    .read_frame_first  (read_frame_first),
    .read_otucn        (read_otucn),
    .drain_left        (drain_left)
  );

  rxdf_rebuilder u_rebuilder (
    .clk              (clk_otn),
    .rst              (rst_otn),
    .scan_en          (scan_en),
    .flushing         (otn_flushing),
    .read_valid       (buffer_ren),
    .read_half        (read_half),
    .read_word        (read_word),
    .read_group_end   (read_group_end),
    .read_frame_first (read_frame_first),
    .read_otucn       (read_otucn),
    .buffer_rdata     (buffer_rdata),
    .frame_start      (frame_start),
    .frame_ready      (frame_ready),
    .frame_otucn      (frame_otucn),
    .load_valid       (load_valid),
    .column_word      (column_word),
    .drain_left       (drain_left)
  );

  rxdf_column_output u_column_output (
    .clk                (clk_otn),
    .rst                (rst_otn),
    .rst_port           (rst_port_otn),
    .flushing           (otn_flushing),
    .col_enable         (col_enable),
    .col_data           (col_data),
    .col_valid          (col_valid),
    .col_sof            (col_sof),
    .col_eof            (col_eof),
    .col_otucn          (col_otucn),
    .col_avail          (col_avail),
    .col_req            (col_req),
    .load_valid         (load_valid),
    .column_word        (column_word),
    .frame_ready        (frame_ready),
    .frame_otucn        (frame_otucn),
    .frame_start        (frame_start),
    .col_active         (col_active),
    .event_frame_out    (event_frame_out),
    .event_frame_zeroed (event_frame_zeroed),
    .event_req_ignored  (event_req_ignored)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        dsp_clear_toggle;
  logic        dsp_w1c_toggle;
  logic [4:0]  dsp_w1c_mask;
  logic [31:0] frames_in;
  logic [31:0] frames_padded;
  logic [31:0] frames_truncated;
  logic [31:0] desc_errors;
  logic [31:0] words_discarded;
  logic [31:0] frames_dropped;
  logic [31:0] last_desc0;
  logic [31:0] last_desc1;
  logic [4:0]  dsp_irq_status;
  logic        config_toggle;
  logic        config_col_enable;
  logic        otn_clear_request;
  logic        otn_clear_ack;
  logic        status_toggle;
  logic        status_ack;
  logic [31:0] frames_out_hold;
  logic [31:0] frames_zeroed_hold;
  logic [31:0] req_ignored_hold;
  logic        otn_flush_hold;
  logic        col_avail_hold;
  logic        col_active_hold;
  logic        req_ignored_flag_hold;
  logic        frame_zeroed_flag_hold;

  rxdf_regfile u_regfile (
    .clk                    (clk_cfg),
    .rst                    (rst_cfg),
    .rst_port               (rst_port_cfg),
    .scan_en                (scan_en),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .irq                    (irq),
    .rx_enable              (rx_enable),
    .dsp_clear_toggle       (dsp_clear_toggle),
    .dsp_w1c_toggle         (dsp_w1c_toggle),
    .dsp_w1c_mask           (dsp_w1c_mask),
    .frames_in              (frames_in),
    .frames_padded          (frames_padded),
    .frames_truncated       (frames_truncated),
    .desc_errors            (desc_errors),
    .words_discarded        (words_discarded),
    .frames_dropped         (frames_dropped),
    .last_desc0             (last_desc0),
    .last_desc1             (last_desc1),
    .dsp_irq_status         (dsp_irq_status),
    .dsp_flush              (dsp_flushing),
    .buffer_level           (buffer_level),
    .config_toggle          (config_toggle),
    .config_col_enable      (config_col_enable),
    .otn_clear_request      (otn_clear_request),
    .otn_clear_ack          (otn_clear_ack),
    .status_toggle          (status_toggle),
    .status_ack             (status_ack),
    .frames_out_hold        (frames_out_hold),
    .frames_zeroed_hold     (frames_zeroed_hold),
    .req_ignored_hold       (req_ignored_hold),
    .otn_flush_hold         (otn_flush_hold),
    .col_avail_hold         (col_avail_hold),
    .col_active_hold        (col_active_hold),
    .req_ignored_flag_hold  (req_ignored_flag_hold),
    .frame_zeroed_flag_hold (frame_zeroed_flag_hold)
  );

  rxdf_dsp_events u_dsp_events (
    .clk                  (clk_dsp),
    .rst                  (rst_dsp),
    .scan_en              (scan_en),
    .cfg_rst              (rst_cfg),
    .event_frame_in       (event_frame_in),
    .event_padded         (event_padded),
    .event_truncated      (event_truncated),
    .event_desc_error     (event_desc_error),
    .event_word_discarded (event_word_discarded),
    .event_frames_dropped (event_frames_dropped),
    .desc_valid           (desc_valid),
    .desc_info            (desc_info),
    .desc_short           (desc_short),
    .desc_pad             (desc_pad),
    .desc_otucn           (desc_otucn),
    .clear_toggle         (dsp_clear_toggle),
    .w1c_toggle           (dsp_w1c_toggle),
    .w1c_mask             (dsp_w1c_mask),
    .frames_in            (frames_in),
    .frames_padded        (frames_padded),
    .frames_truncated     (frames_truncated),
    .desc_errors          (desc_errors),
    .words_discarded      (words_discarded),
    .frames_dropped       (frames_dropped),
    .last_desc0           (last_desc0),
    .last_desc1           (last_desc1),
    .irq_status           (dsp_irq_status)
  );

  rxdf_otn_status u_otn_status (
    .clk                    (clk_otn),
    .rst                    (rst_otn),
    .scan_en                (scan_en),
    .config_toggle          (config_toggle),
    .config_col_enable      (config_col_enable),
    .col_enable             (col_enable),
    .clear_request          (otn_clear_request),
    .clear_ack              (otn_clear_ack),
    .event_frame_out        (event_frame_out),
    .event_frame_zeroed     (event_frame_zeroed),
    .event_req_ignored      (event_req_ignored),
    .otn_flush              (otn_flushing),
    .col_avail              (col_avail),
    .col_active             (col_active),
    .status_toggle          (status_toggle),
    .status_ack             (status_ack),
    .frames_out_hold        (frames_out_hold),
    .frames_zeroed_hold     (frames_zeroed_hold),
    .req_ignored_hold       (req_ignored_hold),
    .otn_flush_hold         (otn_flush_hold),
    .col_avail_hold         (col_avail_hold),
    .col_active_hold        (col_active_hold),
    .req_ignored_flag_hold  (req_ignored_flag_hold),
    .frame_zeroed_flag_hold (frame_zeroed_flag_hold)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout, which reconnects scan_in and scan_out
  assign scan_out = '0;

endmodule
