// ----------------------------------------------------------------------------
// rxdf_queue.sv : descriptor queue of two register files
// ----------------------------------------------------------------------------

module rxdf_queue (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdesc,
  input  logic [63:0] wentry,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdesc,
  output logic [63:0] rentry
);

  // Descriptor fields as received
  rxdf_queue_ram u_desc_ram (
    .wclk  (wclk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdesc),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdesc)
  );

  // Start address, length and sequence number
  rxdf_queue_ram u_addr_ram (
    .wclk  (wclk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wentry),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rentry)
  );

endmodule
