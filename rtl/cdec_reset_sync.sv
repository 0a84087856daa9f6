// ============================================================================
// cdec_reset_sync.sv: reset synchronizer with synchronous assertion and release
// ============================================================================

module cdec_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stages;

  // Both edges pass the two flops, so every flop that uses the output sees
  // the assertion and the release on the same clock edge.
  always_ff @(posedge clk) begin
    stages <= {stages[0], ~reset_n_pin};
  end

  // Scan bypass
  assign reset = scan_mode ? ~reset_n_pin : stages[1];

endmodule
