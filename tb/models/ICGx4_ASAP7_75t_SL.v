// ============================================================================
// ICGx4_ASAP7_75t_SL.v: simulation model of the SLVT integrated clock gate
// ============================================================================

module ICGx4_ASAP7_75t_SL (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  // Enable latch, transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
