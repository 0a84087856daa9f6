// ============================================================================
// fakeregfile_128x64.v: simulation model of the fakeregfile_128x64 register file macro
// ============================================================================

module fakeregfile_128x64 (
  input  wire           rclk,
  input  wire           ren_in,
  input  wire [6:0]     raddr_in,
  output reg  [63:0]    rdata_out,
  input  wire           wclk,
  input  wire           wen_in,
  input  wire [6:0]     waddr_in,
  input  wire [63:0]    wdata_in,
  input  wire [63:0]    wmask_in
);

  reg [63:0] memory [0:127];

  // Read port
  // A read on the edge that writes the same word returns the old content,
  // and rdata_out holds its value in a cycle with ren_in low.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Write port, wmask_in bit 1 writes the bit
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
