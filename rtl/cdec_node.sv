// ============================================================================
// cdec_node.sv: special-node decoder with list steps
// ============================================================================

module cdec_node #(
  parameter int PATH_ELEMENTS = 8
) (
  input  logic                         clk,
  input  logic                         reset,

  // Node command
  input  logic                         node_start,
  input  logic                         node_accumulate,
  input  logic                         node_last,
  input  logic [1:0]                   node_type,
  input  logic [3:0]                   node_stage,
  input  logic [2:0]                   node_split,
  input  logic [16*PATH_ELEMENTS*8-1:0] result_row,

  // Path metrics
  input  logic [95:0]                  path_metric,
  input  logic [7:0]                   path_active,
  output logic                         metric_write,
  output logic [95:0]                  metric_next,
  output logic [7:0]                   active_next,

  // Sorter
  output logic                         sort_valid,
  output logic [3:0]                   sort_tag,
  output logic [16*17-1:0]             sort_keys,
  input  logic                         sort_out_valid,
  input  logic [3:0]                   sort_out_tag,
  input  logic [8*17-1:0]              sort_out,

  // Node result
  output logic                         node_done,
  output logic                         node_permute,
  output logic [23:0]                  node_origin,
  output logic [127:0]                 node_beta,
  output logic [127:0]                 node_info,
  output logic [4:0]                   node_info_count
);

  localparam int ROW_WIDTH = 16 * 8;

  localparam logic [1:0] TYPE_R0  = 2'd0;
  localparam logic [1:0] TYPE_REP = 2'd1;
  localparam logic [1:0] TYPE_SPC = 2'd2;
  localparam logic [1:0] TYPE_R1  = 2'd3;

  localparam logic [11:0] METRIC_MAX = 12'd4095;

  typedef enum logic [3:0] {
    IDLE,
    ZERO_SUM,
    REPEAT_SUM,
    ORDER_ISSUE,
    ORDER_WAIT,
    PARITY_FIX,
    STEP_METRIC,
    STEP_SORT,
    FINISH
  } state_t;

  state_t      state;
  logic [1:0]  type_q;
  logic [3:0]  stage_q;
  logic [2:0]  split_q;
  logic [2:0]  step;
  logic [15:0] lane_mask;
  logic        permuted;

  // Per-slot node state
  logic [15:0] decision [8];
  logic [2:0]  origin   [8];
  logic        parity   [8];
  logic [15:0] flip     [8];

  // Reliability order of each pre-node slot
  logic [3:0]  order [8][8];

  // ---------------------------------------------------------------------------
  // Lanes of the node row
  // ---------------------------------------------------------------------------

  // A node of stage 16 fills both octets of the row. Smaller nodes and the
  // rows of a large rate-0 node are in the high octet.
  logic [7:0]  alpha     [8][16];
  logic [6:0]  magnitude [8][16];
  logic [15:0] hard      [8];
  logic        view_both;

  assign view_both = (state == IDLE) ? node_stage == 4'd4 : stage_q == 4'd4;

  for (genvar slot = 0; slot < 8; slot++) begin : g_lanes
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      if (lane < 8) begin : g_low
        assign alpha[slot][lane] = view_both ? result_row[slot*ROW_WIDTH + lane*8 +: 8]
                                             : result_row[slot*ROW_WIDTH + (lane+8)*8 +: 8];
      end else begin : g_high
        assign alpha[slot][lane] = result_row[slot*ROW_WIDTH + lane*8 +: 8];
      end
      assign magnitude[slot][lane] = alpha[slot][lane][7] ? 7'(-alpha[slot][lane]) : alpha[slot][lane][6:0];
      assign hard[slot][lane]      = alpha[slot][lane][7];
    end
  end

  logic [15:0] start_mask;

  always_comb begin
    if (node_stage >= 4'd5) begin
      start_mask = 16'h00FF;
    end else if (node_stage == 4'd4) begin
      start_mask = 16'hFFFF;
    end else begin
      start_mask = 16'((17'd1 << (5'd1 << node_stage[1:0])) - 17'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Penalty sums: two cycles, partial sums of four lanes first
  // ---------------------------------------------------------------------------

  // One sum per slot: the penalty of the all-zero word, and for a repetition
  // node the penalty of the all-one word in the next cycle.
  logic        sum_issue;
  logic        sum_one;
  logic        sum_last;
  logic [15:0] sum_mask;
  logic [8:0]  partial [8][4];
  logic        partial_valid;
  logic        partial_one;
  logic        partial_last;
  logic [10:0] penalty [8];
  logic [10:0] penalty_zero [8];
  logic        penalty_valid;
  logic        penalty_one;
  logic        penalty_last;
  logic        repeat_second;

  assign sum_issue = node_accumulate || repeat_second;
  assign sum_one   = repeat_second;
  assign sum_last  = node_last;
  assign sum_mask  = node_start ? start_mask : lane_mask;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int group = 0; group < 4; group++) begin
        logic [8:0] total;
        total = 9'd0;
        for (int lane = group * 4; lane < group * 4 + 4; lane++) begin
          if (sum_mask[lane] && (alpha[slot][lane][7] != sum_one)) begin
            total = total + 9'(magnitude[slot][lane]);
          end
        end
        partial[slot][group] <= total;
      end
    end
    partial_one  <= sum_one;
    partial_last <= sum_last;
  end

  // The penalty holds for the list step that follows the sums
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      for (int slot = 0; slot < 8; slot++) begin
        penalty[slot] <= 11'(partial[slot][0]) + 11'(partial[slot][1])
                       + 11'(partial[slot][2]) + 11'(partial[slot][3]);
      end
    end
    penalty_one  <= partial_one;
    penalty_last <= partial_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      penalty_valid <= 1'b0;
      repeat_second <= 1'b0;
    end else begin
      partial_valid <= sum_issue;
      penalty_valid <= partial_valid;
      repeat_second <= state == IDLE && node_start && node_type == TYPE_REP;
    end
  end

  // Penalty of the all-zero word of a repetition node
  always_ff @(posedge clk) begin
    if (penalty_valid && !penalty_one) begin
      for (int slot = 0; slot < 8; slot++) begin
        penalty_zero[slot] <= penalty[slot];
      end
    end
  end

  function automatic logic [11:0] add_metric(input logic [11:0] metric, input logic [10:0] amount);
    logic [12:0] total;
    total = {1'b0, metric} + {2'b0, amount};
    return total[12] ? METRIC_MAX : total[11:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Least reliable positions of each slot
  // ---------------------------------------------------------------------------

  // Nodes of size 4 or 2 share one sort among 2 or 4 slots: the slot offset
  // sits above the magnitude in the key, so each slot's lanes stay together.
  logic [7:0]  order_pending;
  logic [2:0]  order_slot;
  logic [2:0]  order_group_mask;
  logic [3:0]  order_outstanding;
  logic [16:0] order_key [16];

  always_comb begin
    case (stage_q)
      4'd1:    order_group_mask = 3'b011;
      4'd2:    order_group_mask = 3'b001;
      default: order_group_mask = 3'b000;
    endcase
    order_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (order_pending[slot]) begin
        order_slot = 3'(slot) & ~order_group_mask;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [2:0] offset;
      logic [3:0] position;
      if (stage_q >= 4'd4) begin
        offset   = 3'd0;
        position = 4'(lane);
      end else begin
        offset   = 3'(lane >> stage_q);
        position = 4'(lane) & 4'((5'd1 << stage_q) - 5'd1);
      end
      order_key[lane] = {1'b1, 16'd0};
      if (stage_q >= 4'd4 || lane < 8) begin
        order_key[lane] = {1'b0, offset, 2'd0, magnitude[order_slot | offset][position], position};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate metrics
  // ---------------------------------------------------------------------------

  logic [2:0]  order_index;
  logic [3:0]  position_split  [8];
  logic [3:0]  position_first  [8];
  logic [6:0]  magnitude_split [8];
  logic [6:0]  magnitude_first [8];
  logic [15:0] flip_origin     [8];

  assign order_index = step;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      position_split[slot]  = order[slot][order_index];
      position_first[slot]  = order[slot][0];
      magnitude_split[slot] = magnitude[slot][position_split[slot]];
      magnitude_first[slot] = magnitude[slot][position_first[slot]];
      flip_origin[slot]     = 16'd1 << position_split[slot];
      if (type_q == TYPE_SPC) begin
        flip_origin[slot] = flip_origin[slot] | (16'd1 << position_first[slot]);
      end
    end
  end

  logic [16:0] candidate_key [16];
  logic [16*17-1:0] sort_keys_q;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [10:0] zero_amount;
      logic [10:0] one_amount;
      logic [2:0]  source;
      source = origin[slot];
      case (type_q)
        TYPE_REP: begin
          zero_amount = penalty_zero[slot];
          one_amount  = penalty[slot];
        end
        TYPE_SPC: begin
          zero_amount = 11'd0;
          if (parity[slot]) begin
            one_amount = 11'(magnitude_split[source]) - 11'(magnitude_first[source]);
          end else begin
            one_amount = 11'(magnitude_split[source]) + 11'(magnitude_first[source]);
          end
        end
        default: begin
          zero_amount = 11'd0;
          one_amount  = 11'(magnitude_split[source]);
        end
      endcase
      candidate_key[2*slot]   = {!path_active[slot], add_metric(path_metric[slot*12 +: 12], zero_amount), 4'(2*slot)};
      candidate_key[2*slot+1] = {!path_active[slot], add_metric(path_metric[slot*12 +: 12], one_amount), 4'(2*slot+1)};
    end
  end

  // ---------------------------------------------------------------------------
  // Sorter requests
  // ---------------------------------------------------------------------------

  logic step_sort_issue;

  always_comb begin
    sort_valid = 1'b0;
    sort_tag   = 4'd8;
    sort_keys  = sort_keys_q;
    if (state == ORDER_ISSUE && order_pending != 8'd0) begin
      sort_valid = 1'b1;
      sort_tag   = {1'b0, order_slot};
      for (int lane = 0; lane < 16; lane++) begin
        sort_keys[lane*17 +: 17] = order_key[lane];
      end
    end else if (step_sort_issue) begin
      sort_valid = 1'b1;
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

  for (genvar slot = 0; slot < 8; slot++) begin : g_survivor
    assign survivor_inactive[slot] = sort_out[slot*17 + 16];
    assign survivor_metric[slot]   = sort_out[slot*17 + 4 +: 12];
    assign survivor_parent[slot]   = sort_out[slot*17 + 1 +: 3];
    assign survivor_bit[slot]      = sort_out[slot*17];
  end

  assign step_update = state == STEP_SORT && sort_out_valid;

  // ---------------------------------------------------------------------------
  // Metric writes
  // ---------------------------------------------------------------------------

  logic repeat_decide;
  logic zero_write;
  logic parity_write;

  assign zero_write    = state == ZERO_SUM && penalty_valid;
  assign repeat_decide = state == REPEAT_SUM && penalty_valid && penalty_one && split_q == 3'd0;
  assign parity_write  = state == PARITY_FIX;

  always_comb begin
    metric_write = 1'b0;
    metric_next  = path_metric;
    active_next  = path_active;
    if (zero_write) begin
      metric_write = 1'b1;
      for (int slot = 0; slot < 8; slot++) begin
        metric_next[slot*12 +: 12] = add_metric(path_metric[slot*12 +: 12], penalty[slot]);
      end
    end else if (repeat_decide) begin
      metric_write = 1'b1;
      for (int slot = 0; slot < 8; slot++) begin
        if (penalty[slot] < penalty_zero[slot]) begin
          metric_next[slot*12 +: 12] = add_metric(path_metric[slot*12 +: 12], penalty[slot]);
        end else begin
          metric_next[slot*12 +: 12] = add_metric(path_metric[slot*12 +: 12], penalty_zero[slot]);
        end
      end
    end else if (parity_write) begin
      metric_write = 1'b1;
      for (int slot = 0; slot < 8; slot++) begin
        if (parity[slot]) begin
          metric_next[slot*12 +: 12] = add_metric(path_metric[slot*12 +: 12], 11'(magnitude_first[slot]));
        end
      end
    end else if (step_update) begin
      metric_write = 1'b1;
      for (int slot = 0; slot < 8; slot++) begin
        metric_next[slot*12 +: 12] = survivor_metric[slot];
        active_next[slot]          = !survivor_inactive[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic last_step;

  assign last_step = (type_q == TYPE_SPC) ? (step == split_q) : (step + 3'd1 == split_q || type_q == TYPE_REP);

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= IDLE;
      step              <= 3'd0;
      permuted          <= 1'b0;
      order_pending     <= 8'd0;
      order_outstanding <= 4'd0;
      step_sort_issue   <= 1'b0;
    end else begin
      step_sort_issue <= 1'b0;
      case (state)
        IDLE: begin
          if (node_start) begin
            step     <= 3'd0;
            permuted <= 1'b0;
            case (node_type)
              TYPE_R0:  state <= ZERO_SUM;
              TYPE_REP: state <= REPEAT_SUM;
              TYPE_R1: begin
                if (node_split == 3'd0) begin
                  state <= FINISH;
                end else if (node_stage == 4'd0) begin
                  state <= STEP_METRIC;
                end else begin
                  state         <= ORDER_ISSUE;
                  order_pending <= path_active;
                end
              end
              default: begin
                state         <= ORDER_ISSUE;
                order_pending <= path_active;
              end
            endcase
          end
        end

        ZERO_SUM: begin
          if (penalty_valid && penalty_last) begin
            state <= FINISH;
          end
        end

        REPEAT_SUM: begin
          if (penalty_valid && penalty_one) begin
            if (split_q == 3'd0) begin
              state <= FINISH;
            end else begin
              state <= STEP_METRIC;
            end
          end
        end

        ORDER_ISSUE: begin
          if (order_pending != 8'd0) begin
            for (int slot = 0; slot < 8; slot++) begin
              if ((3'(slot) & ~order_group_mask) == order_slot) begin
                order_pending[slot] <= 1'b0;
              end
            end
          end else begin
            state <= ORDER_WAIT;
          end
        end

        ORDER_WAIT: begin
          if (order_outstanding == 4'd0
              || order_outstanding == 4'd1 && sort_out_valid && !sort_out_tag[3]) begin
            if (type_q == TYPE_SPC) begin
              state <= PARITY_FIX;
            end else begin
              state <= STEP_METRIC;
            end
          end
        end

        PARITY_FIX: begin
          step <= 3'd1;
          if (split_q == 3'd0) begin
            state <= FINISH;
          end else begin
            state <= STEP_METRIC;
          end
        end

        STEP_METRIC: begin
          state           <= STEP_SORT;
          step_sort_issue <= 1'b1;
        end

        STEP_SORT: begin
          if (sort_out_valid) begin
            permuted <= 1'b1;
            step     <= step + 3'd1;
            if (last_step) begin
              state <= FINISH;
            end else begin
              state <= STEP_METRIC;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Outstanding order sorts
      if (sort_valid && state == ORDER_ISSUE) begin
        if (!(sort_out_valid && !sort_out_tag[3])) begin
          order_outstanding <= order_outstanding + 4'd1;
        end
      end else if (sort_out_valid && !sort_out_tag[3]) begin
        order_outstanding <= order_outstanding - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == IDLE && node_start) begin
      type_q    <= node_type;
      stage_q   <= node_stage;
      split_q   <= node_split;
      lane_mask <= start_mask;
      for (int slot = 0; slot < 8; slot++) begin
        decision[slot] <= hard[slot] & start_mask;
        origin[slot]   <= 3'(slot);
        parity[slot]   <= ^(hard[slot] & start_mask);
      end
    end

    // Order of every pre-node slot
    if (state == IDLE && node_start) begin
      for (int slot = 0; slot < 8; slot++) begin
        order[slot][0] <= 4'd0;
      end
    end
    if (sort_out_valid && !sort_out_tag[3]) begin
      for (int index = 0; index < 8; index++) begin
        if (stage_q >= 4'd3) begin
          order[sort_out_tag[2:0]][index] <= sort_out[index*17 +: 4];
        end else if (index < (1 << stage_q)) begin
          for (int offset = 0; offset < 4; offset++) begin
            if (offset < (8 >> stage_q)) begin
              order[sort_out_tag[2:0] | 3'(offset)][index] <= sort_out[(offset * (1 << stage_q) + index)*17 +: 4];
            end
          end
        end
      end
    end

    // Hard decision of a repetition node without split
    if (repeat_decide) begin
      for (int slot = 0; slot < 8; slot++) begin
        decision[slot] <= (penalty[slot] < penalty_zero[slot]) ? lane_mask : 16'd0;
      end
    end

    if (state == PARITY_FIX) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (parity[slot]) begin
          decision[slot] <= decision[slot] ^ (16'd1 << position_first[slot]);
        end
      end
    end

    if (state == STEP_METRIC) begin
      for (int lane = 0; lane < 16; lane++) begin
        sort_keys_q[lane*17 +: 17] <= candidate_key[lane];
      end
      for (int slot = 0; slot < 8; slot++) begin
        flip[slot] <= flip_origin[origin[slot]];
      end
    end

    if (step_update) begin
      for (int slot = 0; slot < 8; slot++) begin
        logic [2:0] parent;
        parent = survivor_parent[slot];
        origin[slot] <= origin[parent];
        parity[slot] <= parity[parent] ^ survivor_bit[slot];
        if (type_q == TYPE_REP) begin
          decision[slot] <= survivor_bit[slot] ? lane_mask : 16'd0;
        end else begin
          decision[slot] <= decision[parent] ^ (survivor_bit[slot] ? flip[parent] : 16'd0);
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
      word[slot] = (type_q == TYPE_R0) ? 16'd0 : decision[slot];
      for (int half = 1; half < 16; half = half * 2) begin
        for (int lane = 0; lane < 16; lane++) begin
          if ((lane & half) == 0) begin
            word[slot][lane] = word[slot][lane] ^ word[slot][lane + half];
          end
        end
      end
    end
  end

  always_comb begin
    node_done       = state == FINISH;
    node_permute    = permuted;
    node_info_count = 5'd0;
    for (int slot = 0; slot < 8; slot++) begin
      node_origin[slot*3 +: 3]  = origin[slot];
      node_beta[slot*16 +: 16]  = (type_q == TYPE_R0) ? 16'd0 : decision[slot];
      node_info[slot*16 +: 16]  = 16'd0;
      case (type_q)
        TYPE_REP: node_info[slot*16 +: 16] = {15'd0, word[slot][4'((5'd1 << stage_q) - 5'd1)]};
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

endmodule
