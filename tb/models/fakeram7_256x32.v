// ============================================================================
// fakeram7_256x32.v: simulation model of the fakeram7_256x32 SRAM macro
// ============================================================================

module fakeram7_256x32 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [31:0]    wd_in,
  output reg  [31:0]    rd_out
);

  reg [31:0] memory [0:255];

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
