// ============================================================================
// cdec_element.sv: one LLR element, f and g or add-compare-select
// ============================================================================

module cdec_element #(
  parameter int LOWEST_STAGE = 1
) (
  input  logic        clk,
  input  logic        turbo_mode,

  // Polar operation
  input  logic [1:0]  polar_op,
  input  logic [7:0]  polar_a,
  input  logic [7:0]  polar_b,
  input  logic        polar_u,
  input  logic [3:0]  stage_write,
  input  logic [1:0]  stage_read,
  output logic [7:0]  polar_result,
  output logic [7:0]  stage_value,

  // Turbo add-compare-select
  input  logic        acs_enable,
  input  logic [11:0] acs_a0,
  input  logic [11:0] acs_b0,
  input  logic [11:0] acs_a1,
  input  logic [11:0] acs_b1,
  output logic [11:0] acs_out,
  output logic        acs_sel
);

  localparam logic [1:0] OP_HOLD = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_F    = 2'd2;

  logic [11:0] result;
  logic        select_one;
  logic [7:0]  stage_register [LOWEST_STAGE:4];

  // ---------------------------------------------------------------------------
  // f and g on one adder
  // ---------------------------------------------------------------------------

  // f subtracts when the signs agree and adds otherwise, so the sign of the
  // result tells whether |a| <= |b|. Then f is sgn(b) a or sgn(a) b.
  logic       same_sign;
  logic       subtract;
  logic [8:0] total;
  logic       total_zero;
  logic       a_smaller;
  logic [7:0] f_operand;
  logic       f_negate;
  logic [7:0] f_value;
  logic [7:0] g_value;
  logic [7:0] polar_next;

  assign same_sign = polar_a[7] == polar_b[7];
  assign subtract  = (polar_op == OP_F) ? same_sign : polar_u;
  assign total     = subtract ? ({polar_b[7], polar_b} - {polar_a[7], polar_a})
                              : ({polar_b[7], polar_b} + {polar_a[7], polar_a});
  assign total_zero  = total == 9'd0;
  assign a_smaller = polar_b[7] ? (total[8] || total_zero) : !total[8];
  assign f_operand = a_smaller ? polar_a : polar_b;
  assign f_negate  = a_smaller ? polar_b[7] : polar_a[7];
  assign f_value   = f_negate ? -f_operand : f_operand;

  // Saturate to [-127, 127]
  always_comb begin
    if (!total[8] && total[7]) begin
      g_value = 8'd127;
    end else if (total[8] && !total[7]) begin
      g_value = 8'h81;
    end else if (total[8] && total[7:0] == 8'h80) begin
      g_value = 8'h81;
    end else begin
      g_value = total[7:0];
    end
  end

  always_comb begin
    case (polar_op)
      OP_LOAD: polar_next = polar_b;
      OP_F:    polar_next = f_value;
      default: polar_next = g_value;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Add-compare-select
  // ---------------------------------------------------------------------------

  logic [11:0] sum_zero;
  logic [11:0] sum_one;
  logic        one_larger;

  assign sum_zero   = acs_a0 + acs_b0;
  assign sum_one    = acs_a1 + acs_b1;
  assign one_larger = 1'((sum_zero - sum_one) >> 11);

  // ---------------------------------------------------------------------------
  // Result and stage registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (turbo_mode) begin
      if (acs_enable) begin
        result     <= one_larger ? sum_one : sum_zero;
        select_one <= one_larger;
      end
    end else if (polar_op != OP_HOLD) begin
      result <= {{4{polar_next[7]}}, polar_next};
    end
  end

  for (genvar stage = LOWEST_STAGE; stage <= 4; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!turbo_mode && polar_op != OP_HOLD && stage_write[stage-1]) begin
        stage_register[stage] <= polar_next;
      end
    end
  end

  always_comb begin
    stage_value = 8'd0;
    for (int stage = LOWEST_STAGE; stage <= 4; stage++) begin
      if (stage_read == 2'(stage - 1)) begin
        stage_value = stage_register[stage];
      end
    end
  end

  assign polar_result = result[7:0];
  assign acs_out      = result;
  assign acs_sel      = select_one;

endmodule
