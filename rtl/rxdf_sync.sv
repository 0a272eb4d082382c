// ----------------------------------------------------------------------------
// rxdf_sync.sv : three-stage bit synchronizer
// ----------------------------------------------------------------------------

module rxdf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] mid_q;
  logic [WIDTH-1:0] out_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    mid_q  <= meta_q;
    out_q  <= mid_q;
  end

  assign q = out_q;

endmodule
