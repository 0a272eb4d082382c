// ----------------------------------------------------------------------------
// rxdf_xcheck_tb.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------

module rxdf_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DSP_PERIOD = 0.8888;
  localparam real OTN_PERIOD = 1.0;
  localparam int  RUN_CYCLES = 400;

  `include "rxdf_tb_ports.svh"

  rxdf dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  int            dsp_edges = 0;
  int            otn_edges = 0;
  int            cfg_edges = 0;

  initial begin
    forever begin
      #(DSP_PERIOD / 2.0);
      clk_dsp = 1'b1;
      clk_cfg = ~clk_cfg;
      dsp_edges++;
      if (clk_cfg) cfg_edges++;
      #(DSP_PERIOD / 2.0);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(OTN_PERIOD / 2.0);
      clk_otn = 1'b1;
      otn_edges++;
      #(OTN_PERIOD / 2.0);
      clk_otn = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------
  // +reset_x holds every reset pin unknown, a bad input the check must catch.
  bit            reset_unknown = 1'b0;
  int            errors = 0;

  initial begin
    reset_unknown = $test$plusargs("reset_x");
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    rst_dsp_n = reset_unknown ? 1'bx : 1'b0;
    rst_otn_n = reset_unknown ? 1'bx : 1'b0;
    rst_cfg_n = reset_unknown ? 1'bx : 1'b0;
    repeat (8) @(negedge clk_cfg);
    if (!reset_unknown) begin
      rst_cfg_n = 1'b1;
      rst_dsp_n = 1'b1;
      @(negedge clk_otn);
      rst_otn_n = 1'b1;
    end
    repeat (RUN_CYCLES) @(negedge clk_dsp);
    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $error("XCHECK FAIL: %0d unknown control output samples after reset", errors);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checks, from the edge at which each domain's reset has acted
  // --------------------------------------------------------------------------
  function automatic void report(string domain, string names);
    errors++;
    if (errors <= 10) $display("XCHECK FAIL at %0.3f ns: %s output unknown: %s", $realtime, domain, names);
  endfunction

  always @(negedge clk_dsp) begin
    if (dsp_edges >= 4 && $isunknown(s_axis_tready)) report("dsp", "s_axis_tready");
  end

  always @(negedge clk_otn) begin
    if (otn_edges >= 4 && $isunknown({col_valid, col_sof, col_eof, col_otucn, col_avail}))
      report("otn", $sformatf("col_valid %b col_sof %b col_eof %b col_otucn %b col_avail %b",
                              col_valid, col_sof, col_eof, col_otucn, col_avail));
  end

  always @(negedge clk_cfg) begin
    if (cfg_edges >= 4 && $isunknown({s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                                      s_axil_arready, s_axil_rresp, s_axil_rvalid, irq}))
      report("cfg", $sformatf("awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b irq %b",
                              s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                              s_axil_arready, s_axil_rresp, s_axil_rvalid, irq));
  end

endmodule
