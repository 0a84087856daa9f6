// ============================================================================
// cdec_paths.sv: path manager, partial sums, CRC and result
// ============================================================================

module cdec_paths #(
  parameter int PATH_ELEMENTS = 8
) (
  input  logic                       clk,
  input  logic                       reset,

  // Candidate
  input  logic                       decode_start,
  input  logic [3:0]                 code_n_log2,
  input  logic [11:0]                code_k,
  input  logic [15:0]                code_rnti,
  input  logic                       code_interleave,

  // LLR row pointers
  input  logic [3:0]                 pointer_stage,
  output logic [23:0]                row_pointer,
  input  logic                       pointer_write,
  input  logic [3:0]                 pointer_write_stage,

  // Partial sums for g
  input  logic                       psum_fetch,
  input  logic [3:0]                 psum_stage,
  input  logic [4:0]                 psum_octet,
  output logic [8*PATH_ELEMENTS-1:0] psum_bits,
  output logic                       psum_ready,

  // Path metrics
  output logic [95:0]                path_metric,
  output logic [7:0]                 path_active,
  input  logic                       metric_write,
  input  logic [95:0]                metric_next,
  input  logic [7:0]                 active_next,

  // Node result
  input  logic                       node_done,
  input  logic [9:0]                 node_position,
  input  logic [3:0]                 node_stage,
  input  logic                       node_permute,
  input  logic [23:0]                node_origin,
  input  logic [127:0]               node_beta,
  input  logic [127:0]               node_info,
  input  logic [4:0]                 node_info_count,
  output logic                       record_ready,

  // Result
  input  logic                       decode_finish,
  output logic                       result_pending,
  output logic                       result_ready,
  output logic                       result_crc_ok,
  input  logic                       result_release,
  input  logic                       res_rd_en,
  input  logic [5:0]                 res_rd_addr,
  output logic [31:0]                res_rd_data,

  // Partial-sum register file
  output logic                       psum_ram_ren,
  output logic [5:0]                 psum_ram_raddr,
  input  logic [63:0]                psum_ram_rd,
  output logic                       psum_ram_wen,
  output logic [5:0]                 psum_ram_waddr,
  output logic [63:0]                psum_ram_wd,
  output logic [63:0]                psum_ram_wmask,

  // Decision register file
  output logic                       decision_ram_ren,
  output logic [5:0]                 decision_ram_raddr,
  input  logic [63:0]                decision_ram_rd,
  output logic                       decision_ram_wen,
  output logic [5:0]                 decision_ram_waddr,
  output logic [63:0]                decision_ram_wd,
  output logic [63:0]                decision_ram_wmask
);

  // CRC24C generator without the x^24 term, and the register after 24 ones
  localparam logic [23:0] CRC_POLY  = 24'hB2B117;
  localparam logic [23:0] CRC_START = 24'h32E241;

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_RAM  = 2'd1;
  localparam logic [1:0] SOURCE_LOW  = 2'd2;
  localparam logic [1:0] SOURCE_TAIL = 2'd3;

  localparam logic [1:0] MODE_DATA  = 2'd0;
  localparam logic [1:0] MODE_ZERO  = 2'd1;
  localparam logic [1:0] MODE_ALIAS = 2'd2;

  // ---------------------------------------------------------------------------
  // Partial-sum helpers
  // ---------------------------------------------------------------------------

  // Rows of stages 0 to 4 packed at offsets 0, 1, 3, 7 and 15
  function automatic logic [15:0] low_row(input logic [30:0] low, input logic [3:0] stage);
    case (stage)
      4'd0:    return {15'd0, low[0]};
      4'd1:    return {14'd0, low[2:1]};
      4'd2:    return {12'd0, low[6:3]};
      4'd3:    return {8'd0, low[14:7]};
      default: return low[30:15];
    endcase
  endfunction

  function automatic logic [30:0] low_update(input logic [30:0] low, input logic [3:0] stage,
                                             input logic [15:0] row);
    logic [30:0] result;
    result = low;
    case (stage)
      4'd0:    result[0]     = row[0];
      4'd1:    result[2:1]   = row[1:0];
      4'd2:    result[6:3]   = row[3:0];
      4'd3:    result[14:7]  = row[7:0];
      default: result[30:15] = row;
    endcase
    return result;
  endfunction

  // Word w of a region holds octet w of the row of every slot, slot p in
  // byte p. An octet is half of a 16-bit chunk.
  function automatic logic [5:0] region_word(input logic [3:0] region, input logic [3:0] index,
                                             input logic half);
    logic [5:0] base;
    case (region)
      4'd5:    base = 6'd0;
      4'd6:    base = 6'd4;
      default: base = 6'd12;
    endcase
    return base + {1'b0, index, half};
  endfunction

  // Chunk j of the beta of the latest subtree at a stage is held in the rows of
  // the stages below it: chunks whose leading bits are ones move one stage down.
  function automatic logic [9:0] chunk_place(input logic [3:0] stage, input logic [3:0] chunk,
                                             input logic [3:0] tail_stage);
    logic [3:0] region;
    logic [3:0] index;
    logic       stop;
    logic [1:0] kind;
    region = stage - 4'd1;
    index  = chunk;
    stop   = 1'b0;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (4'(bit_index) + 4'd5 <= stage && !stop) begin
        if (index[bit_index]) begin
          region           = region - 4'd1;
          index[bit_index] = 1'b0;
        end else begin
          stop = 1'b1;
        end
      end
    end
    if (region >= 4'd5) begin
      kind = (region >= tail_stage) ? SOURCE_RAM : SOURCE_ZERO;
    end else if (region == 4'd4) begin
      kind = (tail_stage == 4'd4) ? SOURCE_LOW : SOURCE_ZERO;
    end else begin
      kind = (tail_stage == 4'd4) ? SOURCE_TAIL : SOURCE_ZERO;
    end
    return {kind, region, index};
  endfunction

  // A row in alias mode holds the beta of the subtree below it, so a chunk of
  // it is looked up again one level down.
  function automatic logic [9:0] chunk_source(input logic [3:0] stage, input logic [3:0] chunk,
                                              input logic [3:0] tail_stage, input logic [5:0] modes);
    logic [9:0] place;
    logic [1:0] mode;
    logic       found;
    place = chunk_place(stage, chunk, tail_stage);
    found = 1'b0;
    for (int level = 0; level < 3; level++) begin
      if (!found && place[9:8] == SOURCE_RAM) begin
        mode = modes[(place[7:4] - 4'd5)*2 +: 2];
        if (mode == MODE_ALIAS) begin
          place = chunk_place(place[7:4], place[3:0], tail_stage);
        end else begin
          found = 1'b1;
          if (mode == MODE_ZERO) begin
            place[9:8] = SOURCE_ZERO;
          end
        end
      end
    end
    return place;
  endfunction

  // Eight-way selects are written as AND-OR terms. An indexed select of an
  // odd-width array maps to a shifter and costs several times the logic.
  function automatic logic [7:0] word_byte(input logic [63:0] word, input logic [2:0] row);
    logic [7:0] result;
    result = 8'd0;
    for (int item = 0; item < 8; item++) begin
      result = result | (word[item*8 +: 8] & {8{row == 3'(item)}});
    end
    return result;
  endfunction

  function automatic logic [2:0] pick_pointer(input logic [7:0][2:0] values, input logic [2:0] index);
    logic [2:0] result;
    result = 3'd0;
    for (int item = 0; item < 8; item++) begin
      result = result | (values[item] & {3{index == 3'(item)}});
    end
    return result;
  endfunction

  function automatic logic [30:0] pick_low(input logic [7:0][30:0] values, input logic [2:0] index);
    logic [30:0] result;
    result = 31'd0;
    for (int item = 0; item < 8; item++) begin
      result = result | (values[item] & {31{index == 3'(item)}});
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Path state
  // ---------------------------------------------------------------------------

  logic [3:0]  n_q;

  logic [7:0][2:0]  row_ptr [1:8];
  logic [7:0][2:0]  sum_ptr [5:7];
  logic [5:0]       sum_mode;
  logic [11:0]      metric  [8];
  logic [7:0]       active;
  logic [7:0][30:0] low;
  logic [15:0]      tail    [8];
  logic [3:0]       tail_stage;
  logic [9:0]       info_total;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_out
    assign path_metric[slot*12 +: 12] = metric[slot];
  end
  assign path_active = active;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      row_pointer[slot*3 +: 3] = 3'(slot);
      for (int stage = 1; stage <= 8; stage++) begin
        if (pointer_stage == 4'(stage)) begin
          row_pointer[slot*3 +: 3] = row_ptr[stage][slot];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Node completion
  // ---------------------------------------------------------------------------

  // The node decoder holds its outputs from node_done until its next start,
  // and it starts only when record_ready is high.
  logic        complete;
  logic [9:0]  node_position_q;
  logic [2:0]  done_origin [8];
  logic [15:0] done_beta   [8];

  assign complete = node_done;

  for (genvar slot = 0; slot < 8; slot++) begin : g_done
    assign done_origin[slot] = node_origin[slot*3 +: 3];
    assign done_beta[slot]   = node_beta[slot*16 +: 16];
  end

  always_ff @(posedge clk) begin
    if (node_done) begin
      node_position_q <= node_position;
    end
  end

  // ---------------------------------------------------------------------------
  // Low partial sums of the completed node, after the survivor permutation
  // ---------------------------------------------------------------------------

  logic [30:0] low_source [8];
  logic [30:0] low_next   [8];
  logic [15:0] tail_next  [8];
  logic        chain_needed;
  logic [3:0]  chain_first;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [15:0] current;
      logic [15:0] mask;
      logic        stop;
      low_source[slot] = node_permute ? pick_low(low, done_origin[slot]) : low[slot];
      mask             = 16'd0;
      current          = (node_stage >= 4'd5) ? 16'd0 : done_beta[slot];
      stop             = node_stage >= 4'd5;
      low_next[slot]   = low_source[slot];
      tail_next[slot]  = tail[slot];
      for (int stage = 0; stage < 4; stage++) begin
        if (4'(stage) >= node_stage && !stop) begin
          mask = 16'((17'd1 << (1 << stage)) - 17'd1);
          if (node_position[stage]) begin
            current = ((low_row(low_source[slot], 4'(stage)) ^ current) & mask) | ((current & mask) << (1 << stage));
          end else begin
            low_next[slot] = low_update(low_next[slot], 4'(stage), current);
            stop           = 1'b1;
          end
        end
      end
      if (!stop) begin
        if (node_position[4]) begin
          low_next[slot]  = low_update(low_next[slot], 4'd4, low_row(low_source[slot], 4'd4) ^ current);
          tail_next[slot] = current;
        end else begin
          low_next[slot] = low_update(low_next[slot], 4'd4, current);
        end
      end
    end
  end

  // The register-file rows take an in-place update when the completed node
  // closes right children up to and beyond stage 5. The last node closes every
  // stage, and nothing reads its partial sums, so it takes none.
  always_comb begin
    logic closed;
    logic open_above;
    closed     = 1'b1;
    open_above = 1'b0;
    chain_first = (node_stage <= 4'd4) ? 4'd5 : node_stage + 4'd1;
    for (int stage = 0; stage < 10; stage++) begin
      if (4'(stage) >= node_stage && 4'(stage) < chain_first && !node_position[stage]) begin
        closed = 1'b0;
      end
      if (4'(stage) > chain_first && 4'(stage) < n_q && !node_position[stage]) begin
        open_above = 1'b1;
      end
    end
    chain_needed = closed && open_above && node_position[chain_first] && chain_first + 4'd1 < n_q;
  end

  // ---------------------------------------------------------------------------
  // In-place update of the partial-sum rows in the register file
  // ---------------------------------------------------------------------------

  // A row whose left subtree was all frozen is zero, so its update only marks
  // it as an alias of the rows below. A zero beta from the right needs no update.
  // An octet reads its target word, then its source word if the source is in
  // the register file, and is written in the cycle after its last read.
  logic        fetch1_valid;
  logic [3:0]  fetch1_stage;
  logic [4:0]  fetch1_octet;
  logic [9:4]  fetch1_source;
  logic        chain_busy;
  logic        chain_decide;
  logic [3:0]  chain_stage;
  logic [4:0]  chain_octet;
  logic        chain_read;
  logic [9:0]  chain_source;
  logic [4:0]  chain_octets;
  logic        chain_last_octet;
  logic        chain_continue;
  logic [1:0]  chain_mode;
  logic        chain_source_ram;
  logic        chain_last_read;

  logic        capture_valid;
  logic        capture_read;
  logic        capture_last;
  logic        capture_final;
  logic [3:0]  capture_stage;
  logic [4:0]  capture_octet;
  logic [9:4]  capture_source;
  logic [63:0] chain_target;
  logic [63:0] chain_value;
  logic        chain_write;

  assign chain_source     = chunk_source(chain_stage, chain_octet[4:1], tail_stage, sum_mode);
  assign chain_octets     = 5'((6'd1 << (chain_stage - 4'd3)) - 6'd1);
  assign chain_last_octet = chain_octet == chain_octets;
  assign chain_continue   = chain_stage + 4'd2 < n_q && node_position_q[chain_stage + 4'd1];
  assign chain_mode       = sum_mode[(chain_stage - 4'd5)*2 +: 2];
  assign chain_source_ram = chain_source[9:8] == SOURCE_RAM;
  assign chain_last_read  = chain_source_ram ? chain_read : !chain_read;
  assign chain_write      = capture_valid && capture_last;

  // Octet of a register-file word, a low row or the tail, shared by the
  // update and the fetch, which never overlap.
  logic [1:0] select_kind;
  logic [3:0] select_region;
  logic       select_half;
  logic [7:0] source_byte [8];

  always_comb begin
    select_kind   = capture_valid ? capture_source[9:8] : fetch1_source[9:8];
    select_region = capture_valid ? capture_source[7:4] : fetch1_source[7:4];
    select_half   = capture_valid ? capture_octet[0] : fetch1_octet[0];
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0]  pointer;
      logic [15:0] low_four;
      low_four = low_row(low[slot], 4'd4);
      case (select_region)
        4'd5:    pointer = sum_ptr[5][slot];
        4'd6:    pointer = sum_ptr[6][slot];
        default: pointer = sum_ptr[7][slot];
      endcase
      case (select_kind)
        SOURCE_RAM:  source_byte[slot] = word_byte(psum_ram_rd, pointer);
        SOURCE_LOW:  source_byte[slot] = select_half ? low_four[15:8] : low_four[7:0];
        SOURCE_TAIL: source_byte[slot] = select_half ? tail[slot][15:8] : tail[slot][7:0];
        default:     source_byte[slot] = 8'd0;
      endcase
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0] pointer;
      case (capture_stage)
        4'd5:    pointer = sum_ptr[5][slot];
        4'd6:    pointer = sum_ptr[6][slot];
        default: pointer = sum_ptr[7][slot];
      endcase
      chain_value[slot*8 +: 8] = word_byte(capture_read ? chain_target : psum_ram_rd, pointer) ^ source_byte[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_busy    <= 1'b0;
      chain_decide  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= chain_busy && !chain_decide;
      if (complete && chain_needed) begin
        chain_busy   <= 1'b1;
        chain_decide <= 1'b1;
        chain_stage  <= chain_first;
        chain_octet  <= 5'd0;
        chain_read   <= 1'b0;
      end else if (chain_busy && chain_decide) begin
        if (chain_mode == MODE_DATA && tail_stage < chain_stage) begin
          chain_decide <= 1'b0;
        end else if (chain_continue) begin
          chain_stage <= chain_stage + 4'd1;
        end else begin
          chain_busy <= 1'b0;
        end
      end else if (chain_busy) begin
        chain_read <= !chain_read;
        if (chain_last_read) begin
          chain_read <= 1'b0;
          if (chain_last_octet) begin
            chain_octet  <= 5'd0;
            chain_decide <= 1'b1;
            if (chain_continue) begin
              chain_stage <= chain_stage + 4'd1;
            end else begin
              chain_busy <= 1'b0;
            end
          end else begin
            chain_octet <= chain_octet + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_read   <= chain_read;
    capture_last   <= chain_last_read;
    capture_final  <= chain_last_read && chain_last_octet;
    capture_stage  <= chain_stage;
    capture_octet  <= chain_octet;
    capture_source <= chain_source[9:4];
    if (capture_valid && !capture_read) begin
      chain_target <= psum_ram_rd;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial sums for g, copied into the row of their own stage
  // ---------------------------------------------------------------------------

  // Octets of stages 0 to 4 come from flops one cycle after the request,
  // octets of the register file two cycles after it.
  logic        fetch2_copy;
  logic [3:0]  fetch2_stage;
  logic [4:0]  fetch2_octet;
  logic [9:0]  fetch0_source;
  logic        fetch0_low;

  assign fetch0_source = chunk_source(psum_stage, psum_octet[4:1], tail_stage, sum_mode);
  assign fetch0_low    = psum_fetch && psum_stage <= 4'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch1_valid <= 1'b0;
      fetch2_copy  <= 1'b0;
    end else begin
      fetch1_valid <= psum_fetch && psum_stage >= 4'd5;
      fetch2_copy  <= fetch1_valid && fetch1_stage + 4'd1 < n_q && tail_stage < fetch1_stage;
    end
  end

  always_ff @(posedge clk) begin
    fetch1_stage  <= psum_stage;
    fetch1_octet  <= psum_octet;
    fetch1_source <= fetch0_source[9:4];
    fetch2_stage  <= fetch1_stage;
    fetch2_octet  <= fetch1_octet;
    for (int slot = 0; slot < 8; slot++) begin
      logic [15:0] row;
      row = low_row(low[slot], psum_stage);
      if (fetch0_low) begin
        psum_bits[slot*8 +: 8] <= psum_octet[0] ? row[15:8] : row[7:0];
      end else if (fetch1_valid) begin
        psum_bits[slot*8 +: 8] <= source_byte[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partial-sum register file ports
  // ---------------------------------------------------------------------------

  logic fetch0_read;
  logic chain_reading;

  assign fetch0_read   = psum_fetch && psum_stage >= 4'd5 && fetch0_source[9:8] == SOURCE_RAM;
  assign chain_reading = chain_busy && !chain_decide;

  always_comb begin
    psum_ram_ren   = 1'b0;
    psum_ram_raddr = 6'd0;
    if (chain_reading) begin
      psum_ram_ren = 1'b1;
      if (chain_read) begin
        psum_ram_raddr = region_word(chain_source[7:4], chain_source[3:0], chain_octet[0]);
      end else begin
        psum_ram_raddr = region_word(chain_stage, chain_octet[4:1], chain_octet[0]);
      end
    end else if (fetch0_read) begin
      psum_ram_ren   = 1'b1;
      psum_ram_raddr = region_word(fetch0_source[7:4], fetch0_source[3:0], psum_octet[0]);
    end
  end

  always_comb begin
    psum_ram_wen   = 1'b0;
    psum_ram_waddr = 6'd0;
    psum_ram_wd    = 64'd0;
    psum_ram_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
    if (chain_write) begin
      psum_ram_wen   = 1'b1;
      psum_ram_waddr = region_word(capture_stage, capture_octet[4:1], capture_octet[0]);
      psum_ram_wd    = chain_value;
    end else if (fetch2_copy) begin
      psum_ram_wen   = 1'b1;
      psum_ram_waddr = region_word(fetch2_stage, fetch2_octet[4:1], fetch2_octet[0]);
      psum_ram_wd    = psum_bits;
    end
  end

  // A fetch requested while a node completes is made in the next cycle, after
  // the low rows and pointers have taken the node. Only an update chain must
  // go first.
  assign psum_ready = !(node_done && chain_needed) && !chain_busy && !capture_valid;

  // ---------------------------------------------------------------------------
  // Pointers, metrics and low partial sums
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (decode_start) begin
      n_q        <= code_n_log2;
      tail_stage <= 4'd4;
      sum_mode   <= {3{MODE_DATA}};
      for (int slot = 0; slot < 8; slot++) begin
        for (int stage = 1; stage <= 8; stage++) begin
          row_ptr[stage][slot] <= 3'(slot);
        end
        for (int stage = 5; stage <= 7; stage++) begin
          sum_ptr[stage][slot] <= 3'(slot);
        end
        metric[slot] <= 12'd0;
      end
      active <= 8'd1;
    end else begin
      if (metric_write) begin
        for (int slot = 0; slot < 8; slot++) begin
          metric[slot] <= metric_next[slot*12 +: 12];
        end
        active <= active_next;
      end

      if (pointer_write) begin
        for (int stage = 1; stage <= 8; stage++) begin
          if (pointer_write_stage == 4'(stage)) begin
            for (int slot = 0; slot < 8; slot++) begin
              row_ptr[stage][slot] <= 3'(slot);
            end
          end
        end
      end

      if (complete) begin
        tail_stage <= (node_stage <= 4'd4) ? 4'd4 : node_stage;
        for (int slot = 0; slot < 8; slot++) begin
          if (node_permute) begin
            for (int stage = 1; stage <= 8; stage++) begin
              row_ptr[stage][slot] <= pick_pointer(row_ptr[stage], done_origin[slot]);
            end
            for (int stage = 5; stage <= 7; stage++) begin
              sum_ptr[stage][slot] <= pick_pointer(sum_ptr[stage], done_origin[slot]);
            end
          end
          low[slot]  <= low_next[slot];
          tail[slot] <= tail_next[slot];
        end
      end

      // Row modes
      // Constant indices, because Yosys writes a variable part-select on the
      // left as a negative offset that Verilator reads as zero.
      for (int stage = 5; stage <= 7; stage++) begin
        if (chain_busy && chain_decide && chain_mode == MODE_ZERO && chain_stage == 4'(stage)) begin
          sum_mode[(stage - 5)*2 +: 2] <= MODE_ALIAS;
        end
        if (fetch1_valid && fetch1_stage + 4'd1 < n_q && fetch1_stage == 4'(stage)) begin
          sum_mode[(stage - 5)*2 +: 2] <= (tail_stage < fetch1_stage) ? MODE_DATA : MODE_ZERO;
        end
      end

      // Rows updated in place or copied now belong to their own path
      for (int stage = 5; stage <= 7; stage++) begin
        if (chain_write && capture_final && capture_stage == 4'(stage)
            || fetch2_copy && fetch2_stage == 4'(stage)) begin
          for (int slot = 0; slot < 8; slot++) begin
            sum_ptr[stage][slot] <= 3'(slot);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Information bits in the decision register file
  // ---------------------------------------------------------------------------

  // Word w holds bits 8w to 8w + 7 of every slot, slot p in byte p. The bits
  // of a node are copied when its record starts, so the next node can start
  // while they are written. A permuting node then sweeps the older words
  // through its origins, writing only the bits below its own.
  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_BITS,
    RECORD_SWEEP
  } record_t;

  record_t      record_state;
  logic         result_owner;
  logic         final_record;
  logic         record_pending;
  logic         record_take;
  logic [127:0] record_info;
  logic [2:0]   record_origin [8];
  logic         record_permute;
  logic [4:0]   record_count;
  logic [9:0]   record_base;
  logic [1:0]   bits_beat;
  logic [1:0]   bits_words;
  logic [5:0]   sweep_address;
  logic [5:0]   sweep_last;
  logic         sweep_write;
  logic [5:0]   sweep_write_address;
  logic [23:0]  bits_valid;
  logic [63:0]  bits_data;
  logic [63:0]  bits_mask;
  logic [63:0]  sweep_data;
  logic [63:0]  sweep_mask;

  assign sweep_last  = 6'((record_base - 10'd1) >> 3);
  assign bits_words  = 2'((5'(record_base[2:0]) + record_count - 5'd1) >> 3);
  assign record_take = record_pending && record_state == RECORD_IDLE && !sweep_write && !result_owner;

  // The last record of a candidate may still wait for a sweep when the
  // candidate finishes. The next candidate starts once it has been taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      final_record <= 1'b0;
    end else if (decode_finish) begin
      final_record <= record_pending && !record_take;
    end else if (record_take) begin
      final_record <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_pending <= 1'b0;
    end else if (node_done) begin
      record_pending <= 1'b1;
    end else if (record_take) begin
      record_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      record_info    <= node_info;
      record_count   <= node_info_count;
      record_base    <= info_total;
      record_permute <= node_permute;
      for (int slot = 0; slot < 8; slot++) begin
        record_origin[slot] <= node_origin[slot*3 +: 3];
      end
    end
  end

  always_comb begin
    bits_valid = 24'(((25'd1 << record_count) - 25'd1) << record_base[2:0]);
    for (int slot = 0; slot < 8; slot++) begin
      logic [23:0] shifted;
      shifted                 = 24'({8'd0, record_info[slot*16 +: 16]} << record_base[2:0]);
      bits_data[slot*8 +: 8]  = shifted[bits_beat*8 +: 8];
      bits_mask[slot*8 +: 8]  = bits_valid[bits_beat*8 +: 8];
      sweep_data[slot*8 +: 8] = word_byte(decision_ram_rd, record_origin[slot]);
      if (sweep_write_address == sweep_last && record_base[2:0] != 3'd0) begin
        sweep_mask[slot*8 +: 8] = 8'((9'd1 << record_base[2:0]) - 9'd1);
      end else begin
        sweep_mask[slot*8 +: 8] = 8'hFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_state <= RECORD_IDLE;
      sweep_write  <= 1'b0;
    end else begin
      sweep_write <= 1'b0;
      case (record_state)
        RECORD_IDLE: begin
          bits_beat     <= 2'd0;
          sweep_address <= 6'd0;
          if (record_take) begin
            if (node_info_count != 5'd0) begin
              record_state <= RECORD_BITS;
            end else if (node_permute && info_total != 10'd0) begin
              record_state <= RECORD_SWEEP;
            end
          end
        end
        RECORD_BITS: begin
          bits_beat <= bits_beat + 2'd1;
          if (bits_beat == bits_words && record_permute && record_base != 10'd0) begin
            record_state <= RECORD_SWEEP;
          end else if (bits_beat == bits_words) begin
            record_state <= RECORD_IDLE;
          end
        end
        default: begin
          sweep_write         <= 1'b1;
          sweep_write_address <= sweep_address;
          sweep_address       <= sweep_address + 6'd1;
          if (sweep_address == sweep_last) begin
            record_state <= RECORD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decode_start) begin
      info_total <= 10'd0;
    end else if (record_take) begin
      info_total <= info_total + 10'(node_info_count);
    end
  end

  assign record_ready = !record_pending && !node_done;

  // ---------------------------------------------------------------------------
  // Result copy of the candidate
  // ---------------------------------------------------------------------------

  // The result keeps its own copy of the code and of the final metrics, so
  // the next candidate can start while it is selected. The next candidate
  // records no bits until the output unit has read the payload.
  logic        interleave_q;
  logic [11:0] final_k;
  logic [15:0] final_rnti;
  logic [11:0] final_metric [8];
  logic [7:0]  final_active;
  logic        final_interleave;
  logic [7:0]  final_offset;

  always_ff @(posedge clk) begin
    if (decode_start) begin
      interleave_q <= code_interleave;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_finish) begin
      final_k          <= code_k;
      final_rnti       <= code_rnti;
      final_active     <= active;
      final_interleave <= interleave_q && code_k <= 12'd164;
      final_offset     <= 8'(12'd164 - code_k);
      for (int slot = 0; slot < 8; slot++) begin
        final_metric[slot] <= metric[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // De-interleave pass
  // ---------------------------------------------------------------------------

  // Pattern of TS 38.212, Table 5.3.1.1-1, eight entries a row. The rows and
  // their entries are written in table order from the top bits down, so row
  // r starts at bit 64 (20 - r) and holds entry e in its byte 7 - e.
  typedef logic [7:0][7:0] pattern_row_t;

  localparam logic [1343:0] PATTERN = {
    {8'd0,   8'd2,   8'd4,   8'd7,   8'd9,   8'd14,  8'd19,  8'd20},
    {8'd24,  8'd25,  8'd26,  8'd28,  8'd31,  8'd34,  8'd42,  8'd45},
    {8'd49,  8'd50,  8'd51,  8'd53,  8'd54,  8'd56,  8'd58,  8'd59},
    {8'd61,  8'd62,  8'd65,  8'd66,  8'd67,  8'd69,  8'd70,  8'd71},
    {8'd72,  8'd76,  8'd77,  8'd81,  8'd82,  8'd83,  8'd87,  8'd88},
    {8'd89,  8'd91,  8'd93,  8'd95,  8'd98,  8'd101, 8'd104, 8'd106},
    {8'd108, 8'd110, 8'd111, 8'd113, 8'd115, 8'd118, 8'd119, 8'd120},
    {8'd122, 8'd123, 8'd126, 8'd127, 8'd129, 8'd132, 8'd134, 8'd138},
    {8'd139, 8'd140, 8'd1,   8'd3,   8'd5,   8'd8,   8'd10,  8'd15},
    {8'd21,  8'd27,  8'd29,  8'd32,  8'd35,  8'd43,  8'd46,  8'd52},
    {8'd55,  8'd57,  8'd60,  8'd63,  8'd68,  8'd73,  8'd78,  8'd84},
    {8'd90,  8'd92,  8'd94,  8'd96,  8'd99,  8'd102, 8'd105, 8'd107},
    {8'd109, 8'd112, 8'd114, 8'd116, 8'd121, 8'd124, 8'd128, 8'd130},
    {8'd133, 8'd135, 8'd141, 8'd6,   8'd11,  8'd16,  8'd22,  8'd30},
    {8'd33,  8'd36,  8'd44,  8'd47,  8'd64,  8'd74,  8'd79,  8'd85},
    {8'd97,  8'd100, 8'd103, 8'd117, 8'd125, 8'd131, 8'd136, 8'd142},
    {8'd12,  8'd17,  8'd23,  8'd37,  8'd48,  8'd75,  8'd80,  8'd86},
    {8'd137, 8'd143, 8'd13,  8'd18,  8'd38,  8'd144, 8'd39,  8'd145},
    {8'd40,  8'd146, 8'd41,  8'd147, 8'd148, 8'd149, 8'd150, 8'd151},
    {8'd152, 8'd153, 8'd154, 8'd155, 8'd156, 8'd157, 8'd158, 8'd159},
    {8'd160, 8'd161, 8'd162, 8'd163, 8'd0,   8'd0,   8'd0,   8'd0}
  };

  // Bit k of the decoding order moves to bit Pi(k) of words 32 up, all slots
  // at once through the write mask. The walk takes one pattern entry of at
  // least 164 - K a cycle and leaves a row when it has no more of them, so
  // skipped entries cost no cycle of their own. The zeros that pad row 20
  // are never taken, because at K = 164 the walk ends at entry 163.
  logic [4:0]   permute_row;
  logic [7:0]   permute_taken;
  logic [7:0]   permute_count;
  pattern_row_t permute_values;
  logic [7:0]   permute_open;
  logic [7:0]   permute_pick;
  logic [7:0]   permute_value;
  logic         permute_active;
  logic         permute_emit;
  logic         permute_write;
  logic [2:0]   permute_bit;
  logic [7:0]   permute_entry;
  logic [7:0]   permute_target;
  logic [63:0]  permute_data;
  logic [63:0]  permute_mask;

  always_comb begin
    permute_values = PATTERN[{5'd20 - permute_row, 6'd0} +: 64];
    permute_value  = 8'd0;
    for (int entry = 0; entry < 8; entry++) begin
      permute_open[entry] = !permute_taken[entry] && permute_values[7 - entry] >= final_offset;
    end
    permute_pick = permute_open & (~permute_open + 8'd1);
    for (int entry = 0; entry < 8; entry++) begin
      permute_value = permute_value | (permute_values[7 - entry] & {8{permute_pick[entry]}});
    end
  end

  assign permute_emit = permute_active && permute_open != 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      permute_write <= 1'b0;
    end else begin
      permute_write <= permute_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!permute_active) begin
      permute_row   <= 5'd0;
      permute_taken <= 8'd0;
    end else if ((permute_open & ~permute_pick) == 8'd0) begin
      permute_row   <= permute_row + 5'd1;
      permute_taken <= 8'd0;
    end else begin
      permute_taken <= permute_taken | permute_pick;
    end
    if (decode_finish) begin
      permute_count <= 8'd0;
    end else if (permute_emit) begin
      permute_count <= permute_count + 8'd1;
    end
    permute_bit   <= permute_count[2:0];
    permute_entry <= permute_value;
  end

  // The write data carries the bit in every position, and the mask picks one.
  assign permute_target = permute_entry - final_offset;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      permute_data[slot*8 +: 8] = {8{decision_ram_rd[{3'(slot), permute_bit}]}};
      permute_mask[slot*8 +: 8] = 8'd1 << permute_target[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // CRC of every slot over the finished words
  // ---------------------------------------------------------------------------

  // Bits past K in the last word enter as zeros, which keeps a zero register
  // zero and a nonzero one nonzero, since the generator has a constant term.
  logic [23:0] crc [8];
  logic        check_read;
  logic [5:0]  crc_word;
  logic [7:0]  crc_valid;
  logic [7:0]  crc_rnti;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic [11:0] position;
      logic [11:0] distance;
      position         = {3'd0, crc_word, 3'(index)};
      distance         = final_k - 12'd1 - position;
      crc_valid[index] = position < final_k;
      crc_rnti[index]  = crc_valid[index] && distance < 12'd16 && final_rnti[distance[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (decode_finish) begin
      for (int slot = 0; slot < 8; slot++) begin
        crc[slot] <= CRC_START;
      end
    end else if (check_read) begin
      for (int slot = 0; slot < 8; slot++) begin
        logic [23:0] register;
        logic [7:0]  data;
        register = crc[slot];
        data     = (decision_ram_rd[slot*8 +: 8] & crc_valid) ^ crc_rnti;
        for (int index = 0; index < 8; index++) begin
          register = {register[22:0], 1'b0} ^ ((register[23] ^ data[index]) ? CRC_POLY : 24'd0);
        end
        crc[slot] <= register;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result select and payload assembly
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    RESULT_IDLE,
    RESULT_WAIT,
    RESULT_PERMUTE,
    RESULT_CHECK,
    RESULT_SCAN,
    RESULT_ASSEMBLE,
    RESULT_DONE
  } result_t;

  result_t     result_state;
  logic [5:0]  check_address;
  logic [5:0]  check_last;
  logic [2:0]  scan_slot;
  logic        best_found;
  logic        best_pass;
  logic [11:0] best_metric;
  logic [2:0]  best_slot;
  logic [5:0]  assemble_address;
  logic [5:0]  assemble_last;
  logic        assemble_capture;
  logic [5:0]  assemble_capture_address;
  logic [11:0] payload_length;
  logic        scan_pass;
  logic        scan_better;
  logic [23:0] scan_crc;
  logic [11:0] scan_metric;
  logic [7:0]  assemble_byte;
  logic [63:0] assemble_data;
  logic [63:0] assemble_mask;
  logic        records_done;

  assign payload_length = final_k - 12'd24;
  assign assemble_last  = 6'((payload_length - 12'd1) >> 3);
  assign check_last     = 6'((final_k - 12'd1) >> 3);
  assign records_done   = !final_record && record_state == RECORD_IDLE && !sweep_write;

  always_comb begin
    scan_crc    = 24'd0;
    scan_metric = 12'd0;
    for (int slot = 0; slot < 8; slot++) begin
      if (scan_slot == 3'(slot)) begin
        scan_crc    = crc[slot];
        scan_metric = final_metric[slot];
      end
    end
  end

  assign scan_pass   = scan_crc == 24'd0;
  assign scan_better = !best_found || (!best_pass && scan_pass)
                       || (best_pass == scan_pass && scan_metric < best_metric);

  // Byte a of the chosen slot goes to byte a mod 8 of word a / 8, which has
  // been read already. The first byte of a word clears the rest of it, so
  // the bits past the payload read as zero.
  always_comb begin
    logic [11:0] first;
    first = {3'd0, assemble_capture_address, 3'd0};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      assemble_byte[bit_index] = decision_ram_rd[best_slot*8 + bit_index] && first + 12'(bit_index) < payload_length;
    end
    for (int index = 0; index < 8; index++) begin
      assemble_data[index*8 +: 8] = assemble_byte;
      assemble_mask[index*8 +: 8] = (assemble_capture_address[2:0] == 3'd0 || assemble_capture_address[2:0] == 3'(index))
                                    ? 8'hFF : 8'h00;
      if (assemble_capture_address[2:0] != 3'(index)) begin
        assemble_data[index*8 +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_state     <= RESULT_IDLE;
      assemble_capture <= 1'b0;
      check_read       <= 1'b0;
    end else begin
      assemble_capture <= 1'b0;
      check_read       <= 1'b0;
      case (result_state)
        RESULT_IDLE: begin
          if (decode_finish) begin
            result_state <= RESULT_WAIT;
          end
        end
        RESULT_WAIT: begin
          check_address <= 6'd0;
          if (records_done && final_interleave) begin
            result_state <= RESULT_PERMUTE;
          end else if (records_done) begin
            result_state <= RESULT_CHECK;
          end
        end

        // The pass is left in the cycle that writes its last bit, so the
        // check reads every word after its last write.
        RESULT_PERMUTE: begin
          if (permute_count == final_k[7:0]) begin
            result_state <= RESULT_CHECK;
          end
        end
        RESULT_CHECK: begin
          check_read    <= 1'b1;
          crc_word      <= check_address;
          check_address <= check_address + 6'd1;
          scan_slot     <= 3'd0;
          best_found    <= 1'b0;
          if (check_address == check_last) begin
            result_state <= RESULT_SCAN;
          end
        end
        RESULT_SCAN: begin
          if (!check_read) begin
            if (final_active[scan_slot] && scan_better) begin
              best_found  <= 1'b1;
              best_pass   <= scan_pass;
              best_metric <= scan_metric;
              best_slot   <= scan_slot;
            end
            scan_slot <= scan_slot + 3'd1;
            if (scan_slot == 3'd7) begin
              result_state     <= RESULT_ASSEMBLE;
              assemble_address <= 6'd0;
            end
          end
        end
        RESULT_ASSEMBLE: begin
          if (assemble_address <= assemble_last) begin
            assemble_capture         <= 1'b1;
            assemble_capture_address <= assemble_address;
            assemble_address         <= assemble_address + 6'd1;
          end else if (!assemble_capture) begin
            result_state <= RESULT_DONE;
          end
        end
        RESULT_DONE: begin
          if (result_release) begin
            result_state <= RESULT_IDLE;
          end
        end
        default: result_state <= RESULT_IDLE;
      endcase
    end
  end

  assign permute_active = result_state == RESULT_PERMUTE && permute_count != final_k[7:0];
  assign result_pending = decode_finish || result_state == RESULT_WAIT && final_record;
  assign result_owner   = result_state != RESULT_IDLE && !(result_state == RESULT_WAIT && final_record);
  assign result_ready   = result_state == RESULT_DONE;
  assign result_crc_ok  = best_pass;

  // ---------------------------------------------------------------------------
  // Decision register file ports
  // ---------------------------------------------------------------------------

  // A de-interleaved result is checked and assembled in words 32 up.
  logic [5:0] result_base;
  logic       res_half;
  logic       res_read;

  assign result_base = {final_interleave, 5'd0};

  always_comb begin
    decision_ram_ren   = 1'b0;
    decision_ram_raddr = 6'd0;
    if (res_rd_en) begin
      decision_ram_ren   = 1'b1;
      decision_ram_raddr = {1'b0, res_rd_addr[5:1]} | result_base;
    end else if (record_state == RECORD_SWEEP) begin
      decision_ram_ren   = 1'b1;
      decision_ram_raddr = sweep_address;
    end else if (result_state == RESULT_PERMUTE) begin
      decision_ram_ren   = 1'b1;
      decision_ram_raddr = {1'b0, permute_count[7:3]};
    end else if (result_state == RESULT_CHECK) begin
      decision_ram_ren   = 1'b1;
      decision_ram_raddr = check_address | result_base;
    end else if (result_state == RESULT_ASSEMBLE && assemble_address <= assemble_last) begin
      decision_ram_ren   = 1'b1;
      decision_ram_raddr = assemble_address | result_base;
    end
  end

  always_comb begin
    decision_ram_wen   = 1'b0;
    decision_ram_waddr = 6'd0;
    decision_ram_wd    = 64'd0;
    decision_ram_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
    if (record_state == RECORD_BITS) begin
      decision_ram_wen   = bits_mask != 64'd0;
      decision_ram_waddr = 6'(record_base >> 3) + 6'(bits_beat);
      decision_ram_wd    = bits_data;
      decision_ram_wmask = bits_mask;
    end else if (sweep_write) begin
      decision_ram_wen   = 1'b1;
      decision_ram_waddr = sweep_write_address;
      decision_ram_wd    = sweep_data;
      decision_ram_wmask = sweep_mask;
    end else if (permute_write) begin
      decision_ram_wen   = 1'b1;
      decision_ram_waddr = {1'b1, permute_target[7:3]};
      decision_ram_wd    = permute_data;
      decision_ram_wmask = permute_mask;
    end else if (assemble_capture) begin
      decision_ram_wen   = 1'b1;
      decision_ram_waddr = 6'(assemble_capture_address >> 3) | result_base;
      decision_ram_wd    = assemble_data;
      decision_ram_wmask = assemble_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_read <= 1'b0;
    end else begin
      res_read <= res_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    res_half <= res_rd_addr[0];
    if (res_read) begin
      res_rd_data <= res_half ? decision_ram_rd[63:32] : decision_ram_rd[31:0];
    end
  end

endmodule
