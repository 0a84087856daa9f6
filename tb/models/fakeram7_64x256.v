// ============================================================================
// fakeram7_64x256.v: simulation model of the fakeram7_64x256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [5:0]     addr_in,
  input  wire [255:0]   wd_in,
  output reg  [255:0]   rd_out
);

  reg [255:0] memory [0:63];

  // A write returns the word's old content on rd_out, and rd_out holds its
  // value in a cycle with ce_in low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
