// ============================================================================
// cdec_turbo_window.sv: branch metrics, recursions and extrinsic of one window
// ============================================================================

module cdec_turbo_window #(
  parameter int WINDOW = 0
) (
  input  logic          clk,

  // Channel half-words
  input  logic          channel_load,
  input  logic [31:0]   channel_systematic,
  input  logic [31:0]   channel_parity,

  // Forward branch inputs
  input  logic          forward_decoder,
  input  logic          prior_enable,
  input  logic [7:0]    exchange_in,
  input  logic [10:0]   position,

  // Forward recursion, selects one cycle ahead
  input  logic          known_keep,
  input  logic          known_take,
  input  logic          previous_keep,
  input  logic          previous_take,
  input  logic          previous_gamma,
  input  logic          branch_gamma,
  input  logic [127:0]  stream_previous,
  input  logic [95:0]   forward_out,
  output logic [127:0]  stream_wd,

  // Backward recursion and extrinsic, selects one cycle ahead
  input  logic [127:0]  stream_rd,
  input  logic          backward_keep,
  input  logic          backward_own,
  input  logic          backward_next,
  input  logic          backward_tail,
  input  logic [95:0]   beta_own,
  input  logic [95:0]   beta_next,
  input  logic          backward_decoder_next,
  input  logic [95:0]   backward_out,
  output logic [7:0]    exchange_out,
  output logic          decision,

  // Array inputs, forward elements 0-7 and backward elements 8-15
  output logic [191:0]  array_a0,
  output logic [191:0]  array_b0,
  output logic [191:0]  array_a1,
  output logic [191:0]  array_b1
);

  localparam int STATES = 8;
  localparam int FORWARD = 0;
  localparam int BACKWARD = 8;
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

  // States whose branch u has parity z, two per butterfly p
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

  // Larger of two metrics by the sign of their 12-bit difference
  function automatic logic [11:0] larger(input logic [11:0] first, input logic [11:0] second);
    logic [11:0] difference;
    difference = first - second;
    larger = difference[11] ? second : first;
  endfunction

  // Larger of two sums. The sign of their difference comes from the four
  // terms through two carry-save layers, beside the two sums rather than
  // after them: a1 + b1 - a2 - b2 = a1 + b1 + ~a2 + ~b2 + 2.
  function automatic logic [11:0] larger_sum(input logic [11:0] first_a, input logic [11:0] first_b,
                                             input logic [11:0] second_a, input logic [11:0] second_b);
    logic [11:0] inner_sum;
    logic [11:0] inner_carry;
    logic [11:0] outer_sum;
    logic [11:0] outer_carry;
    logic [11:0] difference;
    inner_sum   = first_a ^ first_b ^ ~second_a;
    inner_carry = {(first_a[10:0] & first_b[10:0]) | (first_a[10:0] & ~second_a[10:0])
                   | (first_b[10:0] & ~second_a[10:0]), 1'b1};
    outer_sum   = inner_sum ^ inner_carry ^ ~second_b;
    outer_carry = {(inner_sum[10:0] & inner_carry[10:0]) | (inner_sum[10:0] & ~second_b[10:0])
                   | (inner_carry[10:0] & ~second_b[10:0]), 1'b1};
    difference  = outer_sum + outer_carry;
    larger_sum  = difference[11] ? second_a + second_b : first_a + first_b;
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
  // Channel shift registers, four LLRs loaded every four cycles
  // ==========================================================================

  // Loads come exactly four cycles apart, so the top four bytes have shifted
  // out to zero by the next load and a load is a plain or. The DELAY bytes
  // below the load realign window j with window 3, which loads last.
  localparam int DEPTH = 4 + DELAY;

  logic [8*DEPTH-1:0] systematic_shift;
  logic [8*DEPTH-1:0] parity_shift;
  logic [8*DEPTH-1:0] systematic_load;
  logic [8*DEPTH-1:0] parity_load;
  logic [7:0]         systematic_aligned;
  logic [7:0]         parity_aligned;

  assign systematic_load = (8 * DEPTH)'(channel_systematic & {32{channel_load}}) << (8 * DELAY);
  assign parity_load     = (8 * DEPTH)'(channel_parity & {32{channel_load}}) << (8 * DELAY);

  always_ff @(posedge clk) begin
    systematic_shift <= (systematic_shift >> 8) | systematic_load;
    parity_shift     <= (parity_shift >> 8) | parity_load;
  end

  assign systematic_aligned = systematic_shift[7:0];
  assign parity_aligned     = parity_shift[7:0];

  // ==========================================================================
  // Forward branch metrics
  // ==========================================================================

  logic [7:0]  field_a;
  logic [7:0]  field_b;
  logic [8:0]  prior_sum;
  logic [7:0]  systematic;
  logic [7:0]  gamma_a;
  logic [7:0]  gamma_lu;
  logic [7:0]  gamma_lp;
  logic [7:0]  lu_next;
  logic [7:0]  lp_next;
  logic [8:0]  branch_sum;
  logic [7:0]  gamma_half;

  assign field_a    = forward_decoder ? exchange_in : systematic_aligned;
  assign field_b    = (!forward_decoder && prior_enable) ? exchange_in : 8'd0;
  assign prior_sum  = {field_a[7], field_a} + {field_b[7], field_b};
  assign systematic = saturate({{4{prior_sum[8]}}, prior_sum});

  // Windows 2 and 3 store pi(k) in field A in decoder 2
  logic [7:0] position_byte;

  assign position_byte = (WINDOW == 2) ? position[7:0] : {5'd0, position[10:8]};

  // One cycle before the start, windows 1 to 3 take the branch inputs of the
  // last step of the window before, for the start-metric step. The exchanged
  // value arrives from a register, which leaves room for the half sum before
  // the branch registers.
  assign lu_next    = (systematic & {8{branch_gamma}}) | (stream_previous[103:96] & {8{previous_gamma}});
  assign lp_next    = (parity_aligned & {8{branch_gamma}}) | (stream_previous[111:104] & {8{previous_gamma}});
  assign branch_sum = {lu_next[7], lu_next} + {lp_next[7], lp_next};

  always_ff @(posedge clk) begin
    gamma_a    <= (WINDOW >= 2 && forward_decoder) ? position_byte : field_a;
    gamma_lu   <= lu_next;
    gamma_lp   <= lp_next;
    gamma_half <= branch_sum[8:1];
  end

  // Recursion selects, a copy for every state metric. Each copy drives the
  // twelve and-or gates of one metric, so no buffer chain sits in the
  // recursion loop. The extrinsic pairs take the backward metrics from a
  // second set of and-or gates with selects of their own, which halves the
  // load on the RAM outputs and on each metric. The keep attribute stops
  // synthesis from merging the copies back into one flop.
  logic [STATES-1:0] forward_keep;
  logic [STATES-1:0] forward_take;
  logic [STATES-1:0] backward_hold;
  logic [STATES-1:0] backward_start;
  logic [STATES-1:0] backward_join;
  logic [STATES-1:0] pair_hold;
  logic [STATES-1:0] pair_start;
  logic [STATES-1:0] pair_join;

  for (genvar s = 0; s < STATES; s++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      forward_keep[s]   <= (WINDOW == 0) ? known_keep : previous_keep;
      forward_take[s]   <= (WINDOW == 0) ? known_take : previous_take;
      backward_hold[s]  <= backward_keep;
      backward_start[s] <= backward_own;
      backward_join[s]  <= (WINDOW == 3) ? backward_tail : backward_next;
      pair_hold[s]      <= backward_keep;
      pair_start[s]     <= backward_own;
      pair_join[s]      <= (WINDOW == 3) ? backward_tail : backward_next;
    end
  end

  // ==========================================================================
  // Forward recursion
  // ==========================================================================

  wire  [11:0] alpha [STATES];

  // Window 0 starts from the known state, the others from the last stream
  // entry of the window before, or from zero before any are stored
  for (genvar s = 0; s < STATES; s++) begin : g_alpha
    localparam logic [11:0] KNOWN = (s == 0) ? 12'd0 : KNOWN_OFFSET;
    logic [11:0] start;
    assign start    = (WINDOW == 0) ? KNOWN : stream_previous[12 * s +: 12];
    assign alpha[s] = (forward_out[12 * s +: 12] & {12{forward_keep[s]}})
                    | (start & {12{forward_take[s]}});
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
  wire  [11:0] pair_beta [STATES];

  assign read_lu   = stream_rd[103:96];
  assign read_lp   = stream_rd[111:104];
  assign read_half = stream_rd[119:112];
  assign read_a    = stream_rd[127:120];

  // Window 3 ends at the trellis end and starts from the termination metrics
  for (genvar s = 0; s < STATES; s++) begin : g_beta
    assign beta[s] = (backward_out[12 * s +: 12] & {12{backward_hold[s]}})
                   | (beta_own[12 * s +: 12] & {12{backward_start[s]}})
                   | (beta_next[12 * s +: 12] & {12{backward_join[s]}});
    assign pair_beta[s] = (backward_out[12 * s +: 12] & {12{pair_hold[s]}})
                        | (beta_own[12 * s +: 12] & {12{pair_start[s]}})
                        | (beta_next[12 * s +: 12] & {12{pair_join[s]}});
  end

  for (genvar s = 0; s < STATES; s++) begin : g_backward
    localparam int E = BACKWARD + s;
    assign array_a0[12 * E +: 12] = beta[next_state(s, 0)];
    assign array_b0[12 * E +: 12] = branch(parity_bit(s, 0), read_lu, read_lp, read_half);
    assign array_a1[12 * E +: 12] = beta[next_state(s, 1)];
    assign array_b1[12 * E +: 12] = branch(2 + parity_bit(s, 1), read_lu, read_lp, read_half);
  end

  // ==========================================================================
  // Extrinsic, maxima of alpha + beta by input, parity-0 branches plus Lp
  // ==========================================================================

  logic [11:0] pair [8];
  logic [11:0] pair_best [8];
  logic [7:0]  pair_lp;
  logic [11:0] input_best [2];
  logic [11:0] best [2];
  logic [11:0] extrinsic;
  logic [7:0]  carried [2];

  // Every compared pair differs by less than 2,048, which the model asserts,
  // so the 12-bit compares give the true maxima in any order. Pair p of input
  // u and parity z holds the better of two states of one butterfly.
  for (genvar u = 0; u < 2; u++) begin : g_input
    for (genvar z = 0; z < 2; z++) begin : g_parity
      for (genvar p = 0; p < 2; p++) begin : g_pair
        localparam int SA = pair_state(u, z, p, 0);
        localparam int SB = pair_state(u, z, p, 1);
        assign pair[4 * u + 2 * z + p] = larger_sum(stream_rd[12 * SA +: 12], pair_beta[next_state(SA, u)],
                                                    stream_rd[12 * SB +: 12], pair_beta[next_state(SB, u)]);
      end
    end
  end

  logic backward_decoder;

  always_ff @(posedge clk) begin
    backward_decoder <= backward_decoder_next;
  end

  // Field A is d0 in decoder 1 and the exchanged value in decoder 2, where it
  // equals Lu, so it serves both the write-back and the hard decision. Windows
  // 2 and 3 keep the interleaved position there in decoder 2.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      pair_best[i] <= pair[i];
    pair_lp    <= read_lp;
    carried[0] <= (WINDOW >= 2 && backward_decoder) ? read_lu : read_a;
    carried[1] <= carried[0];
  end

  for (genvar u = 0; u < 2; u++) begin : g_best
    logic [11:0] parity_zero;
    logic [11:0] parity_one;
    assign parity_zero   = larger(pair_best[4 * u], pair_best[4 * u + 1]) + widen(pair_lp);
    assign parity_one    = larger(pair_best[4 * u + 2], pair_best[4 * u + 3]);
    assign input_best[u] = larger(parity_zero, parity_one);
  end

  always_ff @(posedge clk) begin
    best[0] <= input_best[0];
    best[1] <= input_best[1];
  end

  // ==========================================================================
  // Scaling, write-back value and hard decision
  // ==========================================================================

  logic [13:0] tripled;
  logic [12:0] scaled_sum;
  logic [12:0] posterior;

  assign extrinsic  = best[0] - best[1];
  assign tripled    = {{2{extrinsic[11]}}, extrinsic} + {extrinsic[11], extrinsic, 1'b0};
  assign scaled_sum = {tripled[13], tripled[13:2]} + (backward_decoder ? 13'd0 : {{5{carried[1][7]}}, carried[1]});
  assign posterior  = {extrinsic[11], extrinsic} + {{5{carried[1][7]}}, carried[1]};

  // The write-back takes the value in stage 3
  always_ff @(posedge clk) begin
    exchange_out <= saturate(scaled_sum);
    decision     <= posterior[12];
  end

endmodule
