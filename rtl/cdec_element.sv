// ============================================================================
// cdec_element.sv: one LLR element, f and g or add-compare-select
// ============================================================================

module cdec_element (
  input  logic        clk,
  input  logic        result_clk,

  // Mode and operation of the next cycle
  input  logic        turbo_next,
  input  logic        polar_f_next,
  input  logic        polar_g_next,

  // Polar operation
  input  logic [7:0]  polar_a,
  input  logic [7:0]  polar_b,
  input  logic        polar_u,
  output logic [7:0]  polar_next,
  output logic [7:0]  polar_result,

  // Turbo add-compare-select
  input  logic [11:0] acs_a0,
  input  logic [11:0] acs_b0,
  input  logic [11:0] acs_a1,
  input  logic [11:0] acs_b1,
  output logic [11:0] acs_out,
  output logic        acs_sel
);

  // ---------------------------------------------------------------------------
  // Mode and operation
  // ---------------------------------------------------------------------------

  // Each element registers its own copy, so the selects that reach every
  // operand bit have a fanout of one element instead of the whole array.
  logic turbo_mode;
  logic polar_f;
  logic polar_g;

  always_ff @(posedge clk) begin
    turbo_mode <= turbo_next;
    polar_f    <= polar_f_next;
    polar_g    <= polar_g_next;
  end

  // ---------------------------------------------------------------------------
  // Operands of the two sums
  // ---------------------------------------------------------------------------

  // Every turbo branch metric fits in nine signed bits, so bits 11:9 of
  // acs_b0 and acs_b1 are not read. Their sign is extended here, after the
  // port, because the branch metrics come from RAM outputs and registers
  // that each feed many elements.
  logic [11:0] branch_b0;
  logic [11:0] branch_b1;

  assign branch_b0 = {{3{acs_b0[8]}}, acs_b0[8:0]};
  assign branch_b1 = {{3{acs_b1[8]}}, acs_b1[8:0]};

  // Polar f puts sgn(b) a and sgn(a) b on the two sums and keeps the one of
  // smaller magnitude. Polar g is b + a or b - a on the first sum. A negation
  // is an inverted operand with a carry in. polar_f and polar_g are low in
  // turbo mode, and the operands are gated by the mode and the operation
  // separately rather than multiplexed, which maps to smaller adders.
  logic        polar;
  logic        invert_zero;
  logic        invert_one;
  logic [11:0] long_a;
  logic [11:0] long_b;
  logic [11:0] operand_a0;
  logic [11:0] operand_b0;
  logic [11:0] operand_a1;
  logic [11:0] operand_b1;

  assign polar       = polar_f || polar_g;
  assign long_a      = {{4{polar_a[7]}}, polar_a};
  assign long_b      = {{4{polar_b[7]}}, polar_b};
  assign invert_zero = (polar_g && polar_u) || (polar_f && polar_b[7]);
  assign invert_one  = polar_f && polar_a[7];

  assign operand_a0 = (acs_a0 & {12{turbo_mode}}) | ((long_a ^ {12{invert_zero}}) & {12{polar}});
  assign operand_b0 = (branch_b0 & {12{turbo_mode}}) | (long_b & {12{polar_g}});
  assign operand_a1 = (acs_a1 & {12{turbo_mode}}) | ((long_b ^ {12{invert_one}}) & {12{polar_f}});
  assign operand_b1 = branch_b1 & {12{turbo_mode}};

  // ---------------------------------------------------------------------------
  // Add, compare, select
  // ---------------------------------------------------------------------------

  logic [12:0] carry_zero;
  logic [12:0] carry_one;
  logic [11:0] sum_zero;
  logic [11:0] sum_one;
  logic [11:0] first_sum;
  logic [11:0] first_carry;
  logic [11:0] second_sum;
  logic [11:0] second_carry;
  logic [12:0] carry_difference;
  logic [11:0] difference;
  logic        select_one;
  logic [11:0] selected;

  // One adder each: the carry in rides on an extra low bit
  assign carry_zero = {operand_a0, 1'b1} + {operand_b0, invert_zero};
  assign carry_one  = {operand_a1, 1'b1} + {operand_b1, invert_one};
  assign sum_zero   = carry_zero[12:1];
  assign sum_one    = carry_one[12:1];

  // The difference of the two sums is formed from the four operands beside
  // the sums, so the compare waits for one carry chain instead of two:
  // a0 + b0 + cz - a1 - b1 - co = a0 + b0 + ~a1 + ~b1 + cz + ~co + 1.
  assign first_sum        = operand_a0 ^ operand_b0 ^ ~operand_a1;
  assign first_carry      = {(operand_a0[10:0] & operand_b0[10:0])
                             | (operand_a0[10:0] & ~operand_a1[10:0])
                             | (operand_b0[10:0] & ~operand_a1[10:0]), invert_zero};
  assign second_sum       = first_sum ^ first_carry ^ ~operand_b1;
  assign second_carry     = {(first_sum[10:0] & first_carry[10:0])
                             | (first_sum[10:0] & ~operand_b1[10:0])
                             | (first_carry[10:0] & ~operand_b1[10:0]), !invert_one};
  assign carry_difference = {second_sum, 1'b1} + {second_carry, 1'b1};
  assign difference       = carry_difference[12:1];

  assign select_one = (turbo_mode && difference[11])
                      || (polar_f && (difference[11] ^ !(polar_a[7] ^ polar_b[7])));

  assign selected = select_one ? sum_one : sum_zero;

  // ---------------------------------------------------------------------------
  // Saturation of g to [-127, 127]
  // ---------------------------------------------------------------------------

  logic above;
  logic below;

  assign above = polar_g && !sum_zero[8] && sum_zero[7];
  assign below = polar_g && sum_zero[8] && (!sum_zero[7] || sum_zero[6:0] == 7'd0);

  always_comb begin
    polar_next = selected[7:0];
    if (above) begin
      polar_next = 8'h7F;
    end else if (below) begin
      polar_next = 8'h81;
    end
  end

  // ---------------------------------------------------------------------------
  // Result register, loaded on every edge of the gated clock
  // ---------------------------------------------------------------------------

  logic [11:0] result;
  logic        result_select;

  always_ff @(posedge result_clk) begin
    result        <= {selected[11:8], polar_next};
    result_select <= select_one;
  end

  assign polar_result = result[7:0];
  assign acs_out      = result;
  assign acs_sel      = result_select;

endmodule
