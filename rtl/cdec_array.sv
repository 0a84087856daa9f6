// ============================================================================
// cdec_array.sv: processing array of eight list paths
// ============================================================================

module cdec_array #(
  parameter int PATH_ELEMENTS = 16
) (
  input  logic                             clk,
  input  logic                             turbo_mode,

  // Polar operation
  input  logic [1:0]                       array_op,
  input  logic [1:0]                       array_source,
  input  logic [1:0]                       array_span,
  input  logic [1:0]                       array_half,
  input  logic [3:0]                       array_stage_write,
  input  logic [1:0]                       array_stage_read,
  input  logic [8*PATH_ELEMENTS-1:0]       psum_bits,
  input  logic [8*PATH_ELEMENTS*8-1:0]     crossbar_row,
  output logic [8*PATH_ELEMENTS*8-1:0]     result_row,
  output logic [8*PATH_ELEMENTS*8-1:0]     stage_row,

  // Turbo add-compare-select
  input  logic                             acs_enable,
  input  logic [8*PATH_ELEMENTS*12-1:0]    acs_a0,
  input  logic [8*PATH_ELEMENTS*12-1:0]    acs_b0,
  input  logic [8*PATH_ELEMENTS*12-1:0]    acs_a1,
  input  logic [8*PATH_ELEMENTS*12-1:0]    acs_b1,
  output logic [8*PATH_ELEMENTS*12-1:0]    acs_out,
  output logic [8*PATH_ELEMENTS-1:0]       acs_sel
);

  localparam int ROW_WIDTH = PATH_ELEMENTS * 8;
  localparam int HALF      = PATH_ELEMENTS / 2;

  localparam logic [1:0] SOURCE_CROSSBAR = 2'd0;
  localparam logic [1:0] SOURCE_RESULT   = 2'd1;
  localparam logic [1:0] SOURCE_PAIR     = 2'd2;
  localparam logic [1:0] SOURCE_ROOT     = 2'd3;

  for (genvar path = 0; path < 8; path++) begin : g_path

    logic [7:0] crossbar_lane [PATH_ELEMENTS];
    logic [7:0] result_lane   [PATH_ELEMENTS];

    for (genvar lane = 0; lane < PATH_ELEMENTS; lane++) begin : g_lane
      assign crossbar_lane[lane] = crossbar_row[path*ROW_WIDTH + lane*8 +: 8];
      assign result_lane[lane]   = result_row[path*ROW_WIDTH + lane*8 +: 8];
    end

    for (genvar element = 0; element < PATH_ELEMENTS; element++) begin : g_element

      localparam int LOWEST = (element < 2) ? 1 : (element < 4) ? 2 : (element < 8) ? 3 : 4;

      logic [7:0] operand_a;
      logic [7:0] operand_b;
      logic [1:0] element_op;
      logic       half_enable;

      // Operand select
      always_comb begin
        case (array_source)
          SOURCE_CROSSBAR: begin
            operand_a = crossbar_lane[element];
            operand_b = crossbar_lane[(element + (1 << array_span)) % PATH_ELEMENTS];
          end
          SOURCE_RESULT: begin
            operand_a = result_lane[element];
            operand_b = result_lane[(element + (1 << array_span)) % PATH_ELEMENTS];
          end
          SOURCE_PAIR: begin
            operand_a = result_lane[element];
            operand_b = crossbar_lane[element];
          end
          SOURCE_ROOT: begin
            operand_a = crossbar_lane[element % HALF];
            operand_b = crossbar_lane[HALF + element % HALF];
          end
          default: begin
            operand_a = 8'd0;
            operand_b = 8'd0;
          end
        endcase
      end

      assign half_enable = (element < HALF) ? array_half[0] : array_half[1];
      assign element_op  = half_enable ? array_op : 2'd0;

      cdec_element #(
        .LOWEST_STAGE (LOWEST)
      ) u_element (
        .clk          (clk),
        .turbo_mode   (turbo_mode),
        .polar_op     (element_op),
        .polar_a      (operand_a),
        .polar_b      (operand_b),
        .polar_u      (psum_bits[path*PATH_ELEMENTS + element]),
        .stage_write  (array_stage_write),
        .stage_read   (array_stage_read),
        .polar_result (result_row[path*ROW_WIDTH + element*8 +: 8]),
        .stage_value  (stage_row[path*ROW_WIDTH + element*8 +: 8]),
        .acs_enable   (acs_enable),
        .acs_a0       (acs_a0[(path*PATH_ELEMENTS + element)*12 +: 12]),
        .acs_b0       (acs_b0[(path*PATH_ELEMENTS + element)*12 +: 12]),
        .acs_a1       (acs_a1[(path*PATH_ELEMENTS + element)*12 +: 12]),
        .acs_b1       (acs_b1[(path*PATH_ELEMENTS + element)*12 +: 12]),
        .acs_out      (acs_out[(path*PATH_ELEMENTS + element)*12 +: 12]),
        .acs_sel      (acs_sel[path*PATH_ELEMENTS + element])
      );

    end
  end

endmodule
