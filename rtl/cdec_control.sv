// ============================================================================
// cdec_control.sv: node schedule walk, stage sequencing, mode control
// ============================================================================

module cdec_control (
  input  logic        clk,
  input  logic        reset,

  // Head block from the input buffer
  input  logic        blk_valid,
  input  logic [1:0]  blk_code,
  input  logic [1:0]  blk_slot,
  input  logic [3:0]  blk_tag,
  input  logic [11:0] blk_k,
  input  logic [3:0]  blk_n_log2,
  input  logic [15:0] blk_rnti,
  input  logic        blk_error,
  input  logic [1:0]  blk_error_code,
  output logic        blk_release,

  // Schedule RAM read
  output logic [7:0]  sched_addr,
  output logic        sched_ce,
  input  logic [31:0] sched_rd,

  // Polar channel read
  output logic        pch_rd_en,
  output logic [4:0]  pch_rd_group,

  // LLR RAMs, same address on all four
  output logic [5:0]  llr_ram_addr,
  output logic        llr_ram_ce,
  output logic        llr_ram_we,

  // Crossbar and array
  output logic [15:0] crossbar_source,
  output logic [1:0]  array_op,
  output logic [7:0]  array_g_step,
  output logic [7:0]  array_polar_mode,
  output logic [7:0]  array_turbo_mode,
  output logic [4:0]  array_stage_write,
  output logic [15:0] array_stage_read,

  // Path manager
  output logic        decode_start,
  output logic [3:0]  code_n_log2,
  output logic [11:0] code_k,
  output logic [15:0] code_rnti,
  output logic [3:0]  pointer_stage,
  output logic        pointer_write,
  output logic [3:0]  pointer_write_stage,
  output logic        psum_fetch,
  output logic [3:0]  psum_stage,
  output logic [4:0]  psum_octet,
  input  logic        psum_ready,
  input  logic        record_ready,
  output logic        decode_finish,
  input  logic        result_pending,
  input  logic        result_ready,
  input  logic        result_crc_ok,
  output logic        result_release,

  // Node decoder
  output logic        node_start,
  output logic        node_accumulate,
  output logic        node_last,
  output logic [1:0]  node_type,
  output logic [3:0]  node_stage,
  output logic [3:0]  node_stage_early,
  output logic [2:0]  node_split,
  output logic [9:0]  node_position,
  input  logic        node_ending,
  input  logic        node_done,

  // Turbo engine
  output logic        turbo_start,
  input  logic        turbo_done,
  input  logic        turbo_crc_ok,
  input  logic [3:0]  turbo_iterations,

  // Result descriptor to the output unit
  output logic        res_valid,
  input  logic        res_ready,
  output logic [1:0]  res_code,
  output logic [3:0]  res_tag,
  output logic [11:0] res_k,
  output logic        res_crc_ok,
  output logic        res_error,
  output logic [1:0]  res_error_code,
  output logic [3:0]  res_iterations,
  input  logic        res_done,
  input  logic        output_busy,
  output logic        result_held,

  // Mode and clock enables
  output logic        polar_mode,
  output logic        turbo_mode,
  output logic [3:0]  llr_turbo_mode,
  output logic        polar_clock_enable,
  output logic        turbo_clock_enable
);

  localparam logic [1:0] CODE_POLAR = 2'd0;
  localparam logic [1:0] TYPE_R0    = 2'd0;

  localparam logic [1:0] OP_HOLD = 2'd0;
  localparam logic [1:0] OP_F    = 2'd2;
  localparam logic [1:0] OP_G    = 2'd3;

  localparam logic [4:0] BANK_LOW   = 5'b00001;
  localparam logic [4:0] BANK_HIGH  = 5'b00010;
  localparam logic [4:0] BANK_EIGHT = 5'b00100;
  localparam logic [4:0] BANK_FOUR  = 5'b01000;
  localparam logic [4:0] BANK_TWO   = 5'b10000;

  localparam logic [1:0] CROSSBAR_RAM     = 2'd0;
  localparam logic [1:0] CROSSBAR_STAGE   = 2'd1;
  localparam logic [1:0] CROSSBAR_CHANNEL = 2'd2;

  typedef enum logic [1:0] {
    STEP_ROOT,
    STEP_RAM,
    STEP_CROSSBAR
  } step_t;

  typedef enum logic [3:0] {
    IDLE,
    POLAR_PREPARE,
    POLAR_SCHEDULE,
    STEP,
    NODE_BEGIN,
    NODE_WAIT,
    POLAR_FINISH,
    TURBO_PREPARE,
    TURBO_WAIT,
    BLOCK_RESULT,
    RELEASE
  } state_t;

  typedef enum logic [1:0] {
    RESULT_IDLE,
    RESULT_SELECT,
    RESULT_OFFER,
    RESULT_DRAIN
  } result_t;

  state_t  state;
  result_t result_state;
  logic    hand_polar;
  logic    hand_error;
  logic    hand_turbo;

  // ---------------------------------------------------------------------------
  // Block descriptor
  // ---------------------------------------------------------------------------

  logic [1:0]  code_q;
  logic [3:0]  tag_q;
  logic [11:0] k_q;
  logic [3:0]  n_q;
  logic [1:0]  slot_q;
  logic [15:0] rnti_q;
  logic [1:0]  error_code_q;

  always_ff @(posedge clk) begin
    if (state == IDLE && blk_valid) begin
      code_q       <= blk_code;
      tag_q        <= blk_tag;
      k_q          <= blk_k;
      n_q          <= blk_n_log2;
      slot_q       <= blk_slot;
      rnti_q       <= blk_rnti;
      error_code_q <= blk_error_code;
    end
  end

  assign code_n_log2 = n_q;
  assign code_k      = k_q;
  assign code_rnti   = rnti_q;

  // ---------------------------------------------------------------------------
  // Result descriptor
  // ---------------------------------------------------------------------------

  // A polar block hands its result over when its last node is done, so the
  // next candidate decodes while the result is selected and sent. Error and
  // turbo blocks hand theirs over when they reach the result stage.
  logic [1:0]  result_code_q;
  logic [3:0]  result_tag_q;
  logic [11:0] result_k_q;
  logic        result_crc_ok_q;
  logic        result_error_q;
  logic [1:0]  result_error_code_q;
  logic [3:0]  result_iterations_q;

  always_ff @(posedge clk) begin
    if (hand_error) begin
      result_code_q       <= blk_code;
      result_tag_q        <= blk_tag;
      result_k_q          <= blk_k;
      result_crc_ok_q     <= 1'b0;
      result_error_q      <= 1'b1;
      result_error_code_q <= blk_error_code;
      result_iterations_q <= 4'd0;
    end else if (hand_polar || hand_turbo) begin
      result_code_q       <= code_q;
      result_tag_q        <= tag_q;
      result_k_q          <= k_q;
      result_crc_ok_q     <= hand_turbo && turbo_crc_ok;
      result_error_q      <= 1'b0;
      result_error_code_q <= error_code_q;
      result_iterations_q <= hand_turbo ? turbo_iterations : 4'd0;
    end else if (result_state == RESULT_SELECT && result_ready) begin
      result_crc_ok_q <= result_crc_ok;
    end
  end

  assign res_code       = result_code_q;
  assign res_tag        = result_tag_q;
  assign res_k          = result_k_q;
  assign res_crc_ok     = result_crc_ok_q;
  assign res_error      = result_error_q;
  assign res_error_code = result_error_code_q;
  assign res_iterations = result_iterations_q;

  // ---------------------------------------------------------------------------
  // Schedule entries, one word ahead
  // ---------------------------------------------------------------------------

  logic [31:0] word_q;
  logic [31:0] next_q;
  logic        entry_half;
  logic [5:0]  word_address;
  logic        sched_pending;
  logic        sched_to_word;
  logic [15:0] entry;
  logic        advance;
  logic [6:0]  entry_count;

  logic [15:0] next_entry;

  assign entry      = entry_half ? word_q[31:16] : word_q[15:0];
  assign next_entry = entry_half ? next_q[15:0] : word_q[31:16];

  always_comb begin
    sched_ce   = 1'b0;
    sched_addr = {slot_q, word_address};
    if (state == POLAR_PREPARE || state == POLAR_SCHEDULE && !sched_pending) begin
      sched_ce = 1'b1;
    end else if (advance && entry_half) begin
      sched_ce = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_pending <= 1'b0;
    end else begin
      sched_pending <= sched_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      word_address  <= 6'd0;
      entry_half    <= 1'b0;
      sched_to_word <= 1'b1;
    end else begin
      if (sched_ce) begin
        word_address <= word_address + 6'd1;
      end
      if (sched_pending) begin
        if (sched_to_word) begin
          word_q        <= sched_rd;
          sched_to_word <= 1'b0;
        end else begin
          next_q <= sched_rd;
        end
      end
      if (advance) begin
        entry_half <= !entry_half;
        if (entry_half) begin
          word_q <= next_q;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tree position
  // ---------------------------------------------------------------------------

  logic [3:0]  started_stage;
  logic [9:0]  started_position;
  logic [1:0]  type_q;
  logic [3:0]  stage_q;
  logic [2:0]  split_q;
  logic        last_q;
  logic [9:0]  position;
  logic [9:0]  next_position;
  logic [3:0]  common_stage;
  logic [3:0]  limit_stage;
  logic        big_zero;

  // Highest bit that changes when the position moves past the node
  assign next_position = position + (10'd1 << stage_q);

  always_comb begin
    common_stage = 4'd0;
    for (int stage = 0; stage < 10; stage++) begin
      if ((position[stage] ^ next_position[stage]) == 1'b1) begin
        common_stage = 4'(stage);
      end
    end
  end

  // Stage limit of the next entry, the largest node that fits at the next
  // position and inside the code. A larger entry is cut down to it, so that
  // the descent always ends at a leaf that starts the node decoder. The limit
  // lags position and stage_q by a cycle, which is safe because they are set
  // at least three cycles before the next entry is taken.
  always_ff @(posedge clk) begin
    limit_stage <= (common_stage < n_q) ? common_stage : n_q - 4'd1;
  end

  function automatic logic [3:0] fit_stage(input logic [3:0] stage, input logic [3:0] limit);
    return (stage > limit) ? limit : stage;
  endfunction

  assign big_zero         = type_q == TYPE_R0 && stage_q >= 4'd5;
  assign node_type        = type_q;
  assign node_stage       = started_stage;
  assign node_stage_early = stage_q;
  assign node_split       = split_q;
  assign node_position    = started_position;

  // ---------------------------------------------------------------------------
  // Step sequencing
  // ---------------------------------------------------------------------------

  logic [3:0] parent;
  logic [3:0] child;
  logic       step_g;
  step_t      step_kind;
  logic [6:0] beat;
  logic [4:0] chunk;
  logic [1:0] phase;
  logic [5:0] step_last_beat;
  logic [1:0] step_last_phase;
  logic       step_end;
  logic       step_go;
  logic       step_ready;
  logic       step_leaf;
  logic       step_write;
  logic [4:0] chunk_count;
  logic [5:0] group_count;

  assign child       = parent - 4'd1;
  assign step_leaf   = child == stage_q;
  assign step_write  = child >= 4'd5 && !step_leaf;
  assign chunk_count = 5'(6'd1 << (child - 4'd4));
  assign group_count = 6'(7'd1 << (child - 4'd3));

  always_comb begin
    if (parent == n_q) begin
      step_kind = STEP_ROOT;
    end else if (parent >= 4'd5) begin
      step_kind = STEP_RAM;
    end else begin
      step_kind = STEP_CROSSBAR;
    end
  end

  always_comb begin
    case (step_kind)
      STEP_ROOT: step_last_beat = group_count + 6'd3;
      STEP_RAM:  step_last_beat = 6'd0;
      default:   step_last_beat = 6'd1;
    endcase
    if (step_write) begin
      step_last_phase = 2'd2;
    end else if (step_leaf && big_zero) begin
      step_last_phase = 2'd1;
    end else begin
      step_last_phase = 2'd0;
    end
    if (step_kind == STEP_RAM) begin
      step_end = chunk == chunk_count && phase == step_last_phase;
    end else begin
      step_end = beat[5:0] == step_last_beat;
    end
  end

  function automatic logic [5:0] row_base(input logic [3:0] stage);
    case (stage)
      4'd8:    return 6'd0;
      4'd7:    return 6'd16;
      4'd6:    return 6'd24;
      default: return 6'd28;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Commands of the current beat, registered on their way out
  // ---------------------------------------------------------------------------

  logic       next_pch_rd_en;
  logic [4:0] next_pch_rd_group;
  logic [5:0] next_llr_ram_addr;
  logic       next_llr_ram_ce;
  logic       next_llr_ram_we;
  logic [1:0] next_crossbar_source;
  logic [3:0] next_pointer_stage;
  logic [1:0] next_array_op;
  logic [4:0] next_array_stage_write;
  logic [1:0] next_array_stage_read;
  logic       next_psum_fetch;
  logic [3:0] next_psum_stage;
  logic [4:0] next_psum_octet;
  logic       next_node_start;
  logic       next_node_accumulate;
  logic       next_node_last;
  logic       next_pointer_write;

  // Octet b of a root step is group b/2 for even b and group G/2 + b/2 for
  // odd b, so two successive octets form one pair word of the child row.
  function automatic logic [4:0] pair_octet(input logic [6:0] index, input logic [5:0] count);
    return 5'(index[5:1]) + (index[0] ? 5'(count >> 1) : 5'd0);
  endfunction

  always_comb begin
    logic [4:0] register_write;
    logic [6:0] fetch_index;
    logic [5:0] done_chunk;
    logic [6:0] op_index;

    case (child)
      4'd3:    register_write = BANK_EIGHT;
      4'd2:    register_write = BANK_FOUR;
      4'd1:    register_write = BANK_TWO;
      default: register_write = 5'b00000;
    endcase

    // Outside a step the array shows the stage row of the current node, for
    // the order sorts that the node decoder takes through the crossbar.
    next_pch_rd_en         = 1'b0;
    next_pch_rd_group      = 5'd0;
    next_llr_ram_addr      = 6'd0;
    next_llr_ram_ce        = 1'b0;
    next_llr_ram_we        = 1'b0;
    next_crossbar_source   = CROSSBAR_RAM;
    next_pointer_stage     = parent;
    next_array_op          = OP_HOLD;
    next_array_stage_write = 5'd0;
    next_array_stage_read  = (state == STEP) ? 2'(parent - 4'd1) : 2'(stage_q - 4'd1);
    next_psum_fetch        = 1'b0;
    next_psum_stage        = child;
    next_psum_octet        = 5'd0;
    next_node_start        = 1'b0;
    next_node_accumulate   = 1'b0;
    next_node_last         = 1'b0;
    next_pointer_write     = 1'b0;
    fetch_index            = 7'd0;
    done_chunk             = 6'd0;
    op_index               = 7'd0;

    if (step_go) begin
      next_pointer_write = step_end;
      case (step_kind)

        // Root pairs from the channel port, one octet per beat. The partial
        // sums of a 16-LLR child come from flops and take one cycle less.
        STEP_ROOT: begin
          if (beat < 7'(group_count)) begin
            next_pch_rd_en    = 1'b1;
            next_pch_rd_group = pair_octet(beat, group_count);
          end
          fetch_index = (child == 4'd4) ? beat - 7'd2 : beat - 7'd1;
          if (step_g && fetch_index < 7'(group_count)) begin
            next_psum_fetch = 1'b1;
            next_psum_octet = pair_octet(fetch_index, group_count);
          end
          if (beat >= 7'd2 && beat < 7'(group_count) + 7'd2) begin
            next_crossbar_source = CROSSBAR_CHANNEL;
          end
          op_index = beat - 7'd3;
          if (beat >= 7'd3 && op_index < 7'(group_count)) begin
            next_array_op          = step_g ? OP_G : OP_F;
            next_array_stage_write = op_index[0] ? BANK_HIGH : BANK_LOW;
          end
          done_chunk = 6'((beat - 7'd5) >> 1);
          if (beat >= 7'd5 && beat[0] && done_chunk < 6'(chunk_count) && step_write) begin
            next_llr_ram_ce   = 1'b1;
            next_llr_ram_we   = 1'b1;
            next_llr_ram_addr = row_base(child) + done_chunk;
          end
          if (beat >= 7'd4 && beat < 7'(group_count) + 7'd4 && step_leaf && big_zero) begin
            next_node_accumulate = 1'b1;
            next_node_start      = beat == 7'd4;
            next_node_last       = beat == 7'(group_count) + 7'd3;
          end
        end

        // Parent pair words from the LLR RAMs: read, read, write. The low
        // octet of a child word waits in the low 16-LLR bank for the write.
        STEP_RAM: begin
          case (phase)
            2'd0: begin
              if (chunk < chunk_count) begin
                next_llr_ram_ce   = 1'b1;
                next_llr_ram_addr = row_base(parent) + 6'(chunk);
                if (step_g && child >= 4'd5) begin
                  next_psum_fetch = 1'b1;
                  next_psum_octet = 5'(chunk);
                end
              end
              if (chunk != 5'd0) begin
                next_array_op          = step_g ? OP_G : OP_F;
                next_array_stage_write = BANK_HIGH;
                if (step_leaf && big_zero) begin
                  next_node_accumulate = 1'b1;
                  next_node_start      = chunk == 5'd1;
                end
              end
            end
            2'd1: begin
              if (chunk < chunk_count) begin
                next_llr_ram_ce   = 1'b1;
                next_llr_ram_addr = row_base(parent) + 6'(chunk_count) + 6'(chunk);
                if (step_g) begin
                  next_psum_fetch = 1'b1;
                  next_psum_octet = (child >= 4'd5) ? 5'(chunk_count) + 5'(chunk) : 5'd0;
                end
              end
              if (chunk != 5'd0 && step_leaf && big_zero) begin
                next_node_accumulate = 1'b1;
                next_node_last       = chunk == chunk_count;
              end
            end
            default: begin
              if (chunk < chunk_count) begin
                next_array_op          = step_g ? OP_G : OP_F;
                next_array_stage_write = BANK_LOW;
                if (step_g && child == 4'd4) begin
                  next_psum_fetch = 1'b1;
                  next_psum_octet = 5'd1;
                end
              end
              if (chunk != 5'd0 && step_write) begin
                next_llr_ram_ce   = 1'b1;
                next_llr_ram_we   = 1'b1;
                next_llr_ram_addr = row_base(child) + 6'(chunk) - 6'd1;
              end
            end
          endcase
        end

        // Register stage row of the parent through the crossbar
        default: begin
          if (beat == 7'd0) begin
            next_psum_fetch      = step_g;
            next_crossbar_source = CROSSBAR_STAGE;
          end
          if (beat == 7'd1) begin
            next_array_op          = step_g ? OP_G : OP_F;
            next_array_stage_write = register_write;
          end
        end
      endcase
    end

    if (state == NODE_BEGIN && record_ready) begin
      next_node_start      = 1'b1;
      next_node_accumulate = 1'b1;
      next_node_last       = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pch_rd_en       <= 1'b0;
      llr_ram_ce      <= 1'b0;
      llr_ram_we      <= 1'b0;
      array_op        <= OP_HOLD;
      psum_fetch      <= 1'b0;
      node_start      <= 1'b0;
      node_accumulate <= 1'b0;
      node_last       <= 1'b0;
      pointer_write   <= 1'b0;
    end else begin
      pch_rd_en       <= next_pch_rd_en;
      llr_ram_ce      <= next_llr_ram_ce;
      llr_ram_we      <= next_llr_ram_we;
      array_op        <= next_array_op;
      psum_fetch      <= next_psum_fetch;
      node_start      <= next_node_start;
      node_accumulate <= next_node_accumulate;
      node_last       <= next_node_last;
      pointer_write   <= next_pointer_write;
    end
  end

  // Copies of the broadcast selects, one per crossbar row or array path,
  // because single registers fanned out across the die to all eight. The
  // keep attribute stops synthesis from merging the copies again.
  for (genvar row = 0; row < 8; row++) begin : g_crossbar_source
    logic [1:0] source;

    (* keep *)
    always_ff @(posedge clk) begin
      source <= next_crossbar_source;
    end

    assign crossbar_source[2*row +: 2] = source;
  end

  for (genvar path = 0; path < 8; path++) begin : g_stage_read
    logic [1:0] stage_read;

    (* keep *)
    always_ff @(posedge clk) begin
      stage_read <= next_array_stage_read;
    end

    assign array_stage_read[2*path +: 2] = stage_read;
  end

  // The path manager and the node decoder see the stage and position of the
  // node in flight, while the sequencing moves on to the next one.
  always_ff @(posedge clk) begin
    if (next_node_start) begin
      started_stage    <= stage_q;
      started_position <= position;
    end
  end

  always_ff @(posedge clk) begin
    pch_rd_group        <= next_pch_rd_group;
    llr_ram_addr        <= next_llr_ram_addr;
    pointer_stage       <= next_pointer_stage;
    array_stage_write   <= next_array_stage_write;
    psum_stage          <= next_psum_stage;
    psum_octet          <= next_psum_octet;
    pointer_write_stage <= child;
  end

  // ---------------------------------------------------------------------------
  // Block and node sequencing
  // ---------------------------------------------------------------------------

  logic result_free;
  logic result_behind;
  logic polar_engine_clock;
  logic result_polar;

  assign advance     = state == NODE_WAIT && node_ending && !last_q;
  assign step_ready  = (!step_g || psum_ready) && (!(step_leaf && big_zero) || record_ready);
  assign step_go     = state == STEP && (beat != 7'd0 || step_ready);
  assign result_free = result_state == RESULT_IDLE;

  // A result that waits for the output unit to finish an older block keeps
  // the next candidate from starting, so a stalled output holds as many
  // blocks at the engine as before.
  assign result_behind = result_state == RESULT_SELECT && output_busy || result_state == RESULT_OFFER && !res_ready;

  assign hand_polar = result_free && (state == NODE_WAIT && node_done && last_q || state == POLAR_FINISH);
  assign hand_error = result_free && state == IDLE && blk_valid && !blk_release && blk_error;
  assign hand_turbo = state == TURBO_WAIT && turbo_done;

  // The polar branch also runs while the path manager selects a result.
  assign polar_clock_enable = polar_engine_clock | result_polar;
  assign result_held        = result_polar;

  always_ff @(posedge clk) begin
    if (reset) begin
      state              <= IDLE;
      decode_start       <= 1'b0;
      decode_finish      <= 1'b0;
      turbo_start        <= 1'b0;
      blk_release        <= 1'b0;
      polar_engine_clock <= 1'b0;
      turbo_clock_enable <= 1'b0;
    end else begin
      decode_start  <= 1'b0;
      decode_finish <= 1'b0;
      turbo_start   <= 1'b0;
      blk_release   <= 1'b0;
      case (state)
        IDLE: begin
          position <= 10'd0;
          if (blk_valid && !blk_release) begin
            if (blk_error) begin
              if (result_free) begin
                state <= BLOCK_RESULT;
              end
            end else if (blk_code == CODE_POLAR) begin
              if (!result_pending && !result_behind) begin
                state              <= POLAR_PREPARE;
                polar_engine_clock <= 1'b1;
              end
            end else if (result_free) begin
              state              <= TURBO_PREPARE;
              polar_engine_clock <= 1'b0;
              turbo_clock_enable <= 1'b1;
            end
          end
        end

        // Words 0 and 1 of the slot's schedule
        POLAR_PREPARE: begin
          state        <= POLAR_SCHEDULE;
          decode_start <= 1'b1;
        end
        POLAR_SCHEDULE: begin
          beat        <= 7'd0;
          chunk       <= 5'd0;
          phase       <= 2'd0;
          entry_count <= 7'd0;
          if (sched_pending && !sched_to_word) begin
            state   <= STEP;
            type_q  <= entry[1:0];
            stage_q <= fit_stage(entry[5:2], n_q - 4'd1);
            split_q <= entry[8:6];
            last_q  <= entry[15];
            parent  <= n_q;
          end
        end

        STEP: begin
          if (step_go) begin
            beat <= beat + 7'd1;
            if (phase == 2'd2) begin
              phase <= 2'd0;
              chunk <= chunk + 5'd1;
            end else begin
              phase <= phase + 2'd1;
            end
            if (step_end) begin
              beat   <= 7'd0;
              chunk  <= 5'd0;
              phase  <= 2'd0;
              if (step_leaf && big_zero) begin
                state <= NODE_WAIT;
              end else if (step_leaf) begin
                state <= NODE_BEGIN;
              end else begin
                parent <= child;
              end
            end
          end
        end

        NODE_BEGIN: begin
          if (record_ready) begin
            state <= NODE_WAIT;
          end
        end

        // The next step starts in the cycle in which the node is done. The
        // last node hands its result over, and its block leaves the queue.
        // Entry 128 ends the schedule also when its last bit is 0.
        NODE_WAIT: begin
          if (node_ending && !last_q) begin
            state       <= STEP;
            position    <= next_position;
            type_q      <= next_entry[1:0];
            stage_q     <= fit_stage(next_entry[5:2], limit_stage);
            split_q     <= next_entry[8:6];
            last_q      <= next_entry[15] || entry_count == 7'd126;
            parent      <= limit_stage + 4'd1;
            entry_count <= entry_count + 7'd1;
          end else if (node_done && last_q && hand_polar) begin
            state              <= IDLE;
            decode_finish      <= 1'b1;
            blk_release        <= 1'b1;
            polar_engine_clock <= 1'b0;
          end else if (node_done && last_q) begin
            state <= POLAR_FINISH;
          end
        end

        POLAR_FINISH: begin
          if (hand_polar) begin
            state              <= IDLE;
            decode_finish      <= 1'b1;
            blk_release        <= 1'b1;
            polar_engine_clock <= 1'b0;
          end
        end

        TURBO_PREPARE: begin
          state       <= TURBO_WAIT;
          turbo_start <= 1'b1;
        end
        TURBO_WAIT: begin
          if (turbo_done) begin
            state <= BLOCK_RESULT;
          end
        end

        // Error and turbo blocks keep their place until their result is sent
        BLOCK_RESULT: begin
          if (result_free) begin
            state <= RELEASE;
          end
        end

        default: begin
          state              <= IDLE;
          blk_release        <= 1'b1;
          polar_engine_clock <= 1'b0;
          turbo_clock_enable <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Mode and step kind
  // ---------------------------------------------------------------------------

  logic next_polar_mode;
  logic next_turbo_mode;
  logic next_step_g;

  always_comb begin
    next_polar_mode = polar_mode;
    next_turbo_mode = turbo_mode;
    next_step_g     = step_g;
    case (state)
      IDLE: begin
        if (blk_valid && !blk_release && !blk_error) begin
          if (blk_code == CODE_POLAR) begin
            if (!result_pending && !result_behind) begin
              next_polar_mode = 1'b1;
            end
          end else if (result_free) begin
            next_polar_mode = 1'b0;
            next_turbo_mode = 1'b1;
          end
        end
      end
      POLAR_SCHEDULE: begin
        if (sched_pending && !sched_to_word) begin
          next_step_g = 1'b0;
        end
      end
      STEP: begin
        if (step_go && step_end) begin
          next_step_g = 1'b0;
        end
      end
      NODE_WAIT: begin
        if (node_ending && !last_q) begin
          next_step_g = 1'b1;
        end else if (node_done && last_q && hand_polar) begin
          next_polar_mode = 1'b0;
        end
      end
      POLAR_FINISH: begin
        if (hand_polar) begin
          next_polar_mode = 1'b0;
        end
      end
      POLAR_PREPARE, NODE_BEGIN, TURBO_PREPARE, TURBO_WAIT, BLOCK_RESULT: ;
      default: begin
        next_polar_mode = 1'b0;
        next_turbo_mode = 1'b0;
      end
    endcase
    if (reset) begin
      next_polar_mode = 1'b0;
      next_turbo_mode = 1'b0;
      next_step_g     = step_g;
    end
  end

  always_ff @(posedge clk) begin
    polar_mode <= next_polar_mode;
    turbo_mode <= next_turbo_mode;
    step_g     <= next_step_g;
  end

  // Copies for the array, one set per path, and for each LLR RAM port.
  // Every operation of a step is g exactly when step_g is set, so the
  // elements register the kind one cycle ahead of array_op.
  for (genvar path = 0; path < 8; path++) begin : g_array_mode
    logic polar;
    logic turbo;
    logic g_step;

    (* keep *)
    always_ff @(posedge clk) begin
      polar  <= next_polar_mode;
      turbo  <= next_turbo_mode;
      g_step <= next_step_g;
    end

    assign array_polar_mode[path] = polar;
    assign array_turbo_mode[path] = turbo;
    assign array_g_step[path]     = g_step;
  end

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram_mode
    logic turbo;

    (* keep *)
    always_ff @(posedge clk) begin
      turbo <= next_turbo_mode;
    end

    assign llr_turbo_mode[ram] = turbo;
  end

  // ---------------------------------------------------------------------------
  // Result stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      result_state   <= RESULT_IDLE;
      res_valid      <= 1'b0;
      result_polar   <= 1'b0;
      result_release <= 1'b0;
    end else begin
      result_release <= 1'b0;
      case (result_state)
        RESULT_IDLE: begin
          if (hand_polar) begin
            result_state <= RESULT_SELECT;
            result_polar <= 1'b1;
          end else if (hand_error || hand_turbo) begin
            result_state <= RESULT_OFFER;
            res_valid    <= 1'b1;
          end
        end
        RESULT_SELECT: begin
          if (result_ready) begin
            result_state <= RESULT_OFFER;
            res_valid    <= 1'b1;
          end
        end
        RESULT_OFFER: begin
          if (res_ready && result_error_q) begin
            res_valid    <= 1'b0;
            result_state <= RESULT_IDLE;
          end else if (res_ready) begin
            res_valid    <= 1'b0;
            result_state <= RESULT_DRAIN;
          end
        end
        default: begin
          if (res_done) begin
            result_state   <= RESULT_IDLE;
            result_polar   <= 1'b0;
            result_release <= result_polar;
          end
        end
      endcase
    end
  end

endmodule
