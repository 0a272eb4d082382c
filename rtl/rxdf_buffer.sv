// ----------------------------------------------------------------------------
// rxdf_buffer.sv : elastic buffer of eight register file banks
// ----------------------------------------------------------------------------

module rxdf_buffer (
  input  logic         wclk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [511:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [511:0] rdata
);

  // Bank b holds bits 64b+63 to 64b of every word
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    rxdf_buffer_bank u_bank (
      .wclk  (wclk),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata[64*b +: 64]),
      .rclk  (rclk),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata[64*b +: 64])
    );
  end

endmodule
