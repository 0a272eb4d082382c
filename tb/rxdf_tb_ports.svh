// ----------------------------------------------------------------------------
// rxdf_tb_ports.svh : rxdf port signals shared by the testbenches
// ----------------------------------------------------------------------------

  logic          clk_dsp = 1'b0;
  logic          clk_otn = 1'b0;
  logic          clk_cfg = 1'b0;
  logic          rst_dsp_n = 1'b0;
  logic          rst_otn_n = 1'b0;
  logic          rst_cfg_n = 1'b0;

  logic [511:0]  s_axis_tdata = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic          s_axis_tlast = 1'b0;
  logic          s_axis_tuser = 1'b0;

  logic [511:0]  col_data;
  logic          col_valid;
  logic          col_sof;
  logic          col_eof;
  logic [2:0]    col_otucn;
  logic          col_avail;
  logic          col_req = 1'b0;

  logic [11:0]   s_axil_awaddr = '0;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready = 1'b0;
  logic [11:0]   s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  logic          irq;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
