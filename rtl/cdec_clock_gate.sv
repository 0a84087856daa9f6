// ============================================================================
// cdec_clock_gate.sv: integrated clock gate with reset override
// ============================================================================

module cdec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_mode,
  output logic gated_clk
);

  // The reset is ORed into the enable, so the branch takes its synchronous
  // reset even while it is idle.
  logic gate_enable;

  assign gate_enable = enable | reset;

  // The strongest plain LVT gate, because every gated branch fans out to
  // hundreds of flops or more.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_mode),
    .GCLK (gated_clk)
  );

endmodule
