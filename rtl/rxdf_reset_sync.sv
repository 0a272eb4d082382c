// ----------------------------------------------------------------------------
// rxdf_reset_sync.sv : samples a reset pin into its domain
// ----------------------------------------------------------------------------

module rxdf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_port,
  output logic rst
);

  logic rst_meta_q;
  logic rst_mid_q;
  logic rst_out_q;

  always_ff @(posedge clk) begin
    rst_meta_q <= rst_n_in;
    rst_mid_q  <= rst_meta_q;
    rst_out_q  <= rst_mid_q;
  end

  // Port handshake registers enter reset one edge before the logic
  assign rst      = ~rst_out_q & ~test_mode;
  assign rst_port = (~rst_mid_q | ~rst_out_q) & ~test_mode;

endmodule
