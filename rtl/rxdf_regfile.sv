// ----------------------------------------------------------------------------
// rxdf_regfile.sv : AXI4-Lite register file in clk_cfg
// ----------------------------------------------------------------------------

module rxdf_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // dsp side, read and written directly
  output logic        rx_enable,
  output logic        dsp_clear_toggle,
  output logic        dsp_w1c_toggle,
  output logic [4:0]  dsp_w1c_mask,
  input  logic [31:0] frames_in,
  input  logic [31:0] frames_padded,
  input  logic [31:0] frames_truncated,
  input  logic [31:0] desc_errors,
  input  logic [31:0] words_discarded,
  input  logic [31:0] frames_dropped,
  input  logic [31:0] last_desc0,
  input  logic [31:0] last_desc1,
  input  logic [4:0]  dsp_irq_status,
  input  logic        dsp_flush,
  input  logic [7:0]  buffer_level,

  // otn side, held words with toggles
  output logic        config_toggle,
  output logic        config_col_enable,
  output logic        otn_clear_request,
  input  logic        otn_clear_ack,
  input  logic        status_toggle,
  output logic        status_ack,
  input  logic [31:0] frames_out_hold,
  input  logic [31:0] frames_zeroed_hold,
  input  logic [31:0] req_ignored_hold,
  input  logic        otn_flush_hold,
  input  logic        col_avail_hold,
  input  logic        col_active_hold,
  input  logic        req_ignored_flag_hold,
  input  logic        frame_zeroed_flag_hold
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID               = 10'h000;
  localparam logic [9:0] ADDR_CTRL             = 10'h001;
  localparam logic [9:0] ADDR_STATUS           = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE       = 10'h004;
  localparam logic [9:0] ADDR_CLEAR            = 10'h005;
  localparam logic [9:0] ADDR_FRAMES_IN        = 10'h008;
  localparam logic [9:0] ADDR_FRAMES_PADDED    = 10'h009;
  localparam logic [9:0] ADDR_FRAMES_TRUNCATED = 10'h00A;
  localparam logic [9:0] ADDR_DESC_ERRORS      = 10'h00B;
  localparam logic [9:0] ADDR_WORDS_DISCARDED  = 10'h00C;
  localparam logic [9:0] ADDR_FRAMES_DROPPED   = 10'h00D;
  localparam logic [9:0] ADDR_LAST_DESC0       = 10'h00E;
  localparam logic [9:0] ADDR_LAST_DESC1       = 10'h00F;
  localparam logic [9:0] ADDR_FRAMES_OUT       = 10'h010;
  localparam logic [9:0] ADDR_FRAMES_ZEROED    = 10'h011;
  localparam logic [9:0] ADDR_REQ_IGNORED      = 10'h012;

  localparam logic [31:0] ID_VALUE = 32'h5258_4446;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [11:2] awaddr_q;
  logic        awvalid_q;
  logic [6:0]  wdata_q;
  logic        wstrb_low_q;
  logic        wvalid_q;
  logic [11:2] araddr_q;
  logic        arvalid_q;

  // Writable bits lie in byte 0 alone, so the other data and strobe bits have no load
  always_ff @(posedge clk) begin
    awaddr_q    <= s_axil_awaddr[11:2];
    awvalid_q   <= s_axil_awvalid;
    wdata_q     <= s_axil_wdata[6:0];
    wstrb_low_q <= s_axil_wstrb[0];
    wvalid_q    <= s_axil_wvalid;
    araddr_q    <= s_axil_araddr[11:2];
    arvalid_q   <= s_axil_arvalid;
  end

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic       write_ready_q;
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic       write_busy;
  logic       write_accept;
  logic       write_fire;
  logic [9:0] write_index;
  logic       write_mapped;
  logic       write_byte0;

  // The master holds valid until ready, so a write decided here completes on
  // the next edge. bvalid_q blocks the stale valid left in the port register.
  assign write_accept = awvalid_q & wvalid_q & ~write_ready_q & ~bvalid_q & ~write_busy & ~rst_port;
  assign write_fire   = write_ready_q;
  assign write_index  = awaddr_q;
  assign write_byte0  = write_fire & wstrb_low_q;

  assign write_mapped = (write_index <= ADDR_CLEAR) | ((write_index >= ADDR_FRAMES_IN) & (write_index <= ADDR_REQ_IGNORED));

  // bready ends the response in the edge it is seen, because a registered
  // copy would leave bvalid high for a second transfer.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      write_ready_q <= 1'b0;
      bvalid_q      <= 1'b0;
    end else begin
      write_ready_q <= write_accept;
      bvalid_q      <= write_fire | (bvalid_q & ~s_axil_bready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      bresp_q <= RESP_OKAY;
    end else if (write_fire) begin
      bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axil_awready = write_ready_q;
  assign s_axil_wready  = write_ready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;

  // --------------------------------------------------------------------------
  // Control and interrupt registers
  // --------------------------------------------------------------------------

  logic       write_ctrl;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_clear;
  logic [1:0] ctrl_q;
  logic [6:0] irq_enable_q;
  logic [1:0] otn_irq_status_q;
  logic [1:0] otn_irq_set;
  logic [6:0] irq_status;
  logic       irq_q;

  assign write_ctrl       = write_byte0 & (write_index == ADDR_CTRL);
  assign write_irq_status = write_byte0 & (write_index == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_byte0 & (write_index == ADDR_IRQ_ENABLE);
  assign write_clear      = write_byte0 & (write_index == ADDR_CLEAR);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q       <= 2'b11;
      irq_enable_q <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_q <= wdata_q[1:0];
      end
      if (write_irq_enable) begin
        irq_enable_q <= wdata_q[6:0];
      end
    end
  end

  assign rx_enable         = ctrl_q[0];
  assign config_col_enable = ctrl_q[1];

  // otn sticky bits, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      otn_irq_status_q <= '0;
    end else if (write_irq_status) begin
      otn_irq_status_q <= (otn_irq_status_q & ~wdata_q[6:5]) | otn_irq_set;
    end else begin
      otn_irq_status_q <= otn_irq_status_q | otn_irq_set;
    end
  end

  assign irq_status = {otn_irq_status_q, dsp_irq_status};

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // --------------------------------------------------------------------------
  // Strobes to the dsp side
  // --------------------------------------------------------------------------

  // A clk_cfg strobe spans two clk_dsp cycles, so each action is sent as a
  // toggle that clk_dsp acts on once.
  logic       dsp_clear_toggle_q;
  logic       dsp_w1c_toggle_q;
  logic [4:0] dsp_w1c_mask_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_clear_toggle_q <= 1'b0;
      dsp_w1c_toggle_q   <= 1'b0;
    end else begin
      if (write_clear & wdata_q[0]) begin
        dsp_clear_toggle_q <= ~dsp_clear_toggle_q;
      end
      if (write_irq_status) begin
        dsp_w1c_toggle_q <= ~dsp_w1c_toggle_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_irq_status) begin
      dsp_w1c_mask_q <= wdata_q[4:0];
    end
  end

  assign dsp_clear_toggle = dsp_clear_toggle_q;
  assign dsp_w1c_toggle   = dsp_w1c_toggle_q;
  assign dsp_w1c_mask     = dsp_w1c_mask_q;

  // --------------------------------------------------------------------------
  // Configuration word to the otn side
  // --------------------------------------------------------------------------

  logic       rst_delayed_q;
  logic       reset_end;
  logic       config_send;
  logic       config_toggle_q;
  logic [1:0] config_hold_q;

  always_ff @(posedge clk) begin
    rst_delayed_q <= rst;
  end

  assign reset_end   = rst_delayed_q & ~rst;
  assign config_send = reset_end | write_ctrl;

  // Writes wait while the otn side may still be sampling the held word
  always_ff @(posedge clk) begin
    if (rst) begin
      config_toggle_q <= 1'b0;
      config_hold_q   <= '0;
    end else if (config_send) begin
      config_toggle_q <= ~config_toggle_q;
      config_hold_q   <= 2'd3;
    end else if (config_hold_q != 2'd0) begin
      config_hold_q   <= config_hold_q - 2'd1;
    end
  end

  assign config_toggle = config_toggle_q;

  // --------------------------------------------------------------------------
  // otn counter clear, four-phase request
  // --------------------------------------------------------------------------

  logic otn_clear_request_q;
  logic otn_clear_ack_sync;

  rxdf_sync #(
    .WIDTH (1)
  ) u_clear_ack_sync (
    .clk (clk),
    .d   (otn_clear_ack),
    .q   (otn_clear_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      otn_clear_request_q <= 1'b0;
    end else if (write_clear & wdata_q[1]) begin
      otn_clear_request_q <= 1'b1;
    end else if (otn_clear_ack_sync) begin
      otn_clear_request_q <= 1'b0;
    end
  end

  assign otn_clear_request = otn_clear_request_q;

  assign write_busy = (config_hold_q != 2'd0) | otn_clear_request_q | otn_clear_ack_sync;

  // --------------------------------------------------------------------------
  // Status word from the otn side
  // --------------------------------------------------------------------------

  logic        status_toggle_sync;
  logic        status_seen_q;
  logic        status_capture;
  logic        status_captured_q;
  logic [31:0] frames_out_xfer_q;
  logic [31:0] frames_zeroed_xfer_q;
  logic [31:0] req_ignored_xfer_q;
  logic [4:0]  flags_xfer_q;
  logic        frames_out_clk;
  logic        frames_zeroed_clk;
  logic        req_ignored_clk;

  rxdf_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk (clk),
    .d   (status_toggle),
    .q   (status_toggle_sync)
  );

  always_ff @(posedge clk) begin
    status_seen_q <= status_toggle_sync;
  end

  assign status_capture = status_toggle_sync ^ status_seen_q;
  assign status_ack     = status_seen_q;

  // Capture registers
  rxdf_clock_gate u_frames_out_gate (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (frames_out_clk)
  );

  rxdf_clock_gate u_frames_zeroed_gate (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (frames_zeroed_clk)
  );

  rxdf_clock_gate u_req_ignored_gate (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (req_ignored_clk)
  );

  always_ff @(posedge frames_out_clk) begin
    frames_out_xfer_q <= frames_out_hold;
  end

  always_ff @(posedge frames_zeroed_clk) begin
    frames_zeroed_xfer_q <= frames_zeroed_hold;
  end

  always_ff @(posedge req_ignored_clk) begin
    req_ignored_xfer_q <= req_ignored_hold;
  end

  always_ff @(posedge clk) begin
    if (status_capture) begin
      flags_xfer_q <= {frame_zeroed_flag_hold, req_ignored_flag_hold, col_active_hold, col_avail_hold, otn_flush_hold};
    end
  end

  always_ff @(posedge clk) begin
    status_captured_q <= status_capture;
  end

  // The flags mark otn counts that moved by an event, not by a clear
  assign otn_irq_set = status_captured_q ? flags_xfer_q[4:3] : 2'b00;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_ready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        read_accept;
  logic        read_fire;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [31:0] status_value;

  assign read_accept = arvalid_q & ~read_ready_q & ~rvalid_q & ~rst_port;
  assign read_fire   = read_ready_q;

  assign status_value = {16'b0, buffer_level, 4'b0, flags_xfer_q[2], flags_xfer_q[1], flags_xfer_q[0], dsp_flush};

  always_comb begin
    read_mapped = 1'b1;
    case (araddr_q)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_CTRL:             read_value = {30'b0, ctrl_q};
      ADDR_STATUS:           read_value = status_value;
      ADDR_IRQ_STATUS:       read_value = {25'b0, irq_status};
      ADDR_IRQ_ENABLE:       read_value = {25'b0, irq_enable_q};
      ADDR_CLEAR:            read_value = '0;
      ADDR_FRAMES_IN:        read_value = frames_in;
      ADDR_FRAMES_PADDED:    read_value = frames_padded;
      ADDR_FRAMES_TRUNCATED: read_value = frames_truncated;
      ADDR_DESC_ERRORS:      read_value = desc_errors;
      ADDR_WORDS_DISCARDED:  read_value = words_discarded;
      ADDR_FRAMES_DROPPED:   read_value = frames_dropped;
      ADDR_LAST_DESC0:       read_value = last_desc0;
      ADDR_LAST_DESC1:       read_value = last_desc1;
      ADDR_FRAMES_OUT:       read_value = frames_out_xfer_q;
      ADDR_FRAMES_ZEROED:    read_value = frames_zeroed_xfer_q;
      ADDR_REQ_IGNORED:      read_value = req_ignored_xfer_q;
      default: begin
        read_value  = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // rready acts in the edge it is seen, as bready does
  always_ff @(posedge clk) begin
    if (rst_port) begin
      read_ready_q <= 1'b0;
      rvalid_q     <= 1'b0;
    end else begin
      read_ready_q <= read_accept;
      rvalid_q     <= read_fire | (rvalid_q & ~s_axil_rready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else if (read_fire) begin
      rdata_q <= read_value;
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axil_arready = read_ready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = rresp_q;

endmodule
