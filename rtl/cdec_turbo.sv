// ============================================================================
// cdec_turbo.sv: turbo decoder control and datapath around the array
// ============================================================================

module cdec_turbo #(
  parameter int ARRAY_ELEMENTS = 64
) (
  input  logic            clk,
  input  logic            reset,

  // Block from the controller and input buffer, sampled on turbo_start
  input  logic            turbo_start,
  input  logic [11:0]     blk_k,
  input  logic [3:0]      blk_tag,
  input  logic [3:0]      blk_iterations,
  output logic            turbo_busy,
  output logic            turbo_done,
  output logic [11:0]     turbo_k,
  output logic [3:0]      turbo_tag,
  output logic [3:0]      turbo_iterations,

  // Channel reads, latency 2; tail_llr byte i: d0[K+i] (0-3), d1[K+i-4] (4-7), d2[K+i-8] (8-11)
  output logic [2:0]      tch_rd_en,
  output logic [7:0]      tch_rd_addr0,
  output logic [7:0]      tch_rd_addr1,
  output logic [7:0]      tch_rd_addr2,
  input  logic [63:0]     tch_rd_data0,
  input  logic [63:0]     tch_rd_data1,
  input  logic [63:0]     tch_rd_data2,
  input  logic [95:0]     tail_llr,

  // Processing array, element e on bits 12e+11:12e, elements 0 to 63 used
  output logic                          acs_enable,
  output logic [12*ARRAY_ELEMENTS-1:0]  acs_a0,
  output logic [12*ARRAY_ELEMENTS-1:0]  acs_b0,
  output logic [12*ARRAY_ELEMENTS-1:0]  acs_a1,
  output logic [12*ARRAY_ELEMENTS-1:0]  acs_b1,
  input  logic [12*ARRAY_ELEMENTS-1:0]  acs_out,

  // LLR RAMs, RAM m on slice m of each bus
  output logic [3:0]      llr_ce,
  output logic [3:0]      llr_we,
  output logic [23:0]     llr_addr,
  output logic [1023:0]   llr_wd,
  input  logic [1023:0]   llr_rd,

  // Extrinsic register files, file f on slice f of each bus
  output logic [1:0]      ext_ren,
  output logic [13:0]     ext_raddr,
  input  logic [127:0]    ext_rd,
  output logic [1:0]      ext_wen,
  output logic [13:0]     ext_waddr,
  output logic [127:0]    ext_wd,
  output logic [127:0]    ext_wmask,

  // Decision register file
  output logic            decision_ren,
  output logic [5:0]      decision_raddr,
  input  logic [63:0]     decision_rd,
  output logic            decision_wen,
  output logic [5:0]      decision_waddr,
  output logic [63:0]     decision_wd,
  output logic [63:0]     decision_wmask,

  // Result words for the output unit, latency 2
  input  logic            res_rd_en,
  input  logic [5:0]      res_rd_addr,
  output logic [31:0]     res_rd_data
);

  localparam int FORWARD_START = 10;

  // ==========================================================================
  // Block registers and schedule constants
  // ==========================================================================

  logic [2:0]  setup_count;
  logic        front_active;
  logic [10:0] front_cycle;
  logic [3:0]  half_index;
  logic [2:0]  last_iteration;
  logic [9:0]  width;
  logic [9:0]  width_last;
  logic [1:0]  lane_factor;
  logic [4:0]  sub_count;
  logic [5:0]  last_length;
  logic [10:0] base [4];
  logic [10:0] request_limit;
  logic [4:0]  chunk_final;
  logic [4:0]  final_word;
  logic [10:0] last_start;
  logic [10:0] next_last_cycle;
  logic [10:0] period_end;
  logic [10:0] convert_cycle;
  logic        convert_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      turbo_busy  <= 1'b0;
      setup_count <= 3'd0;
    end else if (turbo_start && !turbo_busy) begin
      turbo_busy  <= 1'b1;
      setup_count <= 3'd1;
    end else if (setup_count != 3'd0) begin
      setup_count <= setup_count == 3'd3 ? 3'd0 : setup_count + 3'd1;
    end else if (convert_done) begin
      turbo_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (turbo_start && !turbo_busy) begin
      turbo_k          <= blk_k;
      turbo_tag        <= blk_tag;
      turbo_iterations <= blk_iterations;
      last_iteration   <= blk_iterations[2:0] - 3'd1;
    end
  end

  // W is valid from the first setup cycle, each line below one cycle later
  always_ff @(posedge clk) begin
    width_last  <= width - 10'd1;
    sub_count   <= 5'((width + 10'd31) >> 5);
    last_length <= {1'b0, 5'(width - 10'd1)} + 6'd1;
    base[0]     <= 11'd0;
    base[1]     <= {1'b0, width};
    base[2]     <= {width, 1'b0};
    base[3]     <= {1'b0, width} + {width, 1'b0};
    request_limit <= {1'b0, width} + 11'd2;
    chunk_final   <= 5'(width_last >> 4);
    final_word    <= width_last[4:0] ^ {5{width_last[5]}};
    if (sub_count == 5'd1)
      last_start <= {1'b0, width} + 11'(FORWARD_START + 2);
    else
      last_start <= {1'b0, sub_count, 5'd0} + 11'(FORWARD_START + 3);
    next_last_cycle <= last_start - 11'd2;
    period_end      <= last_start + (last_length > 6'd3 ? 11'(last_length - 6'd3) : 11'd0) - 11'd1;
    convert_cycle   <= last_start + 11'(last_length) + 11'd4;
  end

  // ==========================================================================
  // Half-iteration sequencer
  // ==========================================================================

  logic front_decoder;
  logic front_first;
  logic front_final;
  logic convert_go;

  assign front_decoder = half_index[0];
  assign front_first   = half_index[3:1] == 3'd0;
  assign front_final   = half_index == {last_iteration, 1'b1};  // decoder 2 of the last iteration
  assign convert_go    = front_active && front_final && front_cycle == convert_cycle;

  always_ff @(posedge clk) begin
    if (reset)
      front_active <= 1'b0;
    else if (setup_count == 3'd3)
      front_active <= 1'b1;
    else if (convert_go)
      front_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (setup_count == 3'd3) begin
      front_cycle <= 11'd0;
      half_index  <= 4'd0;
    end else if (!front_final && front_cycle == period_end) begin
      front_cycle <= 11'd0;
      half_index  <= half_index + 4'd1;
    end else begin
      front_cycle <= front_cycle + 11'd1;
    end
  end

  // ==========================================================================
  // Channel reads, four LLRs per window, window j staggered by j cycles
  // ==========================================================================

  // Window j loads LLRs jW + k to jW + k + 3 at the end of cycle 5 + j + k,
  // when jW + k is a multiple of four, from k = -2 onwards. W is even, so at
  // most one window asks in a cycle.
  logic [1:0]  request_window;
  logic [10:0] request_count;
  logic        request;
  logic [10:0] request_position;
  logic [1:0]  tag_window;
  logic        tag_high;
  logic        tag_valid;
  logic [3:0]  channel_load;
  logic [1:0]  systematic_select;
  logic [3:0]  parity_select;
  logic [31:0] systematic_half;
  logic [31:0] parity_half;

  assign request_window   = width[1] ? 2'd3 - front_cycle[1:0] : front_cycle[1:0] + 2'd1;
  assign request_count    = front_cycle - 11'd1 - 11'(request_window);
  assign request          = front_active && request_count < request_limit;
  assign request_position = base[request_window] + request_count - 11'd2;

  assign tch_rd_en    = request ? (front_decoder ? 3'b100 : 3'b011) : 3'b000;
  assign tch_rd_addr0 = request_position[10:3];
  assign tch_rd_addr1 = request_position[10:3];
  assign tch_rd_addr2 = request_position[10:3];

  // One-hot selects, so that each data bit is a single and-or gate
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid    <= 1'b0;
      channel_load <= 4'd0;
    end else begin
      tag_valid    <= request;
      channel_load <= tag_valid ? 4'(1 << tag_window) : 4'd0;
    end
    tag_window        <= request_window;
    tag_high          <= request_position[2];
    systematic_select <= {tag_high, !tag_high};
    parity_select     <= {front_decoder && tag_high, front_decoder && !tag_high,
                          !front_decoder && tag_high, !front_decoder && !tag_high};
  end

  assign systematic_half = (tch_rd_data0[31:0] & {32{systematic_select[0]}})
                         | (tch_rd_data0[63:32] & {32{systematic_select[1]}});
  assign parity_half     = (tch_rd_data1[31:0] & {32{parity_select[0]}})
                         | (tch_rd_data1[63:32] & {32{parity_select[1]}})
                         | (tch_rd_data2[31:0] & {32{parity_select[2]}})
                         | (tch_rd_data2[63:32] & {32{parity_select[3]}});

  // ==========================================================================
  // Interleaver and exchanged-value reads
  // ==========================================================================

  logic        read_phase;
  logic [8:0]  read_step;
  logic [8:0]  forward_offset;
  logic [1:0]  forward_window;
  logic        prior_enable;
  logic        read_enable;
  logic [15:0] read_route [4];
  logic [1:0]  forward_factor;
  logic        back_decoder;
  logic [10:0] read_position;
  logic [10:0] held_position;

  // A read runs three cycles ahead of its forward step: the read, a register
  // of each window's byte, and the branch-metric registers
  always_ff @(posedge clk) begin
    if (reset)
      read_phase <= 1'b0;
    else if (front_active && front_cycle == 11'(FORWARD_START - 4))
      read_phase <= 1'b1;
    else if (read_step == width_last[8:0])
      read_phase <= 1'b0;
    read_step <= front_cycle == 11'(FORWARD_START - 4) ? 9'd0 : read_step + 9'd1;
  end

  assign prior_enable   = !front_first;
  assign read_enable    = read_phase && (front_decoder || prior_enable);
  assign forward_factor = front_decoder ? lane_factor : 2'd1;

  cdec_interleaver u_interleaver (
    .clk                  (clk),
    .setup                (turbo_start && !turbo_busy),
    .block_k              (blk_k),
    .width                (width),
    .lane_factor          (lane_factor),
    .forward_decoder      (front_decoder),
    .forward_restart      (front_cycle == 11'(FORWARD_START - 4)),
    .forward_step         (read_phase),
    .forward_offset       (forward_offset),
    .forward_window       (forward_window)
  );

  assign ext_ren   = read_enable ? (forward_offset[8] ? 2'b10 : 2'b01) : 2'b00;
  assign ext_raddr = {forward_offset[7:1], forward_offset[7:1]};

  // One-hot select of each window's byte of the read word: half-word h
  // (file and address bit 0) and lane q of the half-word in bit 4h + q, so
  // the read data passes a single and-or level
  always_ff @(posedge clk) begin
    read_position <= {forward_window, forward_offset};
    held_position <= read_position;
    for (int j = 0; j < 4; j++)
      read_route[j] <= 16'(1 << {forward_offset[8], forward_offset[0], 2'(forward_window + 2'(j) * forward_factor)});
  end

  // ==========================================================================
  // Forward recursion
  // ==========================================================================

  logic        forward_phase;
  logic        read_phase_late;
  logic        read_phase_later;
  logic [8:0]  forward_step;
  logic        forward_last;
  logic        forward_keep;
  logic        forward_known;
  logic        previous_keep;
  logic        previous_take;
  logic        previous_gamma;
  logic        branch_gamma;
  logic [5:0]  forward_address;
  logic        previous_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_phase_late  <= 1'b0;
      read_phase_later <= 1'b0;
      forward_phase    <= 1'b0;
    end else begin
      read_phase_late  <= read_phase;
      read_phase_later <= read_phase_late;
      forward_phase    <= read_phase_later;
    end
  end

  assign forward_step    = read_step - 9'd3;
  assign forward_last    = forward_phase && !read_phase_later;
  assign forward_address = {front_decoder, forward_step[4:0] ^ {5{forward_step[5]}}};

  // Windows 1 to 3 start from the final forward metrics of the window before,
  // two half-iterations ago. Each recomputes them one cycle ahead as one more
  // forward step from the last stream entry of that window, which its decoder
  // half of the stream RAM still holds. The selects go to the windows one
  // cycle early, and each window registers its own copy, so every metric bit
  // is a single and-or gate behind a local flop.
  assign previous_read = front_active && front_cycle == 11'(FORWARD_START - 3) && !front_first;

  assign forward_keep   = !(front_active && front_cycle == 11'(FORWARD_START - 1));
  assign forward_known  = front_active && front_cycle == 11'(FORWARD_START - 1);
  assign previous_keep  = !(front_active && front_cycle == 11'(FORWARD_START - 2) && !front_first)
                          && !(front_active && front_cycle == 11'(FORWARD_START - 1) && front_first);
  assign previous_take  = front_active && front_cycle == 11'(FORWARD_START - 2) && !front_first;

  always_ff @(posedge clk) begin
    previous_gamma <= previous_read;
    branch_gamma   <= !previous_read;
  end

  // ==========================================================================
  // Backward sequencer, read stage
  // ==========================================================================

  logic       back_read;
  logic [4:0] back_local;
  logic       back_parity;
  logic [3:0] back_sub;
  logic       back_last;
  logic       back_top;
  logic       back_first;
  logic       back_final;
  logic       back_single;
  logic [3:0] back_half;
  logic [1:0] back_source;
  logic       next_regular;
  logic       next_last;
  logic       back_load;
  logic       back_read_next;
  logic [5:0] back_address;

  assign next_regular = forward_phase && forward_step[4:0] == 5'd31 && !forward_last;
  assign next_last    = front_active && front_cycle == next_last_cycle;
  assign back_load    = next_regular || next_last;

  always_comb begin
    if (back_load)
      back_read_next = 1'b1;
    else if (back_local == 5'd0)
      back_read_next = 1'b0;
    else
      back_read_next = back_read;
  end

  always_ff @(posedge clk) begin
    if (reset)
      back_read <= 1'b0;
    else
      back_read <= back_read_next;
  end

  always_ff @(posedge clk) begin
    if (back_load) begin
      back_local   <= next_last ? 5'(last_length - 6'd1) : 5'd31;
      back_sub     <= next_last ? 4'(sub_count - 5'd1) : forward_step[8:5];
      back_parity  <= next_last ? !sub_count[0] : forward_step[5];
      back_last    <= next_last;
      back_top     <= 1'b1;
      back_decoder <= front_decoder;
      back_first   <= front_first;
      back_final   <= front_final;
      back_single  <= sub_count == 5'd1;
      back_half    <= half_index;
    end else begin
      back_local <= back_local - 5'd1;
      back_top   <= 1'b0;
    end
  end

  // The windows keep their own copies of back_decoder
  logic back_decoder_next;

  assign back_decoder_next = back_load ? front_decoder : back_decoder;

  // Start metrics: boundary of this window stored two half-iterations ago,
  // boundary of the next window, or zero before any are stored
  always_comb begin
    if (!back_last)
      back_source = back_first ? 2'd0 : 2'd1;
    else
      back_source = (back_first && back_single) ? 2'd0 : 2'd2;
  end

  // Sub-windows alternate ascending and descending addresses
  assign back_address = {back_decoder, back_local ^ {5{back_parity}}};

  // ==========================================================================
  // Backward pipeline, stage 0 is the recursion step, stage 4 the write
  // ==========================================================================

  logic        stage_valid [4];
  logic        stage_bottom;
  logic [3:0]  stage_sub;
  logic [4:0]  stage_local;
  logic        boundary_write;
  logic [3:0]  boundary_sub;
  logic [10:0] stage_position;
  logic [10:0] position_line [3];
  logic [8:0]  back_offset;
  logic [1:0]  back_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++)
        stage_valid[i] <= 1'b0;
      boundary_write <= 1'b0;
    end else begin
      stage_valid[0] <= back_read;
      for (int i = 1; i < 4; i++)
        stage_valid[i] <= stage_valid[i - 1];
      boundary_write <= stage_valid[0] && stage_bottom;
    end
    stage_bottom    <= back_local == 5'd0;
    stage_sub       <= back_sub;
    stage_local     <= back_local;
    boundary_sub    <= stage_sub;
  end

  // Position of the step for the write-back: natural in decoder 1, and in
  // decoder 2 pi(k), which the forward pass stored in field A of windows 2
  // and 3 (there a copy of Lu)
  assign stage_position = back_decoder ? {llr_rd[762:760], llr_rd[639:632]} : {2'd0, stage_sub, stage_local};

  always_ff @(posedge clk) begin
    position_line[0] <= stage_position;
    for (int i = 1; i < 3; i++)
      position_line[i] <= position_line[i - 1];
  end

  assign back_offset = position_line[2][8:0];
  assign back_window = position_line[2][10:9];

  // ==========================================================================
  // Termination metrics of one decoder, sums of the tail branch metrics
  // ==========================================================================

  // They reach window 3 through the spare bits of stored word 16d, which the
  // setup writes first and every boundary write of sub-window 0 rewrites.
  logic        tail_write;
  logic        tail_decoder;
  logic [7:0]  tail_x [3];
  logic [7:0]  tail_z [3];
  logic [11:0] tail_twice [3];
  logic [95:0] tail_metrics;

  assign tail_write   = setup_count == 3'd1 || setup_count == 3'd2;
  assign tail_decoder = setup_count != 3'd0 ? setup_count[1] : back_decoder;

  // Steps K, K+1 and K+2; decoder 2 reads the bytes two further on
  always_comb begin
    tail_x[0] = tail_llr[8 * (0 + 2 * tail_decoder) +: 8];
    tail_z[0] = tail_llr[8 * (4 + 2 * tail_decoder) +: 8];
    tail_x[1] = tail_llr[8 * (8 + 2 * tail_decoder) +: 8];
    tail_z[1] = tail_llr[8 * (1 + 2 * tail_decoder) +: 8];
    tail_x[2] = tail_llr[8 * (5 + 2 * tail_decoder) +: 8];
    tail_z[2] = tail_llr[8 * (9 + 2 * tail_decoder) +: 8];
  end

  for (genvar i = 0; i < 3; i++) begin : g_tail_half
    logic [8:0] sum;
    assign sum           = {tail_x[i][7], tail_x[i]} + {tail_z[i][7], tail_z[i]};
    assign tail_twice[i] = {{3{sum[8]}}, sum[8:1], 1'b0};
  end

  function automatic logic [11:0] widen(input logic [7:0] value);
    widen = {{4{value[7]}}, value};
  endfunction

  // State s reaches state 0 through s >> 1 and s >> 2, so its metric is the
  // sum of the three branch metrics on that path
  logic [11:0] tail_late;

  assign tail_late = tail_twice[1] + tail_twice[2];

  assign tail_metrics[0 +: 12]  = tail_twice[0] + tail_late;
  assign tail_metrics[12 +: 12] = tail_late;
  assign tail_metrics[24 +: 12] = widen(tail_z[0]) + tail_twice[2];
  assign tail_metrics[36 +: 12] = widen(tail_x[0]) + tail_twice[2];
  assign tail_metrics[48 +: 12] = widen(tail_x[0]) + widen(tail_z[1]);
  assign tail_metrics[60 +: 12] = widen(tail_z[0]) + widen(tail_z[1]);
  assign tail_metrics[72 +: 12] = widen(tail_x[1]);
  assign tail_metrics[84 +: 12] = tail_twice[0] + widen(tail_x[1]);

  // ==========================================================================
  // Windows, forward elements 16j to 16j + 7, backward 16j + 8 to 16j + 15
  // ==========================================================================

  logic [255:0] stored_low;
  logic [255:0] stored_high;
  wire  [511:0] stream_wd;
  wire  [31:0]  window_exchange;
  wire  [3:0]   window_decision;
  wire  [511:0] stream_previous;
  wire  [383:0] beta_own;
  wire  [383:0] beta_next;

  assign stored_low  = llr_rd[511:256];
  assign stored_high = llr_rd[1023:768];

  // The last sub-window of window j starts from stored lane j + 1, that of
  // window 3 from the termination metrics in the spare bits
  assign stream_previous = {llr_rd[639:512], llr_rd[255:0], 128'd0};
  assign beta_own     = {stored_high[191:0], stored_low[191:0]};
  assign beta_next    = {stored_high[239:192], stored_low[239:192], stored_high[191:0], stored_low[191:96]};

  for (genvar w = 0; w < 4; w++) begin : g_window
    localparam int E = 16 * w;
    localparam int LANE = w;
    logic [7:0]   exchange_read;
    logic [7:0]   exchange_in;
    logic [127:0] stream_rd;
    logic         window_read;
    logic         window_top;
    logic         window_last;
    logic         window_first;
    logic         window_single;
    logic [1:0]   window_source;
    logic         stage_keep;
    logic         stage_own;
    logic         stage_next;
    logic         stage_tail;

    // Copies of the backward flags, one set per window, because the stage
    // selects from a single set crossed the die to all four windows. The
    // keep attribute stops synthesis from merging the copies again.
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        window_read <= 1'b0;
      else
        window_read <= back_read_next;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      window_top <= back_load;
      if (back_load) begin
        window_last   <= next_last;
        window_first  <= front_first;
        window_single <= sub_count == 5'd1;
      end
    end

    always_comb begin
      if (!window_last)
        window_source = window_first ? 2'd0 : 2'd1;
      else
        window_source = (window_first && window_single) ? 2'd0 : 2'd2;
    end

    // Recursion selects of stage 0, registered in the window
    assign stage_keep = !(window_read && window_top);
    assign stage_own  = window_read && window_top && window_source == 2'd1;
    assign stage_next = window_read && window_top && window_source == 2'd2;
    assign stage_tail = window_read && window_top && window_last;

    always_comb begin
      exchange_read = 8'd0;
      for (int q = 0; q < 16; q++)
        exchange_read = exchange_read | (ext_rd[8 * q +: 8] & {8{read_route[w][q]}});
    end

    always_ff @(posedge clk) begin
      exchange_in <= exchange_read;
    end

    assign stream_rd      = llr_rd[512 * (w >> 1) + 128 * (w & 1) +: 128];

    cdec_turbo_window #(
      .WINDOW (w)
    ) u_window (
      .clk                   (clk),
      .channel_load          (channel_load[w]),
      .channel_systematic    (systematic_half),
      .channel_parity        (parity_half),
      .forward_decoder       (front_decoder),
      .prior_enable          (prior_enable),
      .exchange_in           (exchange_in),
      .position              (held_position),
      .known_keep            (forward_keep),
      .known_take            (forward_known),
      .previous_keep         (previous_keep),
      .previous_take         (previous_take),
      .previous_gamma        (previous_gamma),
      .branch_gamma          (branch_gamma),
      .stream_previous       (stream_previous[128 * LANE +: 128]),
      .forward_out           (acs_out[12 * E +: 96]),
      .stream_wd             (stream_wd[128 * LANE +: 128]),
      .stream_rd             (stream_rd),
      .backward_keep         (stage_keep),
      .backward_own          (stage_own),
      .backward_next         (stage_next),
      .backward_tail         (stage_tail),
      .beta_own              (beta_own[96 * LANE +: 96]),
      .beta_next             (beta_next[96 * LANE +: 96]),
      .backward_decoder_next (back_decoder_next),
      .backward_out          (acs_out[12 * (E + 8) +: 96]),
      .exchange_out          (window_exchange[8 * LANE +: 8]),
      .decision              (window_decision[LANE]),
      .array_a0              (acs_a0[12 * E +: 192]),
      .array_b0              (acs_b0[12 * E +: 192]),
      .array_a1              (acs_a1[12 * E +: 192]),
      .array_b1              (acs_b1[12 * E +: 192])
    );
  end

  if (ARRAY_ELEMENTS > 64) begin : g_unused
    assign acs_a0[12 * ARRAY_ELEMENTS - 1:768] = '0;
    assign acs_b0[12 * ARRAY_ELEMENTS - 1:768] = '0;
    assign acs_a1[12 * ARRAY_ELEMENTS - 1:768] = '0;
    assign acs_b1[12 * ARRAY_ELEMENTS - 1:768] = '0;
  end

  assign acs_enable = turbo_busy;

  // ==========================================================================
  // LLR RAMs: 0 and 2 hold the sub-window stream, 1 and 3 the stored metrics
  // ==========================================================================

  // A stream write returns the word's old content, which is the step that the
  // backward recursion needs in the same cycle, so one access serves both.
  logic       stream_ce;
  logic       stream_we;
  logic [5:0] stream_address;
  logic       beta_read;
  logic       stored_ce;
  logic       stored_we;
  logic [5:0] stored_address;

  // Each decoder keeps its stream in its own half of the RAM, words 32d to 32d + 31
  assign stream_ce = forward_phase || back_read || previous_read;
  assign stream_we = forward_phase;

  always_comb begin
    if (forward_phase)
      stream_address = forward_address;
    else if (previous_read)
      stream_address = {front_decoder, final_word};
    else
      stream_address = back_address;
  end

  // The last sub-window always reads, for the termination metrics of window 3
  assign beta_read  = back_read && back_top && (back_source != 2'd0 || back_last);
  assign stored_ce  = beta_read || boundary_write || tail_write;
  assign stored_we  = boundary_write || tail_write;

  always_comb begin
    if (tail_write)
      stored_address = {1'b0, tail_decoder, 4'd0};
    else if (beta_read)
      stored_address = {1'b0, back_decoder, back_last ? 4'd0 : back_sub + 4'd1};
    else
      stored_address = {1'b0, back_decoder, boundary_sub};
  end

  assign llr_ce   = {stored_ce, stream_ce, stored_ce, stream_ce};
  assign llr_we   = {stored_we, stream_we, stored_we, stream_we};
  assign llr_addr = {stored_address, stream_address, stored_address, stream_address};

  assign llr_wd = {16'd0, tail_metrics[95:48], acs_out[12 * 56 +: 96], acs_out[12 * 40 +: 96],
                   stream_wd[511:256],
                   16'd0, tail_metrics[47:0], acs_out[12 * 24 +: 96], acs_out[12 * 8 +: 96],
                   stream_wd[255:0]};

  // ==========================================================================
  // Write-back of exchanged values and hard decisions
  // ==========================================================================

  logic [1:0]  back_factor;
  logic [3:0]  write_route [4];
  logic [31:0] lane_values;
  logic [3:0]  lane_decisions;
  logic        write_valid;
  logic        write_file;
  logic [6:0]  write_address;
  logic        write_half;
  logic [31:0] write_values;
  logic        decision_valid;
  logic [4:0]  decision_word;
  logic [3:0]  decision_offset;
  logic [3:0]  decision_lanes;

  assign back_factor = back_decoder ? lane_factor : 2'd1;

  // Window j writes lane back_window + j f1, routed by a one-hot and-or
  always_comb begin
    lane_values    = 32'd0;
    lane_decisions = 4'd0;
    for (int j = 0; j < 4; j++)
      write_route[j] = 4'(1 << 2'(back_window + 2'(j) * back_factor));
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 4; j++) begin
        lane_values[8 * q +: 8] = lane_values[8 * q +: 8] | (window_exchange[8 * j +: 8] & {8{write_route[j][q]}});
        lane_decisions[q]       = lane_decisions[q] | (window_decision[j] && write_route[j][q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid    <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      write_valid    <= stage_valid[3];
      decision_valid <= stage_valid[3] && back_final;
    end
    write_file      <= back_offset[8];
    write_address   <= back_offset[7:1];
    write_half      <= back_offset[0];
    write_values    <= lane_values;
    decision_word   <= back_offset[8:4];
    decision_offset <= back_offset[3:0];
    decision_lanes  <= lane_decisions;
  end

  assign ext_wen   = write_valid ? (write_file ? 2'b10 : 2'b01) : 2'b00;
  assign ext_waddr = {write_address, write_address};
  assign ext_wd    = {4{write_values}};
  assign ext_wmask = {2{write_half ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF}}};

  // ==========================================================================
  // Reordering pass: 16 offsets of four windows per word to natural order
  // ==========================================================================

  logic        convert_first;
  logic        convert_active;
  logic [4:0]  convert_chunk;
  logic [1:0]  convert_window;
  logic        convert_part;
  logic        convert_chunk_last;
  logic        convert_slot_last;
  logic        convert_read;
  logic [4:0]  chunk_next;
  logic [1:0]  window_next;
  logic        part_next;
  logic [10:0] chunk_position;
  logic [4:0]  chunk_length;
  logic [4:0]  chunk_end;
  logic        chunk_straddles;
  logic [1:0]  chunk_lane;
  logic [15:0] chunk_bits;
  logic [15:0] run_first;
  logic [15:0] run_second;
  logic [3:0]  lane_first;
  logic [3:0]  lane_second;
  logic [63:0] convert_bits;
  logic [63:0] convert_mask;
  logic [5:0]  convert_word;

  // Layout bit b of a window holds the position whose natural bit index is b
  // mod 16, so a run needs no shift. Its bits from the rotation upwards fill
  // natural lane chunk_lane, the bits below it the next lane. The position
  // of a chunk is registered with the chunk and window, off the read enable.
  assign chunk_lane         = chunk_position[5:4];
  assign convert_chunk_last = convert_chunk == chunk_final;
  assign chunk_length       = (convert_chunk_last && width[3:0] != 4'd0) ? {1'b0, width[3:0]} : 5'd16;
  assign chunk_end          = {1'b0, chunk_position[3:0]} + chunk_length;
  assign chunk_straddles    = chunk_lane == 2'd3 && chunk_end > 5'd16;
  assign convert_slot_last  = convert_window == 2'd3 && (convert_part || !chunk_straddles);
  assign convert_read       = convert_first || (convert_active && convert_slot_last && !convert_chunk_last);

  always_comb begin
    chunk_bits = 16'd0;
    for (int q = 0; q < 4; q++)
      chunk_bits = chunk_bits | (decision_rd[16 * q +: 16] & {16{convert_window == 2'(q)}});
    for (int b = 0; b < 16; b++) begin
      run_first[b]  = 4'(b) >= chunk_position[3:0] && (chunk_end[4] || 4'(b) < chunk_end[3:0]);
      run_second[b] = chunk_end[4] && 4'(b) < chunk_end[3:0];
    end
    for (int l = 0; l < 4; l++) begin
      lane_first[l]  = !convert_part && chunk_lane == 2'(l);
      lane_second[l] = convert_part ? l == 0 : (chunk_lane != 2'd3 && chunk_lane + 2'd1 == 2'(l));
    end
    for (int l = 0; l < 4; l++)
      convert_mask[16 * l +: 16] = (run_first & {16{lane_first[l]}}) | (run_second & {16{lane_second[l]}});
    convert_bits = {4{chunk_bits}};
    convert_word = {1'b1, chunk_position[10:6] + {4'd0, convert_part}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      convert_first  <= 1'b0;
      convert_active <= 1'b0;
      convert_done   <= 1'b0;
    end else begin
      convert_first <= convert_go;
      convert_done  <= convert_active && convert_slot_last && convert_chunk_last;
      if (convert_first)
        convert_active <= 1'b1;
      else if (convert_slot_last && convert_chunk_last)
        convert_active <= 1'b0;
    end
  end

  always_comb begin
    chunk_next  = convert_chunk;
    window_next = convert_window;
    part_next   = convert_part;
    if (convert_first) begin
      chunk_next  = 5'd0;
      window_next = 2'd0;
      part_next   = 1'b0;
    end else if (convert_active) begin
      if (!convert_part && chunk_straddles) begin
        part_next = 1'b1;
      end else begin
        part_next   = 1'b0;
        window_next = convert_window + 2'd1;
        if (convert_window == 2'd3)
          chunk_next = convert_chunk + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    convert_chunk  <= chunk_next;
    convert_window <= window_next;
    convert_part   <= part_next;
    chunk_position <= base[window_next] + {2'd0, chunk_next, 4'd0};
  end

  // ==========================================================================
  // Decision RF ports and result words
  // ==========================================================================

  logic [63:0] offset_select;
  logic [3:0]  offset_rotated [4];
  logic [1:0]  result_select;

  // Lane q takes offset o at bit (qW + o) mod 16, its natural bit index
  always_comb begin
    offset_select = 64'd0;
    for (int q = 0; q < 4; q++) begin
      offset_rotated[q] = decision_offset + base[q][3:0];
      offset_select[16 * q + int'(offset_rotated[q])] = 1'b1;
    end
  end

  assign decision_wen   = decision_valid || convert_active;
  assign decision_waddr = convert_active ? convert_word : {1'b0, decision_word};
  assign decision_wd    = (convert_bits & {64{convert_active}})
                        | ({{16{decision_lanes[3]}}, {16{decision_lanes[2]}},
                            {16{decision_lanes[1]}}, {16{decision_lanes[0]}}} & {64{decision_valid}});
  assign decision_wmask = (convert_mask & {64{convert_active}}) | (offset_select & {64{decision_valid}});

  assign decision_ren   = convert_read || res_rd_en;
  assign decision_raddr = convert_first ? 6'd0 : (convert_active ? {1'b0, convert_chunk + 5'd1}
                                                                 : {1'b1, res_rd_addr[5:1]});

  always_ff @(posedge clk) begin
    result_select <= {res_rd_addr[0], !res_rd_addr[0]};
    res_rd_data   <= (decision_rd[31:0] & {32{result_select[0]}}) | (decision_rd[63:32] & {32{result_select[1]}});
  end

  assign turbo_done = convert_done;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic write_pending;

  assign write_pending = back_read || stage_valid[0] || stage_valid[1] || stage_valid[2]
                         || stage_valid[3] || write_valid;

  always @(posedge clk) begin
    if (!reset) begin
      // Exchanged values: a half-iteration reads only after the previous one
      // has written back, and no read meets a write to the same offset
      assert (!(read_enable && write_pending && back_half != half_index));
      assert (!(ext_ren != 2'b00 && ext_wen == ext_ren && write_address == forward_offset[7:1]
                && write_half == forward_offset[0]));
      assert (int'(beta_read) + int'(boundary_write) + int'(tail_write) <= 1);
      assert (!(forward_phase && back_read && forward_address != back_address));
      assert (!(previous_read && (forward_phase || back_read)));
      assert (!(decision_valid && convert_active));
    end
  end

endmodule
