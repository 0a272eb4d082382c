// ----------------------------------------------------------------------------
// rxdf.sv : receive deframer top level
// ----------------------------------------------------------------------------

module rxdf #(
  parameter int NUM_REMOVAL_STAGES = 4,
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

endmodule
