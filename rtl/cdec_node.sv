// ============================================================================
// cdec_node.sv: special-node decoder with list steps
// ============================================================================

module cdec_node #(
  parameter int PATH_ELEMENTS = 8
) (
  input  logic                          clk,
  input  logic                          reset,

  // Node command
  input  logic                          node_start,
  input  logic                          node_accumulate,
  input  logic                          node_last,
  input  logic [1:0]                    node_type,
  input  logic [3:0]                    node_stage,
  input  logic [3:0]                    node_stage_early,
  input  logic [2:0]                    node_split,
  input  logic [16*PATH_ELEMENTS*8-1:0] result_row,

  // Stage rows of four slots through the crossbar
  output logic                          node_view,
  output logic [2:0]                    node_slot,
  input  logic [16*PATH_ELEMENTS*8-1:0] crossbar_row,

  // Path metrics
  input  logic [95:0]                   path_metric,
  input  logic [7:0]                    path_active,
  output logic                          metric_write,
  output logic [95:0]                   metric_next,
  output logic [7:0]                    active_next,

  // Sorter
  output logic                          sort_valid,
  output logic [3:0]                    sort_tag,
  output logic [16*17-1:0]              sort_keys,
  input  logic                          sort_out_valid,
  input  logic [3:0]                    sort_out_tag,
  input  logic [8*17-1:0]               sort_out,

  // Node result
  output logic                          node_ending,
  output logic                          node_done,
  output logic                          node_permute,
  output logic [23:0]                   node_origin,
  output logic [127:0]                  node_beta,
  output logic [127:0]                  node_info,
  output logic [4:0]                    node_info_count
);

  localparam int ROW_WIDTH = 16 * 8;

  localparam logic [1:0] TYPE_R0  = 2'd0;
  localparam logic [1:0] TYPE_REP = 2'd1;
  localparam logic [1:0] TYPE_SPC = 2'd2;
  localparam logic [1:0] TYPE_R1  = 2'd3;

  localparam logic [12:0] METRIC_MAX = 13'd4095;

  typedef enum logic [3:0] {
    IDLE,
    SUMS,
    STREAM,
    SUMS_DRAIN,
    DECIDE,
    ORDER_ISSUE,
    ORDER_WAIT,
    PARITY_FIX,
    STEP_METRIC,
    STEP_SORT,
    FINISH
  } state_t;

  state_t           state;
  logic [1:0]       type_q;
  logic [3:0]       stage_q;
  logic [2:0]       split_q;
  logic [2:0]       step;
  logic [2:0]       split_step;
  logic [15:0]      lane_mask;
  logic             permuted;

  logic [7:0][15:0] decision;
  logic [7:0][2:0]  origin;
  logic [7:0]       parity;

  // Least reliable positions of every pre-node slot, with their magnitudes
  logic [7:0][3:0] entry_position  [8];
  logic [7:0][6:0] entry_magnitude [8];

  // Eight-way selects are written as AND-OR terms. An indexed select of an
  // odd-width array maps to a shifter and costs several times the logic.
  function automatic logic [6:0] pick_seven(input logic [7:0][6:0] values, input logic [2:0] index);
    logic [6:0] result;
    result = 7'd0;
    for (int item = 0; item < 8; item++) begin
      result = result | (values[item] & {7{index == 3'(item)}});
    end
    return result;
  endfunction

  function automatic logic [3:0] pick_four(input logic [7:0][3:0] values, input logic [2:0] index);
    logic [3:0] result;
    result = 4'd0;
    for (int item = 0; item < 8; item++) begin
      result = result | (values[item] & {4{index == 3'(item)}});
    end
    return result;
  endfunction

  function automatic logic [2:0] pick_three(input logic [7:0][2:0] values, input logic [2:0] index);
    logic [2:0] result;
    result = 3'd0;
    for (int item = 0; item < 8; item++) begin
      result = result | (values[item] & {3{index == 3'(item)}});
    end
    return result;
  endfunction

  function automatic logic [15:0] pick_word(input logic [7:0][15:0] values, input logic [2:0] index);
    logic [15:0] result;
    result = 16'd0;
    for (int item = 0; item < 8; item++) begin
      result = result | (values[item] & {16{index == 3'(item)}});
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Node row
  // ---------------------------------------------------------------------------

  // A 16-LLR node fills both octets of a slot's row. Smaller nodes and the
  // rows of a large rate-0 node are in the high octet.
  logic [7:0]  low_lane  [8][8];
  logic [7:0]  high_lane [8][8];
  logic        stage_four;
  logic [15:0] start_mask;
  logic [15:0] hard [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_lanes
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign low_lane[slot][lane]  = result_row[slot*ROW_WIDTH + lane*8 +: 8];
      assign high_lane[slot][lane] = result_row[slot*ROW_WIDTH + (lane+8)*8 +: 8];
    end
  end

  assign stage_four = stage_q == 4'd4;

  always_comb begin
    case (node_stage)
      4'd0:    start_mask = 16'h0001;
      4'd1:    start_mask = 16'h0003;
      4'd2:    start_mask = 16'h000F;
      4'd3:    start_mask = 16'h00FF;
      default: start_mask = 16'hFFFF;
    endcase
    for (int slot = 0; slot < 8; slot++) begin
      for (int lane = 0; lane < 8; lane++) begin
        hard[slot][lane]     = (node_stage == 4'd4) ? low_lane[slot][lane][7] : high_lane[slot][lane][7];
        hard[slot][lane + 8] = high_lane[slot][lane][7];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Penalty sums, one octet of every slot per cycle
  // ---------------------------------------------------------------------------

  // A pass adds the low seven bits of the lanes whose sign disagrees with the
  // word (negative lanes for the all-zero word, positive lanes for the
  // all-one word) and counts the negative lanes. A negative lane costs
  // 128 - alpha[6:0], so the all-zero penalty is 128 * count - sum.
  logic       pass_issue;
  logic       pass_one;
  logic       pass_first;
  logic [1:0] pass_count;
  logic       pass_one_q;
  logic       pass_first_q;
  logic [7:0] slot_one;
  logic [7:0] slot_high;
  logic [7:0] slot_lanes [8];

  // Each octet is summed as two halves of four lanes, which the metric adder
  // adds, so the sum stage holds two adder levels.
  logic [8:0] row_sum   [8][2];
  logic [3:0] row_count [8];
  logic       sum_valid;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [6:0] value [8];
      logic [3:0] count;
      count = 4'd0;
      for (int lane = 0; lane < 8; lane++) begin
        logic low_enable;
        logic high_enable;
        low_enable  = slot_lanes[slot][lane] && !slot_high[slot] && (low_lane[slot][lane][7] ^ slot_one[slot]);
        high_enable = slot_lanes[slot][lane] && slot_high[slot] && (high_lane[slot][lane][7] ^ slot_one[slot]);
        value[lane] = (low_lane[slot][lane][6:0] & {7{low_enable}})
                    | (high_lane[slot][lane][6:0] & {7{high_enable}});
        count       = count + 4'((low_enable || high_enable) && !slot_one[slot]);
      end
      row_sum[slot][0] <= (9'(value[0]) + 9'(value[1])) + (9'(value[2]) + 9'(value[3]));
      row_sum[slot][1] <= (9'(value[4]) + 9'(value[5])) + (9'(value[6]) + 9'(value[7]));
      row_count[slot]  <= count;
    end
  end

  // Selects of the metric adders, a copy per slot. The keep attribute stops
  // synthesis from merging the copies back into one flop, which would drive
  // every adder bit of the eight slots through a long buffer chain.
  logic [1:0] pass_type;
  logic [7:0] add_sum;
  logic [7:0] add_one;
  logic [7:0] add_negate;
  logic [7:0] add_second;
  logic [7:0] add_repeat;

  assign pass_type = (state == IDLE) ? node_type : type_q;

  for (genvar slot = 0; slot < 8; slot++) begin : g_add_select
    (* keep *)
    always_ff @(posedge clk) begin
      add_sum[slot]    <= pass_issue;
      add_one[slot]    <= pass_one;
      add_negate[slot] <= pass_issue && !pass_one;
      add_second[slot] <= pass_issue && !pass_first && pass_type == TYPE_REP;
      add_repeat[slot] <= pass_issue && pass_type == TYPE_REP;
    end
  end

  // ---------------------------------------------------------------------------
  // Survivors
  // ---------------------------------------------------------------------------

  logic        survivor_inactive [8];
  logic [11:0] survivor_metric   [8];
  logic [2:0]  survivor_parent   [8];
  logic        survivor_bit      [8];
  logic        step_update;
  logic        order_arrive;

  for (genvar slot = 0; slot < 8; slot++) begin : g_survivor
    assign survivor_inactive[slot] = sort_out[slot*17 + 16];
    assign survivor_metric[slot]   = sort_out[slot*17 + 4 +: 12];
    assign survivor_parent[slot]   = sort_out[slot*17 + 1 +: 3];
    assign survivor_bit[slot]      = sort_out[slot*17];
  end

  assign step_update  = state == STEP_SORT && sort_out_valid && sort_out_tag[3];

  // The per-slot updates take the state from the key selects below, which
  // are current from the second cycle of STEP_SORT and stay set for a cycle
  // after it, when no step sort is outstanding. This keeps the survivor
  // loads off step_update, which also ends the node for the controller.
  logic [7:0] slot_update;
  logic [7:0] key_chain;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_update[slot] = key_chain[slot] && sort_out_valid && sort_out_tag[3];
    end
  end
  assign order_arrive = sort_out_valid && !sort_out_tag[3];

  // The next list step of a node is issued in the cycle in which the
  // survivors of the previous one arrive. The step count settles when a sort
  // is issued and holds for the sort latency, so last_step is registered.
  logic last_step;
  logic step_chain;

  always_ff @(posedge clk) begin
    last_step <= (type_q == TYPE_SPC) ? (step == split_q) : (step + 3'd1 == split_q || type_q == TYPE_REP);
  end

  assign step_chain = step_update && !last_step;

  // ---------------------------------------------------------------------------
  // Metric adders, one per slot
  // ---------------------------------------------------------------------------

  // The sum adder takes PM plus a row penalty (a repetition node adds its
  // second octet to the first) or the parity-fix magnitude. Its four terms
  // meet in two carry-save layers, whose free low carries take the +2 of
  // the two negated halves.
  logic [12:0]     zero_metric [8];
  logic [12:0]     one_metric  [8];
  logic [12:0]     total       [8];
  logic [12:0]     decided     [8];
  logic [7:0][6:0] split_magnitude;
  logic [7:0][6:0] first_magnitude;
  logic            zero_pick   [8];

  function automatic logic [11:0] saturate(input logic [12:0] value);
    return (value > METRIC_MAX) ? 12'd4095 : value[11:0];
  endfunction

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      split_magnitude[slot] = pick_seven(entry_magnitude[slot], split_step);
      first_magnitude[slot] = entry_magnitude[slot][0];
      zero_pick[slot]       = zero_metric[slot] <= one_metric[slot];
      decided[slot]         = zero_pick[slot] ? zero_metric[slot] : one_metric[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic        negate;
      logic [12:0] base;
      logic [12:0] low;
      logic [12:0] high;
      logic [12:0] count;
      logic [12:0] first_sum;
      logic [12:0] first_carry;
      logic [12:0] second_sum;
      logic [12:0] second_carry;
      negate = add_negate[slot];
      base   = {1'b0, path_metric[slot*12 +: 12]};
      low    = 13'd0;
      high   = 13'd0;
      count  = 13'd0;
      if (add_sum[slot]) begin
        if (add_second[slot]) begin
          base = add_one[slot] ? one_metric[slot] : zero_metric[slot];
        end
        low  = 13'(row_sum[slot][0]) ^ {13{negate}};
        high = 13'(row_sum[slot][1]) ^ {13{negate}};
        if (negate) begin
          count = {2'd0, row_count[slot], 7'd0};
        end
      end else if (parity[slot]) begin
        low = 13'(first_magnitude[slot]);
      end
      first_sum    = base ^ low ^ high;
      first_carry  = {(base[11:0] & low[11:0]) | (base[11:0] & high[11:0]) | (low[11:0] & high[11:0]), negate};
      second_sum   = first_sum ^ first_carry ^ count;
      second_carry = {(first_sum[11:0] & first_carry[11:0]) | (first_sum[11:0] & count[11:0])
                      | (first_carry[11:0] & count[11:0]), negate};
      total[slot]  = second_sum + second_carry;
    end
  end

  // The flip amount of a list step is the split magnitude, plus or minus the
  // first magnitude for a single parity check, as a signed 9-bit value. The
  // first step of a node takes it from the slot's own entries: entry 0 for a
  // rate-1 node, and for a single parity check entries 1 and 0, registered
  // during the parity fix that comes before. A chained step takes it from a
  // table of all sixteen candidates, indexed by the survivor's candidate
  // number and registered while the sort is in flight, when origins,
  // parities and split_step are settled.
  logic [7:0][6:0]  split_amount;
  logic [7:0][6:0]  first_amount;
  logic [15:0][8:0] flip_table;
  logic [8:0]       step_flip  [8];
  logic [12:0]      step_total [8];
  logic [7:0]       key_parity;
  logic [8:0]       parity_flip [8];

  function automatic logic [8:0] flip_amount(input logic [6:0] split, input logic [6:0] first, input logic minus);
    if (type_q != TYPE_SPC) begin
      return 9'(split);
    end else if (minus) begin
      return 9'(split) - 9'(first);
    end
    return 9'(split) + 9'(first);
  endfunction

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      split_amount[slot] = pick_seven(split_magnitude, origin[slot]);
      first_amount[slot] = pick_seven(first_magnitude, origin[slot]);
    end
  end

  always_ff @(posedge clk) begin
    for (int parent = 0; parent < 8; parent++) begin
      flip_table[2*parent]   <= flip_amount(split_amount[parent], first_amount[parent], parity[parent]);
      flip_table[2*parent+1] <= flip_amount(split_amount[parent], first_amount[parent], !parity[parent]);
    end
    for (int slot = 0; slot < 8; slot++) begin
      parity_flip[slot] <= parity[slot] ? 9'(entry_magnitude[slot][1]) - 9'(first_magnitude[slot])
                                        : 9'(entry_magnitude[slot][1]) + 9'(first_magnitude[slot]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [11:0] base;
      if (key_chain[slot]) begin
        step_flip[slot] = flip_table[sort_out[slot*17 +: 4]];
        base            = survivor_metric[slot];
      end else begin
        step_flip[slot] = key_parity[slot] ? parity_flip[slot] : 9'(first_magnitude[slot]);
        base            = path_metric[slot*12 +: 12];
      end
      step_total[slot] = {1'b0, base} + {{4{step_flip[slot][8]}}, step_flip[slot]};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (add_repeat[slot] && add_one[slot]) begin
        one_metric[slot] <= total[slot];
      end
      if (add_repeat[slot] && !add_one[slot]) begin
        zero_metric[slot] <= total[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order sorts on the crossbar view
  // ---------------------------------------------------------------------------

  // Path i of the view holds the stage row of slot node_slot + i in pair
  // order. Nodes of 2 or 4 LLRs sort 4 or 2 slots at once. The slot offset
  // sits above the magnitude in the key, so each slot's lanes stay together.
  logic [7:0]  view [4][16];
  logic [7:0]  order_pending;
  logic        view_valid;
  logic [2:0]  view_group;
  logic [2:0]  group_mask;
  logic [2:0]  start_group_mask;
  logic [2:0]  next_group;
  logic [7:0]  pending_next;
  logic [2:0]  start_group;
  logic [3:0]  order_outstanding;
  logic [16:0] order_key [16];
  logic        sorting_start;

  for (genvar path = 0; path < 4; path++) begin : g_view
    for (genvar lane = 0; lane < 16; lane++) begin : g_view_lane
      assign view[path][lane] = crossbar_row[path*ROW_WIDTH + lane*8 +: 8];
    end
  end

  function automatic logic [2:0] stage_group(input logic [3:0] stage);
    case (stage)
      4'd1:    return 3'b011;
      4'd2:    return 3'b001;
      default: return 3'b000;
    endcase
  endfunction

  function automatic logic [2:0] lowest_group(input logic [7:0] pending, input logic [2:0] mask);
    logic [2:0] group;
    group = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (pending[slot]) begin
        group = 3'(slot) & ~mask;
      end
    end
    return group;
  endfunction

  // Survivors fill the slots from 0 in key order and inactive keys sort
  // last, so slot 0 is always active and the first group is group 0. The
  // view of a node's first group is requested for every single parity check
  // and rate-1 node, because the controller leaves the crossbar to the node
  // decoder while it starts one. The group of each later view is registered
  // one cycle ahead from the pending slots.
  assign group_mask       = stage_group(stage_q);
  assign start_group_mask = stage_group(node_stage);
  assign start_group      = 3'd0;
  assign sorting_start    = node_start && (node_type == TYPE_SPC
                                           || node_type == TYPE_R1 && node_split != 3'd0 && node_stage != 4'd0);

  always_comb begin
    pending_next = order_pending;
    if (state == IDLE && sorting_start) begin
      for (int slot = 0; slot < 8; slot++) begin
        pending_next[slot] = path_active[slot] && (3'(slot) & ~start_group_mask) != start_group;
      end
    end else if (state == ORDER_ISSUE) begin
      for (int slot = 0; slot < 8; slot++) begin
        if ((3'(slot) & ~group_mask) == next_group) begin
          pending_next[slot] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_pending <= 8'd0;
    end else begin
      order_pending <= pending_next;
    end
    next_group <= lowest_group(pending_next, (state == IDLE) ? start_group_mask : group_mask);
  end

  always_comb begin
    node_view = 1'b0;
    node_slot = 3'd0;
    if (state == IDLE) begin
      node_view = node_start && node_type[1];
    end else if (state == ORDER_ISSUE) begin
      node_view = order_pending != 8'd0;
      node_slot = next_group;
    end
  end

  // Key lanes by node size: 16 and 8 LLRs in position order, 4 LLRs as two
  // slots, 2 LLRs as four slots.
  for (genvar lane = 0; lane < 16; lane++) begin : g_order_key
    logic [2:0] offset;
    logic [3:0] position;
    logic [7:0] alpha;
    logic [6:0] magnitude;

    if (lane < 8) begin : g_low
      localparam int PAIR_PATH   = lane >> 2;
      localparam int PAIR_LANE   = ((lane & 2) != 0) ? 8 + (lane & 1) : (lane & 1);
      localparam int SINGLE_PATH = lane >> 1;
      localparam int SINGLE_LANE = ((lane & 1) != 0) ? 8 : 0;
      localparam int EIGHT_LANE  = (lane < 4) ? lane : 8 + lane - 4;

      always_comb begin
        case (stage_q)
          4'd1: begin
            offset   = 3'(lane >> 1);
            position = 4'(lane & 1);
            alpha    = view[SINGLE_PATH][SINGLE_LANE];
          end
          4'd2: begin
            offset   = 3'(lane >> 2);
            position = 4'(lane & 3);
            alpha    = view[PAIR_PATH][PAIR_LANE];
          end
          4'd3: begin
            offset   = 3'd0;
            position = 4'(lane);
            alpha    = view[0][EIGHT_LANE];
          end
          default: begin
            offset   = 3'd0;
            position = 4'(lane);
            alpha    = view[0][lane];
          end
        endcase
      end
    end else begin : g_high
      assign offset   = 3'd0;
      assign position = 4'(lane);
      assign alpha    = view[0][lane];
    end

    assign magnitude = alpha[7] ? 7'(-alpha) : alpha[6:0];

    always_comb begin
      if (lane < 8 || stage_four) begin
        order_key[lane] = {1'b0, offset, magnitude, 2'd0, position};
      end else begin
        order_key[lane] = {1'b1, 16'd0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sorter requests
  // ---------------------------------------------------------------------------

  logic        order_issue;
  logic        step_issue;
  logic        repeat_issue;
  logic [16:0] candidate_key [16];

  assign order_issue = state == ORDER_ISSUE && view_valid;
  assign step_issue  = state == STEP_METRIC || repeat_issue || step_chain;

  // Selects of the sorter keys, a copy per slot, kept apart as above. A
  // chained step is issued at least two cycles into STEP_SORT, so a copy of
  // the state taken one cycle late picks the chained operands.
  logic       view_next;
  logic       repeat_next;
  logic       parity_next;
  logic [7:0] key_repeat;
  logic [7:0] key_order;

  assign view_next   = (state == IDLE) ? sorting_start
                                       : view_valid && !(state == ORDER_ISSUE && order_pending == 8'd0);
  assign repeat_next = (state == IDLE && node_start) ? node_type == TYPE_REP : type_q == TYPE_REP;
  assign parity_next = (state == IDLE && node_start) ? node_type == TYPE_SPC : type_q == TYPE_SPC;

  always_ff @(posedge clk) begin
    if (reset) begin
      view_valid <= 1'b0;
    end else begin
      view_valid <= view_next;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_key_select
    (* keep *)
    always_ff @(posedge clk) begin
      key_chain[slot]  <= state == STEP_SORT;
      key_repeat[slot] <= repeat_next;
      key_parity[slot] <= parity_next;
      key_order[slot]  <= view_next;
    end
  end

  // An inactive path has no metric of its own, so its candidates carry zero.
  // Their order among themselves is free, and a fixed value keeps the rows
  // of inactive paths from reaching the compares of active candidates.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [11:0] zero_candidate;
      logic [11:0] one_candidate;
      logic        active;
      active = key_chain[slot] ? !survivor_inactive[slot] : path_active[slot];
      if (key_repeat[slot]) begin
        zero_candidate = saturate(zero_metric[slot]);
        one_candidate  = saturate(one_metric[slot]);
      end else begin
        zero_candidate = key_chain[slot] ? survivor_metric[slot] : path_metric[slot*12 +: 12];
        one_candidate  = saturate(step_total[slot]);
      end
      candidate_key[2*slot]   = {!active, zero_candidate & {12{active}}, 4'(2*slot)};
      candidate_key[2*slot+1] = {!active, one_candidate & {12{active}}, 4'(2*slot+1)};
    end
  end

  always_comb begin
    sort_valid = order_issue || step_issue;
    sort_tag   = order_issue ? {1'b0, view_group} : 4'd8;
    for (int lane = 0; lane < 16; lane++) begin
      sort_keys[lane*17 +: 17] = key_order[lane/2] ? order_key[lane] : candidate_key[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Metric writes
  // ---------------------------------------------------------------------------

  always_comb begin
    metric_write = (sum_valid && type_q == TYPE_R0) || state == DECIDE || state == PARITY_FIX || step_update;
    active_next  = path_active;
    for (int slot = 0; slot < 8; slot++) begin
      metric_next[slot*12 +: 12] = saturate(total[slot]);
      if (state == DECIDE) begin
        metric_next[slot*12 +: 12] = saturate(decided[slot]);
      end
      if (slot_update[slot]) begin
        metric_next[slot*12 +: 12] = survivor_metric[slot];
        active_next[slot]          = !survivor_inactive[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic [1:0] pass_total;

  assign pass_total = 2'(((type_q == TYPE_REP) ? 3'd2 : 3'd1) << stage_four) - 2'd1;

  // Passes of a node held in the array. The all-zero octets come first and
  // the all-one octets of a repetition node follow. A 16-LLR node takes its
  // low octet first. The word, octet and lanes of every pass are registered
  // a cycle ahead, a copy per slot kept apart as above. The first pass of a
  // node takes them from node_stage_early, the stage of the next node in
  // the cycle before its start. Later passes take them from the pass count.
  logic [1:0] pass_count_next;
  logic       idle_next;
  logic       one_next;
  logic       high_next;
  logic [7:0] lanes_next;

  assign pass_count_next = pass_count + 2'd1;
  assign idle_next       = state == IDLE && !node_start || state == FINISH;

  always_comb begin
    if (idle_next) begin
      one_next  = 1'b0;
      high_next = node_stage_early != 4'd4;
      case (node_stage_early)
        4'd0:    lanes_next = 8'h01;
        4'd1:    lanes_next = 8'h03;
        4'd2:    lanes_next = 8'h0F;
        default: lanes_next = 8'hFF;
      endcase
    end else if (state == IDLE) begin
      one_next   = node_type == TYPE_REP && node_stage != 4'd4;
      high_next  = 1'b1;
      lanes_next = start_mask[7:0];
    end else begin
      one_next   = type_q == TYPE_REP && (stage_four ? pass_count_next[1] : pass_count_next[0]);
      high_next  = !stage_four || pass_count_next[0];
      lanes_next = lane_mask[7:0];
    end
    if (reset) begin
      lanes_next = 8'h00;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_pass_select
    (* keep *)
    always_ff @(posedge clk) begin
      slot_one[slot]   <= one_next;
      slot_high[slot]  <= high_next;
      slot_lanes[slot] <= lanes_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pass_one_q   <= node_type == TYPE_REP && node_stage != 4'd4;
      pass_first_q <= node_stage != 4'd4;
    end else begin
      pass_one_q   <= type_q == TYPE_REP && (stage_four ? pass_count_next[1] : pass_count_next[0]);
      pass_first_q <= !stage_four || !pass_count_next[0];
    end
  end

  always_comb begin
    pass_issue = 1'b0;
    pass_one   = 1'b0;
    pass_first = 1'b1;
    if (state == IDLE) begin
      pass_issue = node_start && node_accumulate && (node_type == TYPE_R0 || node_type == TYPE_REP);
    end else if (state == STREAM) begin
      pass_issue = node_accumulate;
    end else if (state == SUMS) begin
      pass_issue = 1'b1;
      pass_one   = pass_one_q;
      pass_first = pass_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= IDLE;
      step              <= 3'd0;
      split_step        <= 3'd0;
      permuted          <= 1'b0;
      order_outstanding <= 4'd0;
      repeat_issue      <= 1'b0;
      sum_valid         <= 1'b0;
      pass_count        <= 2'd0;
    end else begin
      repeat_issue <= 1'b0;
      sum_valid    <= pass_issue;
      case (state)
        IDLE: begin
          pass_count <= 2'd1;
          if (node_start) begin
            step       <= 3'd0;
            split_step <= 3'd0;
            permuted   <= 1'b0;
            case (node_type)
              TYPE_R0: begin
                if (node_stage >= 4'd5 && !node_last) begin
                  state <= STREAM;
                end else if (node_stage == 4'd4) begin
                  state <= SUMS;
                end else begin
                  state <= SUMS_DRAIN;
                end
              end
              TYPE_REP: begin
                state <= SUMS;
              end
              default: begin
                if (node_type == TYPE_R1 && node_split == 3'd0) begin
                  state <= FINISH;
                end else if (node_type == TYPE_R1 && node_stage == 4'd0) begin
                  state <= STEP_METRIC;
                end else begin
                  state      <= ORDER_ISSUE;
                  view_group <= start_group;
                end
              end
            endcase
          end
        end

        STREAM: begin
          if (node_accumulate && node_last) begin
            state <= SUMS_DRAIN;
          end
        end

        SUMS: begin
          pass_count <= pass_count + 2'd1;
          if (pass_count == pass_total) begin
            state <= SUMS_DRAIN;
          end
        end

        // The last pass accumulates in this cycle
        SUMS_DRAIN: begin
          if (type_q != TYPE_REP) begin
            state <= FINISH;
          end else if (split_q == 3'd0) begin
            state <= DECIDE;
          end else begin
            state        <= STEP_SORT;
            repeat_issue <= 1'b1;
          end
        end

        DECIDE: begin
          state <= FINISH;
        end

        ORDER_ISSUE: begin
          if (order_pending != 8'd0) begin
            view_group <= next_group;
          end else begin
            state <= ORDER_WAIT;
          end
        end

        ORDER_WAIT: begin
          if ((order_outstanding == 4'd0 || order_outstanding == 4'd1 && order_arrive) && type_q == TYPE_SPC) begin
            state <= PARITY_FIX;
          end else if (order_outstanding == 4'd0 || order_outstanding == 4'd1 && order_arrive) begin
            state <= STEP_METRIC;
          end
        end

        PARITY_FIX: begin
          step       <= 3'd1;
          split_step <= 3'd1;
          if (split_q == 3'd0) begin
            state <= FINISH;
          end else begin
            state <= STEP_METRIC;
          end
        end

        STEP_METRIC: begin
          state      <= STEP_SORT;
          split_step <= step + 3'd1;
        end

        STEP_SORT: begin
          if (step_update) begin
            permuted   <= 1'b1;
            step       <= step + 3'd1;
            split_step <= step + 3'd2;
            if (last_step) begin
              state <= FINISH;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Outstanding order sorts
      if (order_issue && !order_arrive) begin
        order_outstanding <= order_outstanding + 4'd1;
      end else if (!order_issue && order_arrive) begin
        order_outstanding <= order_outstanding - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sorted positions
  // ---------------------------------------------------------------------------

  // Entry e of slot s comes from output lane e (one slot per sort), lane
  // 4 (s mod 2) + e (two slots) or lane 2 (s mod 4) + e (four slots). A
  // single-lane rate-1 node takes its only lane as entry 0.
  for (genvar slot = 0; slot < 8; slot++) begin : g_entry_slot
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      localparam int PAIR_LANE   = 4 * (slot & 1) + entry;
      localparam int SINGLE_LANE = 2 * (slot & 3) + entry;

      logic        write;
      logic [16:0] key;

      always_comb begin
        write = 1'b0;
        key   = sort_out[entry*17 +: 17];
        case (stage_q)
          4'd1: begin
            write = entry < 2 && (3'(slot) & 3'b100) == sort_out_tag[2:0];
            key   = sort_out[(SINGLE_LANE % 8)*17 +: 17];
          end
          4'd2: begin
            write = entry < 4 && (3'(slot) & 3'b110) == sort_out_tag[2:0];
            key   = sort_out[(PAIR_LANE % 8)*17 +: 17];
          end
          default: begin
            write = 3'(slot) == sort_out_tag[2:0];
          end
        endcase
      end

      always_ff @(posedge clk) begin
        if (entry == 0 && state == IDLE && node_start && node_stage == 4'd0) begin
          entry_position[slot][entry]  <= 4'd0;
          entry_magnitude[slot][entry] <= high_lane[slot][0][7] ? 7'(-high_lane[slot][0]) : high_lane[slot][0][6:0];
        end else if (order_arrive && write) begin
          entry_position[slot][entry]  <= key[3:0];
          entry_magnitude[slot][entry] <= key[12:6];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  logic [7:0][3:0] split_position;
  logic [7:0][3:0] first_position;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      split_position[slot] = pick_four(entry_position[slot], step);
      first_position[slot] = entry_position[slot][0];
    end
  end

  // Lane 0 is in every node. The reset gives its mask bit, here and in the
  // pass selects, a defined start, because synthesis ties off a flop that
  // is only ever loaded with 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_mask <= 16'd0;
    end else if (state == IDLE && node_start) begin
      lane_mask <= start_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && node_start) begin
      type_q  <= node_type;
      stage_q <= node_stage;
      split_q <= node_split;
      for (int slot = 0; slot < 8; slot++) begin
        decision[slot] <= (node_type == TYPE_R0) ? 16'd0 : hard[slot] & start_mask;
        origin[slot]   <= 3'(slot);
        parity[slot]   <= ^(hard[slot] & start_mask);
      end
    end

    if (state == DECIDE) begin
      for (int slot = 0; slot < 8; slot++) begin
        decision[slot] <= zero_pick[slot] ? 16'd0 : lane_mask;
      end
    end

    if (state == PARITY_FIX) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (parity[slot]) begin
          decision[slot] <= decision[slot] ^ (16'd1 << first_position[slot]);
        end
      end
    end

    for (int slot = 0; slot < 8; slot++) begin
      if (slot_update[slot]) begin
        logic [2:0]  parent;
        logic [2:0]  source;
        logic [15:0] flip;
        parent = survivor_parent[slot];
        source = pick_three(origin, parent);
        flip   = 16'd1 << pick_four(split_position, source);
        if (type_q == TYPE_SPC) begin
          flip = flip | (16'd1 << pick_four(first_position, source));
        end
        origin[slot] <= source;
        parity[slot] <= parity[parent] ^ survivor_bit[slot];
        if (type_q == TYPE_REP) begin
          decision[slot] <= survivor_bit[slot] ? lane_mask : 16'd0;
        end else begin
          decision[slot] <= pick_word(decision, parent) ^ (survivor_bit[slot] ? flip : 16'd0);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Node result
  // ---------------------------------------------------------------------------

  logic [15:0] word [8];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      word[slot] = decision[slot];
      for (int level = 0; level < 4; level++) begin
        for (int lane = 0; lane < 16; lane++) begin
          if ((lane & (1 << level)) == 0) begin
            word[slot][lane] = word[slot][lane] ^ word[slot][lane + (1 << level)];
          end
        end
      end
    end
  end

  // The cycle before the node is done, for the controller to start the next
  // step while the node's result is recorded
  assign node_ending = state == IDLE && node_start && node_type == TYPE_R1 && node_split == 3'd0
                       || state == SUMS_DRAIN && type_q != TYPE_REP
                       || state == DECIDE
                       || state == PARITY_FIX && split_q == 3'd0
                       || state == STEP_SORT && step_update && last_step;

  // The information bit of a repetition node is its repeated bit
  always_comb begin
    node_done       = state == FINISH;
    node_permute    = permuted;
    node_info_count = 5'd0;
    for (int slot = 0; slot < 8; slot++) begin
      logic [15:0] beta;
      beta                     = decision[slot];
      node_origin[slot*3 +: 3] = origin[slot];
      node_beta[slot*16 +: 16] = beta;
      case (type_q)
        TYPE_REP: node_info[slot*16 +: 16] = {15'd0, beta[0]};
        TYPE_SPC: node_info[slot*16 +: 16] = word[slot] >> 1;
        TYPE_R1:  node_info[slot*16 +: 16] = word[slot];
        default:  node_info[slot*16 +: 16] = 16'd0;
      endcase
    end
    case (type_q)
      TYPE_REP: node_info_count = 5'd1;
      TYPE_SPC: node_info_count = (5'd1 << stage_q) - 5'd1;
      TYPE_R1:  node_info_count = 5'd1 << stage_q;
      default:  node_info_count = 5'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      // The first view of a node shows group 0
      assert (!(state == IDLE && sorting_start && !path_active[0]));
    end
  end

endmodule
