// ============================================================================
// cdec_turbo_window.sv: branch metrics and recursions of one turbo window
// ============================================================================

module cdec_turbo_window #(
  parameter int WINDOW = 0
) (
  input  logic          clk,

  // Channel half-words and consumption index
  input  logic          channel_load,
  input  logic [31:0]   channel_systematic,
  input  logic [31:0]   channel_parity,
  input  logic          channel_start,
  input  logic [1:0]    channel_phase,

  // Forward branch inputs
  input  logic          forward_decoder,
  input  logic          prior_enable,
  input  logic [7:0]    exchange_in,

  // Forward recursion
  input  logic          forward_init,
  input  logic [1:0]    forward_source,
  input  logic [95:0]   alpha_stored,
  input  logic [95:0]   forward_out,
  output logic [127:0]  stream_wd,

  // Backward recursion and extrinsic
  input  logic [127:0]  stream_rd,
  input  logic          backward_init,
  input  logic [1:0]    backward_source,
  input  logic [95:0]   beta_own,
  input  logic [95:0]   beta_next,
  input  logic          backward_decoder,
  input  logic [95:0]   backward_out,
  input  logic [95:0]   stage_a_out,
  input  logic [47:0]   stage_b_out,
  input  logic [23:0]   stage_c_out,
  output logic [7:0]    exchange_out,
  output logic          decision,

  // Array inputs of the window's 30 elements
  output logic [359:0]  array_a0,
  output logic [359:0]  array_b0,
  output logic [359:0]  array_a1,
  output logic [359:0]  array_b1
);

  localparam int STATES = 8;
  localparam int FORWARD = 0;
  localparam int BACKWARD = 8;
  localparam int STAGE_A = 16;
  localparam int STAGE_B = 24;
  localparam int STAGE_C = 28;
  localparam int DELAY = 3 - WINDOW;
  localparam logic [11:0] KNOWN_OFFSET = -12'sd512;

  // ==========================================================================
  // Trellis, state = 4 D1 + 2 D2 + D3
  // ==========================================================================

  function automatic int next_state(input int s, input int u);
    next_state = ((u ^ (s >> 1) ^ s) & 1) << 2 | (s >> 1);
  endfunction

  function automatic int parity_bit(input int s, input int u);
    parity_bit = (u ^ (s >> 2) ^ (s >> 1)) & 1;
  endfunction

  function automatic int previous_state(input int n, input int d3);
    previous_state = 2 * (n & 3) + d3;
  endfunction

  // Sources of stage A: states whose branch u has parity z, two per element
  function automatic int pair_state(input int u, input int z, input int p, input int i);
    pair_state = ((u ^ z) != 0) ? 2 * p + i + 2 : ((2 * p + i < 2) ? 2 * p + i : 2 * p + i + 4);
  endfunction

  function automatic logic [11:0] widen(input logic [7:0] value);
    widen = {{4{value[7]}}, value};
  endfunction

  // Branch metric for 2x + z: 2h, Lu, Lp, 0
  function automatic logic [11:0] branch(input int index, input logic [7:0] systematic,
                                         input logic [7:0] parity, input logic [7:0] half_sum);
    case (index)
      0:       branch = {{3{half_sum[7]}}, half_sum, 1'b0};
      1:       branch = widen(systematic);
      2:       branch = widen(parity);
      default: branch = 12'd0;
    endcase
  endfunction

  function automatic logic [7:0] saturate(input logic [12:0] value);
    if ($signed(value) > 13'sd127)
      saturate = 8'sd127;
    else if ($signed(value) < -13'sd127)
      saturate = -8'sd127;
    else
      saturate = value[7:0];
  endfunction

  // ==========================================================================
  // Channel buffers, consumed WINDOW cycles after window 0, then realigned
  // ==========================================================================

  logic [31:0] systematic_half;
  logic [31:0] parity_half;
  logic [1:0]  index;
  logic [7:0]  systematic_now;
  logic [7:0]  parity_now;
  logic [7:0]  systematic_line [DELAY + 1];
  logic [7:0]  parity_line [DELAY + 1];
  logic [7:0]  systematic_aligned;
  logic [7:0]  parity_aligned;

  always_ff @(posedge clk) begin
    if (channel_load) begin
      systematic_half <= channel_systematic;
      parity_half     <= channel_parity;
    end
    index <= channel_start ? channel_phase : index + 2'd1;
  end

  assign systematic_now = systematic_half[8 * index +: 8];
  assign parity_now     = parity_half[8 * index +: 8];

  always_ff @(posedge clk) begin
    systematic_line[0] <= systematic_now;
    parity_line[0]     <= parity_now;
    for (int d = 1; d < DELAY; d++) begin
      systematic_line[d] <= systematic_line[d - 1];
      parity_line[d]     <= parity_line[d - 1];
    end
  end

  if (DELAY == 0) begin : g_aligned
    assign systematic_aligned = systematic_now;
    assign parity_aligned     = parity_now;
  end else begin : g_delayed
    assign systematic_aligned = systematic_line[DELAY - 1];
    assign parity_aligned     = parity_line[DELAY - 1];
  end

  // ==========================================================================
  // Forward branch metrics
  // ==========================================================================

  logic [7:0]  field_a;
  logic [7:0]  field_b;
  logic [12:0] prior_sum;
  logic [7:0]  systematic;
  logic [8:0]  branch_sum;
  logic [7:0]  gamma_a;
  logic [7:0]  gamma_lu;
  logic [7:0]  gamma_lp;
  logic [7:0]  gamma_half;

  assign field_a    = forward_decoder ? exchange_in : systematic_aligned;
  assign field_b    = (!forward_decoder && prior_enable) ? exchange_in : 8'd0;
  assign prior_sum  = {{5{field_a[7]}}, field_a} + {{5{field_b[7]}}, field_b};
  assign systematic = saturate(prior_sum);
  assign branch_sum = {systematic[7], systematic} + {parity_aligned[7], parity_aligned};

  always_ff @(posedge clk) begin
    gamma_a    <= field_a;
    gamma_lu   <= systematic;
    gamma_lp   <= parity_aligned;
    gamma_half <= branch_sum[8:1];
  end

  // ==========================================================================
  // Forward recursion
  // ==========================================================================

  wire  [11:0] alpha [STATES];

  // One-hot start selects keep each metric bit to a single and-or gate
  logic keep_forward;
  logic take_known;
  logic take_stored;

  assign keep_forward = !forward_init;
  assign take_known   = forward_init && forward_source == 2'd1;
  assign take_stored  = forward_init && forward_source == 2'd2;

  for (genvar s = 0; s < STATES; s++) begin : g_alpha
    localparam logic [11:0] KNOWN = (s == 0) ? 12'd0 : KNOWN_OFFSET;
    assign alpha[s] = (forward_out[12 * s +: 12] & {12{keep_forward}})
                    | (KNOWN & {12{take_known}})
                    | (alpha_stored[12 * s +: 12] & {12{take_stored}});
    assign stream_wd[12 * s +: 12] = alpha[s];
  end

  assign stream_wd[127:96] = {gamma_a, gamma_half, gamma_lp, gamma_lu};

  for (genvar n = 0; n < STATES; n++) begin : g_forward
    localparam int S0 = previous_state(n, 0);
    localparam int S1 = previous_state(n, 1);
    localparam int U0 = ((n >> 2) ^ n) & 1;
    localparam int U1 = U0 ^ 1;
    localparam int Z0 = ((n >> 2) ^ (n >> 1)) & 1;
    localparam int Z1 = Z0 ^ 1;
    localparam int E = FORWARD + n;
    assign array_a0[12 * E +: 12] = alpha[S0];
    assign array_b0[12 * E +: 12] = branch(2 * U0 + Z0, gamma_lu, gamma_lp, gamma_half);
    assign array_a1[12 * E +: 12] = alpha[S1];
    assign array_b1[12 * E +: 12] = branch(2 * U1 + Z1, gamma_lu, gamma_lp, gamma_half);
  end

  // ==========================================================================
  // Backward recursion, branch metrics straight from the LLR RAM
  // ==========================================================================

  logic [7:0]  read_lu;
  logic [7:0]  read_lp;
  logic [7:0]  read_half;
  logic [7:0]  read_a;
  wire  [11:0] beta [STATES];

  assign read_lu   = stream_rd[103:96];
  assign read_lp   = stream_rd[111:104];
  assign read_half = stream_rd[119:112];
  assign read_a    = stream_rd[127:120];

  logic keep_backward;
  logic take_own;
  logic take_next;

  assign keep_backward = !backward_init;
  assign take_own      = backward_init && backward_source == 2'd1;
  assign take_next     = backward_init && backward_source == 2'd2;

  for (genvar s = 0; s < STATES; s++) begin : g_beta
    assign beta[s] = (backward_out[12 * s +: 12] & {12{keep_backward}})
                   | (beta_own[12 * s +: 12] & {12{take_own}})
                   | (beta_next[12 * s +: 12] & {12{take_next}});
  end

  for (genvar s = 0; s < STATES; s++) begin : g_backward
    localparam int E = BACKWARD + s;
    assign array_a0[12 * E +: 12] = beta[next_state(s, 0)];
    assign array_b0[12 * E +: 12] = branch(parity_bit(s, 0), read_lu, read_lp, read_half);
    assign array_a1[12 * E +: 12] = beta[next_state(s, 1)];
    assign array_b1[12 * E +: 12] = branch(2 + parity_bit(s, 1), read_lu, read_lp, read_half);
  end

  // ==========================================================================
  // Extrinsic, stage A pairs alpha + beta by input and parity
  // ==========================================================================

  for (genvar u = 0; u < 2; u++) begin : g_input
    for (genvar z = 0; z < 2; z++) begin : g_parity
      for (genvar p = 0; p < 2; p++) begin : g_pair
        localparam int SA = pair_state(u, z, p, 0);
        localparam int SB = pair_state(u, z, p, 1);
        localparam int E = STAGE_A + 4 * u + 2 * z + p;
        assign array_a0[12 * E +: 12] = stream_rd[12 * SA +: 12];
        assign array_b0[12 * E +: 12] = beta[next_state(SA, u)];
        assign array_a1[12 * E +: 12] = stream_rd[12 * SB +: 12];
        assign array_b1[12 * E +: 12] = beta[next_state(SB, u)];
      end
    end
  end

  logic [7:0] stage_lp;
  logic [7:0] carried [4];

  always_ff @(posedge clk) begin
    stage_lp   <= read_lp;
    carried[0] <= backward_decoder ? read_lu : read_a;
    carried[1] <= carried[0];
    carried[2] <= carried[1];
    carried[3] <= carried[2];
  end

  // Stage B adds Lp to the parity-0 branches
  for (genvar u = 0; u < 2; u++) begin : g_stage_b
    for (genvar p = 0; p < 2; p++) begin : g_pair
      localparam int E = STAGE_B + 2 * u + p;
      assign array_a0[12 * E +: 12] = stage_a_out[12 * (4 * u + p) +: 12];
      assign array_b0[12 * E +: 12] = widen(stage_lp);
      assign array_a1[12 * E +: 12] = stage_a_out[12 * (4 * u + 2 + p) +: 12];
      assign array_b1[12 * E +: 12] = 12'd0;
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_stage_c
    localparam int E = STAGE_C + u;
    assign array_a0[12 * E +: 12] = stage_b_out[12 * (2 * u) +: 12];
    assign array_b0[12 * E +: 12] = 12'd0;
    assign array_a1[12 * E +: 12] = stage_b_out[12 * (2 * u + 1) +: 12];
    assign array_b1[12 * E +: 12] = 12'd0;
  end

  // ==========================================================================
  // Scaling, write-back value and hard decision
  // ==========================================================================

  logic [11:0] extrinsic;
  logic [13:0] tripled;
  logic [12:0] scaled_sum;
  logic [12:0] posterior;

  always_ff @(posedge clk)
    extrinsic <= stage_c_out[11:0] - stage_c_out[23:12];

  assign tripled    = {{2{extrinsic[11]}}, extrinsic} + {extrinsic[11], extrinsic, 1'b0};
  assign scaled_sum = {tripled[13], tripled[13:2]} + (backward_decoder ? 13'd0 : {{5{carried[3][7]}}, carried[3]});
  assign posterior  = {extrinsic[11], extrinsic} + {{5{carried[3][7]}}, carried[3]};

  assign exchange_out = saturate(scaled_sum);
  assign decision     = posterior[12];

endmodule
