// ============================================================================
// cdec_tb.sv: self-checking top-level testbench of the decoder
// ============================================================================

module cdec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Ring frames and status codes
  localparam logic [7:0]  NODE_ADDRESS   = 8'h2C;
  localparam logic [7:0]  COMMAND_READ   = 8'h01;
  localparam logic [7:0]  COMMAND_WRITE  = 8'h02;
  localparam logic [7:0]  STATUS_READ    = 8'h81;
  localparam logic [7:0]  STATUS_WRITE   = 8'h82;
  localparam logic [7:0]  STATUS_BUSY    = 8'h83;
  localparam logic [7:0]  STATUS_RESET   = 8'h84;
  localparam logic [7:0]  STATUS_ADDRESS = 8'h85;
  localparam logic [7:0]  STATUS_TIMEOUT = 8'h86;
  localparam int          RING_LATENCY   = 16;
  localparam real         RING_PERIOD    = 10.0;
  localparam int          RING_IDS       = 4096;

  // Registers
  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_STATUS   = 16'h0004;
  localparam logic [15:0] REG_BLOCKS   = 16'h0008;
  localparam logic [15:0] REG_CRC_FAIL = 16'h000C;
  localparam logic [15:0] REG_HDR_ERR  = 16'h0010;
  localparam logic [15:0] REG_SLOT_CFG = 16'h0020;
  localparam logic [15:0] REG_SCHED    = 16'h1000;
  localparam logic [31:0] ID_VALUE     = 32'h43444543;

  // Throughput limits
  localparam int POLAR_LIMIT = 1000;
  localparam int TURBO_LIMIT = 9500;

  // Decode cycles of a turbo block beyond the turbo model's count
  localparam int TURBO_OVERHEAD_MIN = 2;
  localparam int TURBO_OVERHEAD_MAX = 10;

  // Vector library
  localparam int CASE_BLOCKS    = 512;
  localparam int LLR_WORDS      = 12288;
  localparam int OUT_WORDS      = 8192;
  localparam int CONFIG_COUNT   = 22;
  localparam int CONFIG_RANDOM  = 17;
  localparam int CONFIG_WORDS   = 65 * CONFIG_COUNT;

  // Block kinds written by model/vectors.py
  localparam int KIND_POLAR_WORKLOAD  = 1;
  localparam int KIND_TURBO_LARGEST   = 2;
  localparam int KIND_POLAR_LARGEST   = 3;
  localparam int KIND_POLAR_SMALL     = 4;
  localparam int KIND_TURBO_SMALL     = 5;
  localparam int KIND_TURBO_MEDIUM    = 6;
  localparam int KIND_POLAR_NR_MAX    = 7;
  localparam int KIND_POLAR_MEDIUM    = 8;
  localparam int KIND_POLAR_RNTI      = 9;
  localparam int KIND_POLAR_N64       = 10;
  localparam int KIND_POLAR_N256      = 11;
  localparam int KIND_TURBO_VARIED    = 12;
  localparam int KIND_TURBO_SWEEP     = 13;
  localparam int KIND_POLAR_CUSTOM    = 14;
  localparam int KIND_POLAR_RANDOM    = 15;
  localparam int KIND_POLAR_TIES      = 16;
  localparam int KIND_POLAR_IL_FIRST  = 17;
  localparam int KIND_POLAR_IL_SECOND = 18;
  localparam int KIND_POLAR_IL_K25    = 19;
  localparam int KIND_POLAR_LOCK_FILL = 20;
  localparam int KIND_POLAR_LOCK      = 21;
  localparam int KIND_POLAR_ENTRIES   = 22;
  localparam int KINDS                = 32;
  localparam int QPP_SIZES            = 124;

  // Slot configurations written by model/vectors.py
  localparam int CONFIG_K64     = 0;
  localparam int CONFIG_K88     = 1;
  localparam int CONFIG_LARGEST = 2;
  localparam int CONFIG_SMALL   = 3;
  localparam int CONFIG_NR_MAX  = 4;
  localparam int CONFIG_MEDIUM  = 5;
  localparam int CONFIG_N64     = 6;
  localparam int CONFIG_N256    = 7;
  localparam int CONFIG_CUSTOM  = 8;
  localparam int CONFIG_IL_K40  = 11;
  localparam int CONFIG_IL_K140 = 12;
  localparam int CONFIG_IL_K164 = 13;
  localparam int CONFIG_IL_K165 = 14;
  localparam int CONFIG_IL_K28  = 15;
  localparam int CONFIG_IL_K25  = 16;
  localparam int CONFIG_FILL    = 17;
  localparam int CONFIG_LOCK    = 18;
  localparam int CONFIG_SWAPPED = 19;
  localparam int CONFIG_ENTRIES = 20;
  localparam int CONFIG_NO_LAST = 21;

  localparam int POLAR_WORKLOAD = 12;

  localparam int BLOCK_MAX     = 512;
  localparam int STALL_LIMIT   = 40000;
  localparam int RESET_RECORDS = 512;

  // Slots run: cycles for the input to fill behind a held output, and for
  // the blocks of each step to leave
  localparam int LOCK_FILL_CYCLES = 3000;
  localparam int LOCK_LIMIT       = 10000;
  localparam int ENTRIES_LIMIT    = 20000;

  // Output receiver modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;
  localparam int READY_TOGGLE = 3;

  // Register access operations
  localparam int OP_IDLE     = 0;
  localparam int OP_ACCESS   = 1;
  localparam int OP_CHECK    = 2;
  localparam int OP_COMPARE  = 3;
  localparam int OP_LOAD     = 4;
  localparam int OP_COUNTERS = 5;
  localparam int OP_CLEAR    = 6;

  // Domain states
  localparam int DOMAIN_RUNNING  = 0;
  localparam int DOMAIN_IN_RESET = 1;
  localparam int DOMAIN_LEAVING  = 2;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    int          block;
    logic        has_header;
    logic        generated;
    logic [15:0] seed;
    logic [63:0] header;
    int          data_offset;
    int          data_beats;
    int          expect_offset;
    int          expect_beats;
    int          model_cycles;
    logic [31:0] status;
    logic        undefined;
  } request_t;

  typedef struct packed {
    int          block;
    logic [31:0] data;
    logic        last;
    logic        crc_ok;
    logic [3:0]  tag;
    logic        undefined;
  } beat_t;

  typedef struct packed {
    int          id;
    int          length;
    logic        request;
    logic [63:0] bytes;
  } frame_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic [63:0] llr_data       = '0;
  logic        llr_header     = 1'b0;
  logic        llr_valid      = 1'b0;
  logic        llr_ready;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic        dec_crc_ok;
  logic [3:0]  dec_tag;
  logic        dec_ready      = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en        = 1'b0;
  logic        scan_mode      = 1'b0;
  logic [16:0] scan_in        = '0;
  logic [16:0] scan_out;

  cdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_data       (llr_data),
    .llr_header     (llr_header),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_crc_ok     (dec_crc_ok),
    .dec_tag        (dec_tag),
    .dec_ready      (dec_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name        = "workload";
  string       deferred         = "";
  int          seed             = 1;
  real         clk_period       = 1.111;
  real         watchdog_ns      = 400000.0;
  int          cycle            = 0;
  int          ring_cycle       = 0;
  int          clocks_ready     = 0;
  logic        clk_hold         = 1'b0;
  logic        timeouts_allowed = 1'b0;

  // Vector library
  logic [191:0] case_block  [CASE_BLOCKS];
  logic [63:0]  case_llr    [LLR_WORDS];
  logic [31:0]  case_out    [OUT_WORDS];
  logic [31:0]  case_config [CONFIG_WORDS];
  int           case_index  [KINDS][128];
  int           case_count  = 0;

  // Input driver
  request_t    request_queue [$];
  request_t    request_now      = '0;
  logic        request_busy     = 1'b0;
  logic        offered          = 1'b0;
  int          beat_index       = 0;
  int          valid_percent    = 100;
  int          withdraw_percent = 0;
  int          beats_in         = 0;
  int          headers_in       = 0;

  // Output checker
  beat_t       expect_queue [$];
  int          ready_mode       = READY_ALWAYS;
  int          ready_percent    = 100;
  logic        output_stalled   = 1'b0;
  logic [40:0] stalled_beat     = '0;
  int          output_idle      = 0;
  int          beats_out        = 0;
  int          beats_expected   = 0;
  int          blocks_out       = 0;

  // Counter shadows since the last core reset
  int          count_blocks     = 0;
  int          count_crc_fail   = 0;
  int          count_hdr_err    = 0;

  // Block statistics
  int          block_next       = 0;
  int          tag_next         = 0;
  int          block_input  [BLOCK_MAX];
  int          block_output [BLOCK_MAX];
  logic        block_done   [BLOCK_MAX];
  int          block_model  [BLOCK_MAX];
  logic        cycle_check      = 1'b0;
  logic [63:0] block_header [BLOCK_MAX];

  // Mismatching beats end the run at once, or at its end when this is set
  logic        mismatch_continues = 1'b0;
  int          mismatches         = 0;

  // Core reset tracking (edges P, Q and R of the reset section)
  logic        core_started      = 1'b0;
  int          core_state        = DOMAIN_IN_RESET;
  int          core_low_edges    = 0;
  int          core_edge_p       = 0;
  int          core_edge_q       = 0;
  int          core_ready_by     = 0;
  int          core_resets       = 0;
  logic        beat_after_reset  = 1'b0;
  int          beats_after_reset = 0;
  int          reset_takes       = 0;
  real         reset_fall_time  [RESET_RECORDS];
  real         reset_leave_time [RESET_RECORDS];
  int          reset_records     = 0;

  // Ring driver and monitor
  frame_t      ring_queue [$];
  frame_t      ring_frame_now   = '0;
  logic        ring_sending     = 1'b0;
  int          ring_byte        = 0;
  int          ring_gap         = 0;
  int          ring_in_id       = -1;
  int          ring_in_index    = 0;
  logic        ring_in_replace  = 1'b0;
  int          ring_in_length   = 0;
  logic        ring_started     = 1'b0;
  int          ring_state       = DOMAIN_IN_RESET;
  int          ring_low_edges   = 0;
  int          ring_high_edges  = 0;
  int          ring_resets      = 0;
  logic        ring_noise       = 1'b0;
  int          ring_next_id     = 0;
  logic        history_valid   [32];
  logic [7:0]  history_data    [32];
  int          history_id      [32];
  int          history_index   [32];
  int          history_length  [32];
  logic        history_replace [32];
  logic [63:0] frame_bytes       [RING_IDS];
  logic [7:0]  frame_status      [RING_IDS];
  logic [31:0] frame_data        [RING_IDS];
  logic        frame_done        [RING_IDS];
  logic        frame_dropped     [RING_IDS];
  logic        frame_request     [RING_IDS];
  real         frame_start_time  [RING_IDS];
  real         frame_end_time    [RING_IDS];
  real         frame_status_time [RING_IDS];

  // Register access process
  int          service_op       = OP_IDLE;
  logic [7:0]  service_command  = 8'h00;
  logic [15:0] service_address  = 16'h0;
  logic [31:0] service_data     = 32'h0;
  logic [7:0]  service_expected = 8'h00;
  logic [7:0]  service_status   = 8'h00;
  logic [31:0] service_result   = 32'h0;
  int          service_slot     = 0;
  int          service_config   = 0;
  int          service_count    = 0;

  // Loop bounds held in variables, which keeps the compiler from unrolling
  // the loops around inlined tasks
  int          schedule_words    = 64;
  int          background_batch  = 6;
  int          sweep_phases      = 30;
  int          ring_reset_phases = 5;
  int          reset_pairs       = 96;
  int          broken_cases      = 5;

  // Background ring traffic
  logic [31:0] background_slot0    = 32'h0;
  logic        background_on       = 1'b0;
  logic        background_busy     = 1'b0;
  int          background_reads    = 0;
  int          background_fails    = 0;
  int          background_in_reset = 0;

  // ==========================================================================
  // Messages
  // ==========================================================================

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (test %s, %0t ps, clk cycle %0d)", message, test_name, $time, cycle);
    $error("%s", message);
    $finish;
  endfunction

  // A finding that lets the run go on, reported as a failure at its end
  function automatic void fail_later(input string message);
    $display("BENCH FAIL: %s (test %s, %0t ps, clk cycle %0d)", message, test_name, $time, cycle);
    if (deferred == "")
      deferred = message;
  endfunction

  function automatic void note(input string message);
    $display("%-12s %s", test_name, message);
  endfunction

  // ==========================================================================
  // Clocks, watchdog
  // ==========================================================================

  initial begin : core_clock
    real high;
    real low;
    if ($value$plusargs("period_ns=%f", clk_period) == 0)
      clk_period = 1.111;
    high = $rtoi(clk_period * 500.0) / 1000.0;
    low  = clk_period - high;
    clocks_ready = 1;
    forever begin
      #(low);
      if (!clk_hold)
        clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  // The ring clock starts with an offset that is no multiple of the core period.
  initial begin : ring_clock
    #3.317;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  // ==========================================================================
  // Vector library
  // ==========================================================================

  function automatic request_t case_request(input int kind, input int number, input int slot);
    request_t request;
    int       b;
    b = case_index[kind][number];
    if (b < 0)
      fail($sformatf("vector library has no block %0d of kind %0d", number, kind));
    request               = '0;
    request.block         = -1;
    request.has_header    = 1'b1;
    request.generated     = case_block[b][168];
    request.seed          = case_block[b][191:176];
    request.header        = case_llr[case_block[b][159:128]];
    request.data_offset   = case_block[b][159:128] + 1;
    request.data_beats    = case_block[b][127:96] - 1;
    request.expect_offset = case_block[b][95:64];
    request.expect_beats  = case_block[b][63:32];
    request.model_cycles  = case_block[b][31:0];
    if (slot >= 0)
      request.header[3:2] = slot[1:0];
    return request;
  endfunction

  function automatic int config_word(input int config_index, input int word);
    return case_config[65 * config_index + word];
  endfunction

  // Header with one field changed, answered by an error status
  function automatic request_t error_request(input request_t base, input logic [63:0] header,
                                             input int data_beats, input logic [1:0] error_code);
    request_t request;
    request               = base;
    request.header        = header;
    request.data_beats    = data_beats;
    request.expect_offset = -1;
    request.expect_beats  = 1;
    request.status        = '0;
    request.status[1]     = 1'b1;
    request.status[3:2]   = error_code;
    request.status[5:4]   = header[1:0];
    request.status[17:6]  = header[19:8];
    return request;
  endfunction

  function automatic request_t data_only_request(input request_t base, input int data_beats);
    request_t request;
    request              = base;
    request.has_header   = 1'b0;
    request.data_beats   = data_beats;
    request.expect_beats = 0;
    return request;
  endfunction

  // ==========================================================================
  // Core agent
  // ==========================================================================

  function automatic int request_beats(input request_t request);
    return request.data_beats + (request.has_header ? 1 : 0);
  endfunction

  // Generated data beats, the same as model/vectors.py computes: the murmur3
  // finalizer of a counter, each byte halved to an LLR of -64 to 63
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    return x ^ (x >> 16);
  endfunction

  function automatic logic [63:0] generated_beat(input logic [15:0] seed, input int index);
    logic [63:0] word;
    word = {mix({seed, 16'h0} + 32'(2 * index + 1)), mix({seed, 16'h0} + 32'(2 * index))};
    for (int lane = 0; lane < 8; lane++)
      word[8 * lane +: 8] = 8'($signed(word[8 * lane +: 8]) >>> 1);
    return word;
  endfunction

  function automatic logic [63:0] request_beat(input request_t request, input int index);
    if (request.has_header && index == 0)
      return request.header;
    if (request.generated)
      return generated_beat(request.seed, index - 1);
    return case_llr[request.data_offset + index - (request.has_header ? 1 : 0)];
  endfunction

  function automatic void expect_block(input request_t request);
    beat_t beat;
    logic [3:0] tag;
    tag = request.header[7:4];
    if (request.expect_beats == 0)
      return;
    for (int i = 0; i < request.expect_beats; i++) begin
      beat.block  = request.block;
      beat.tag    = tag;
      beat.last   = (i == request.expect_beats - 1);
      beat.data   = request.expect_offset < 0 ? request.status : case_out[request.expect_offset + i];
      if (beat.last)
        beat.data[21:18] = tag;
      beat.crc_ok    = beat.last & beat.data[0];
      beat.undefined = request.undefined;
      expect_queue.push_back(beat);
      beats_expected++;
    end
  endfunction

  function automatic void core_flush();
    beats_expected -= expect_queue.size();
    request_queue.delete();
    expect_queue.delete();
    request_busy   = 1'b0;
    offered        = 1'b0;
    beat_index     = 0;
    output_stalled = 1'b0;
    count_blocks   = 0;
    count_crc_fail = 0;
    count_hdr_err  = 0;
  endfunction

  // Reset edges: P is the first edge that samples rst_n low, Q the first that
  // samples it high again, and R the last edge before llr_ready is seen at 1.
  // In scan mode the pin drives the reset directly, so P is a reset edge.
  function automatic logic core_reset_edge();
    logic flush;
    int   first_reset_edge;
    flush            = 1'b0;
    first_reset_edge = scan_mode ? 1 : 3;
    if (!rst_n) begin
      if (core_state != DOMAIN_IN_RESET) begin
        core_state     = DOMAIN_IN_RESET;
        core_low_edges = 0;
        core_edge_p    = cycle;
      end
      core_low_edges++;
      if (core_low_edges == first_reset_edge)
        flush = 1'b1;

      // The outputs hold their power-up state until the reset reaches them,
      // so they are judged from the edge after.
      if (core_low_edges == first_reset_edge + 1)
        core_started = 1'b1;
      if (core_low_edges > first_reset_edge) begin
        if (llr_ready)
          fail("llr_ready is 1 in the cycle after a core reset edge");
        if (dec_valid)
          fail("dec_valid is 1 in the cycle after a core reset edge");
      end
    end else if (core_state == DOMAIN_IN_RESET) begin
      if (core_low_edges < 3)
        fail("bench: core reset held for fewer than 3 edges");
      core_state    = DOMAIN_LEAVING;
      core_edge_q   = cycle;
      core_ready_by = core_edge_q + first_reset_edge;

      // The reset flag set at P + 3 is seen two ring edges later and
      // acknowledged in three clk edges, which bounds R.
      if (core_edge_p + 10 + $rtoi(2.0 * RING_PERIOD / clk_period) > core_ready_by)
        core_ready_by = core_edge_p + 10 + $rtoi(2.0 * RING_PERIOD / clk_period);
    end
    if (core_state == DOMAIN_LEAVING) begin
      if (dec_valid)
        fail("dec_valid is 1 before the core left reset");
      if (llr_ready) begin
        if (cycle < core_edge_q + first_reset_edge)
          fail($sformatf("llr_ready seen at 1 at edge Q + %0d after a core reset", cycle - core_edge_q));
        if (beat_after_reset && !llr_valid)
          fail("bench: no beat offered when llr_ready first rose after reset");
        core_state = DOMAIN_RUNNING;
        if (reset_records > 0)
          reset_leave_time[reset_records - 1] = $realtime - clk_period;
        reset_takes = beat_after_reset ? reset_takes + 1 : reset_takes;
        beat_after_reset = 1'b0;
      end else if (cycle > core_ready_by) begin
        fail($sformatf("llr_ready still 0 at edge P + %0d after a core reset", cycle - core_edge_p));
      end
    end
    return flush;
  endfunction

  function automatic void core_input_edge();
    if (!(offered && llr_ready))
      return;
    if (!llr_valid)
      fail("bench: beat offered without llr_valid");
    if (request_now.has_header && beat_index == 0) begin
      headers_in++;
      expect_block(request_now);
    end
    beats_in++;
    beat_index++;
    offered = 1'b0;
    if (beat_index == request_beats(request_now)) begin
      if (request_now.block >= 0)
        block_input[request_now.block] = cycle;
      request_busy = 1'b0;
    end
  endfunction

  function automatic void core_output_edge();
    beat_t       expected;
    logic        differs;
    logic        crc_ok;
    logic        hold_rule;
    logic [63:0] header;
    string       message;

    // A stalled beat stays until it is taken, except across a core reset.
    if (!core_started)
      return;
    hold_rule = core_state == DOMAIN_RUNNING || (core_state == DOMAIN_IN_RESET && core_low_edges <= 3 && !scan_mode);
    if (output_stalled && hold_rule) begin
      if (!dec_valid)
        fail("dec_valid fell before the beat was taken");
      if ({dec_data, dec_last, dec_crc_ok, dec_tag, 3'b000} != stalled_beat)
        fail("output beat changed before it was taken");
    end

    if (dec_valid && expect_queue.size() == 0)
      fail($sformatf("output beat offered with no beat outstanding: data %h last %b tag %h",
                     dec_data, dec_last, dec_tag));

    if (dec_valid && dec_ready) begin
      expected = expect_queue.pop_front();

      // A block with undefined payload and crc_ok is held to the beat count,
      // the other status fields and dec_crc_ok matching its field.
      if (expected.undefined) begin
        differs = dec_last !== expected.last || dec_tag !== expected.tag ||
                  (expected.last ? dec_data[31:1] !== expected.data[31:1] || dec_crc_ok !== dec_data[0]
                                 : dec_crc_ok !== 1'b0);
        crc_ok  = dec_data[0];
      end else begin
        differs = dec_data !== expected.data || dec_last !== expected.last || dec_crc_ok !== expected.crc_ok ||
                  dec_tag !== expected.tag;
        crc_ok  = expected.data[0];
      end
      if (differs) begin
        mismatches++;
        header  = expected.block >= 0 ? block_header[expected.block] : '0;
        message = $sformatf("block %0d (K %0d, slot %0d) beat: data %h last %b crc_ok %b tag %h",
                            expected.block, header[19:8], header[3:2], dec_data, dec_last, dec_crc_ok, dec_tag);
        message = $sformatf("%s, expected %h %b %b %h", message, expected.data, expected.last, expected.crc_ok,
                            expected.tag);
        if (mismatch_continues)
          fail_later(message);
        else
          fail(message);
      end
      beats_out++;
      output_idle = 0;
      if (expected.last) begin
        blocks_out++;
        count_blocks++;
        if (expected.data[1])
          count_hdr_err++;
        else if (!crc_ok)
          count_crc_fail++;
        if (expected.block >= 0) begin
          block_output[expected.block] = cycle;
          block_done[expected.block]   = 1'b1;
          check_cycles(expected.block);
        end
      end
    end else if (expect_queue.size() != 0 && dec_ready && core_state == DOMAIN_RUNNING) begin
      output_idle++;
      if (output_idle > STALL_LIMIT)
        fail($sformatf("no output beat for %0d cycles with %0d beats outstanding", STALL_LIMIT,
                       expect_queue.size()));
    end

    output_stalled = dec_valid && !dec_ready;
    stalled_beat   = {dec_data, dec_last, dec_crc_ok, dec_tag, 3'b000};
  endfunction

  // Turbo decode cycles against the model's count, in runs whose receiver
  // never stalls, for blocks whose input ended after the previous output.
  // The model counts from the engine start, so the input pipeline adds a few
  // cycles.
  function automatic void check_cycles(input int block);
    int difference;
    if (!cycle_check || block_model[block] == 0)
      return;
    if (block > 0 && block_output[block - 1] > block_input[block])
      return;
    difference = decode_cycles(block) - block_model[block];
    if (difference < TURBO_OVERHEAD_MIN || difference > TURBO_OVERHEAD_MAX)
      fail($sformatf("turbo block %0d took %0d decode cycles, the model %0d", block, decode_cycles(block),
                     block_model[block]));
  endfunction

  function automatic void core_drive();
    logic [63:0] noise;
    if (!request_busy && request_queue.size() != 0) begin
      request_now  = request_queue.pop_front();
      request_busy = 1'b1;
      beat_index   = 0;
    end
    // The source may withdraw a beat that was not taken.
    if (offered && withdraw_percent != 0 && $urandom_range(99) < withdraw_percent)
      offered = 1'b0;
    if (request_busy && !offered && (valid_percent >= 100 || $urandom_range(99) < valid_percent)) begin
      offered    = 1'b1;
      llr_valid  <= 1'b1;
      llr_header <= request_now.has_header && beat_index == 0;
      llr_data   <= request_beat(request_now, beat_index);
    end else if (!offered) begin
      noise      = {$urandom, $urandom};
      llr_valid  <= 1'b0;
      llr_header <= noise[0];
      llr_data   <= noise;
    end

    case (ready_mode)
      READY_RANDOM: dec_ready <= $urandom_range(99) < ready_percent;
      READY_HOLD:   dec_ready <= 1'b0;
      READY_TOGGLE: dec_ready <= !dec_ready;
      default:      dec_ready <= 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    logic flush;
    cycle++;
    flush = core_reset_edge();
    core_input_edge();
    core_output_edge();
    if (flush)
      core_flush();
    core_drive();
  end

  // ==========================================================================
  // Ring agent
  // ==========================================================================

  // A response of 0x84 is allowed when the frame met a core reset: the pin fell
  // before the status left, and byte 7 arrived less than 4 ring cycles after R.
  function automatic logic met_core_reset(input int id);
    for (int i = 0; i < reset_records; i++) begin
      if (reset_fall_time[i] <= frame_status_time[id] &&
          (reset_leave_time[i] == 0.0 || frame_end_time[id] < reset_leave_time[i] + 4.0 * RING_PERIOD + 0.5))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void ring_drop_all();
    for (int i = 0; i < 32; i++) begin
      if (history_valid[i] && history_id[i] >= 0 && !frame_done[history_id[i]])
        frame_dropped[history_id[i]] = 1'b1;
      history_valid[i] = 1'b0;
    end
    if (ring_sending && ring_byte > 0)
      frame_dropped[ring_frame_now.id] = 1'b1;
    ring_sending = 1'b0;
  endfunction

  function automatic void ring_monitor_edge();
    int   slot;
    int   id;
    int   index;
    logic taking;

    // Forwarded byte of 16 edges ago
    slot = (ring_cycle - RING_LATENCY) & 31;
    if (ring_started && ring_out_valid !== history_valid[slot])
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, history_valid[slot]));
    if (history_valid[slot]) begin
      id    = history_id[slot];
      index = history_index[slot];
      if (history_replace[slot]) begin
        if (index == 1) begin
          frame_status[id]      = ring_out_data;
          frame_status_time[id] = $realtime;
        end else begin
          frame_data[id][8 * (7 - index) +: 8] = ring_out_data;
        end
      end else if (ring_out_data !== history_data[slot]) begin
        fail($sformatf("ring byte %0d of frame %0d is %h, expected %h", index, id, ring_out_data,
                       history_data[slot]));
      end
      if (id >= 0 && index == history_length[slot] - 1 && !frame_dropped[id]) begin
        frame_done[id] = 1'b1;
        ring_check_response(id);
      end
    end

    // Ring reset: P is the first edge that samples ring_rst_n low
    if (!ring_rst_n) begin
      if (ring_state != DOMAIN_IN_RESET) begin
        ring_state     = DOMAIN_IN_RESET;
        ring_low_edges = 0;
      end
      ring_low_edges++;
      if (ring_low_edges == 3)
        ring_drop_all();
      if (ring_low_edges == 4)
        ring_started = 1'b1;
    end else if (ring_state == DOMAIN_IN_RESET) begin
      if (ring_low_edges < 3)
        fail("bench: ring reset held for fewer than 3 edges");
      ring_state      = DOMAIN_LEAVING;
      ring_high_edges = 0;
    end
    if (ring_state == DOMAIN_LEAVING) begin
      ring_high_edges++;
      if (ring_high_edges == 3)
        ring_state = DOMAIN_RUNNING;
    end

    // Byte sampled at this edge
    slot   = ring_cycle & 31;
    taking = ring_state == DOMAIN_RUNNING || (ring_state == DOMAIN_IN_RESET && ring_low_edges <= 2);
    history_valid[slot]   = taking && ring_in_valid;
    history_data[slot]    = ring_in_data;
    history_id[slot]      = ring_in_id;
    history_index[slot]   = ring_in_index;
    history_length[slot]  = ring_in_length;
    history_replace[slot] = ring_in_replace;
    if (taking && ring_in_valid && ring_in_id >= 0) begin
      if (ring_in_index == 0)
        frame_start_time[ring_in_id] = $realtime;
      if (ring_in_index == 7)
        frame_end_time[ring_in_id] = $realtime;
    end
  endfunction

  // A byte driven now is sampled at the next edge and discarded while the
  // domain is in reset or within one edge after Q.
  function automatic void ring_drive();
    logic drive;
    logic ignored;
    drive   = 1'b0;
    ignored = ring_state == DOMAIN_IN_RESET || (ring_state == DOMAIN_LEAVING && ring_high_edges < 2);
    if (ignored) begin
      if (ring_sending && ring_byte > 0)
        frame_dropped[ring_frame_now.id] = 1'b1;
      ring_sending = 1'b0;
    end else if (ring_state == DOMAIN_RUNNING || ring_high_edges >= 2) begin
      if (!ring_sending && ring_gap > 0) begin
        ring_gap--;
      end else begin
        if (!ring_sending && ring_queue.size() != 0) begin
          ring_frame_now = ring_queue.pop_front();
          ring_sending   = 1'b1;
          ring_byte      = 0;
        end
        drive = ring_sending;
      end
    end

    if (drive) begin
      ring_in_valid   <= 1'b1;
      ring_in_data    <= ring_frame_now.bytes[8 * (7 - ring_byte) +: 8];
      ring_in_id      <= ring_frame_now.id;
      ring_in_index   <= ring_byte;
      ring_in_length  <= ring_frame_now.length;
      ring_in_replace <= ring_frame_now.request && (ring_byte == 1 || ring_byte >= 4);
      ring_byte++;
      if (ring_byte == ring_frame_now.length) begin
        ring_sending = 1'b0;
        if (ring_frame_now.length < 8)
          ring_gap = 1;
      end
    end else begin
      ring_in_valid   <= ring_noise && ignored;
      ring_in_data    <= 8'($urandom_range(255));
      ring_in_id      <= -1;
      ring_in_index   <= 0;
      ring_in_length  <= 0;
      ring_in_replace <= 1'b0;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_monitor_edge();
    ring_drive();
  end

  // ==========================================================================
  // Ring requests
  // ==========================================================================

  task automatic ring_step();
    @(posedge ring_clk);
    #0.05;
  endtask

  task automatic core_step();
    @(posedge clk);
    #0.05;
  endtask

  task automatic ring_post(input logic [7:0] node, input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] data, input int length, output int id);
    frame_t frame;
    id                    = ring_next_id % RING_IDS;
    ring_next_id++;
    frame.id              = id;
    frame.length          = length;
    frame.request         = node == NODE_ADDRESS && length == 8 &&
                            (command == COMMAND_READ || command == COMMAND_WRITE);
    frame.bytes           = {node, command, address, data};
    frame_bytes[id]       = frame.bytes;
    frame_request[id]     = frame.request;
    frame_done[id]        = 1'b0;
    frame_dropped[id]     = 1'b0;
    frame_status[id]      = 8'h00;
    frame_data[id]        = '0;
    frame_start_time[id]  = 0.0;
    frame_end_time[id]    = 0.0;
    frame_status_time[id] = 0.0;
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait(input int id);
    while (!frame_done[id] && !frame_dropped[id])
      ring_step();
  endtask

  // Rules every response follows, whatever the request met
  function automatic void ring_check_response(input int id);
    logic [7:0]  command;
    logic [15:0] address;
    logic [31:0] written;
    logic [7:0]  status;
    command = frame_bytes[id][55:48];
    address = frame_bytes[id][47:32];
    written = frame_bytes[id][31:0];
    status  = frame_status[id];
    if (!frame_request[id])
      return;
    if (status == STATUS_TIMEOUT && !timeouts_allowed)
      fail($sformatf("access %h to %h timed out with the core clock running", command, address));
    if (status == STATUS_TIMEOUT && frame_data[id] !== (command == COMMAND_WRITE ? written : 32'h0))
      fail($sformatf("access %h to %h timed out with data %h", command, address, frame_data[id]));
    if (status == STATUS_TIMEOUT)
      return;
    if (command == COMMAND_READ && !(status inside {STATUS_READ, STATUS_RESET, STATUS_ADDRESS}))
      fail($sformatf("read of %h answered %h", address, status));
    if (command == COMMAND_WRITE && !(status inside {STATUS_WRITE, STATUS_BUSY, STATUS_RESET, STATUS_ADDRESS}))
      fail($sformatf("write of %h answered %h", address, status));
    if (command == COMMAND_WRITE && frame_data[id] !== written)
      fail($sformatf("write response of %h carries %h, written %h", address, frame_data[id], written));
    if (command == COMMAND_READ && status != STATUS_READ && frame_data[id] !== 32'h0)
      fail($sformatf("read of %h answered %h with data %h", address, status, frame_data[id]));
    if (status == STATUS_RESET && !met_core_reset(id))
      fail($sformatf("request to %h answered 0x84 without a core reset", address));
    if (address == REG_ID && command == COMMAND_READ && (status != STATUS_READ || frame_data[id] !== ID_VALUE))
      fail($sformatf("ID read answered %h with %h", status, frame_data[id]));
    if (address == REG_STATUS && command == COMMAND_READ) begin
      if (status != STATUS_READ)
        fail($sformatf("STATUS read answered %h", status));
      if (frame_data[id][1] && (frame_data[id] !== 32'h2 || !met_core_reset(id)))
        fail($sformatf("STATUS read %h", frame_data[id]));
    end
  endfunction

  // One process makes the register accesses of the sequence, so that the
  // access code is compiled once.
  initial begin : ring_service
    int          ids [65];
    int          id;
    logic [31:0] expected;
    forever begin
      while (service_op == OP_IDLE)
        ring_step();

      case (service_op)

        // Schedule words back to back, then SLOT_CFG with VALID
        OP_LOAD: begin
          for (int j = 0; j < schedule_words; j++)
            ring_post(NODE_ADDRESS, COMMAND_WRITE, REG_SCHED + 16'(4 * (schedule_words * service_slot + j)),
                      config_word(service_config, 1 + j), 8, ids[j]);
          ring_post(NODE_ADDRESS, COMMAND_WRITE, REG_SLOT_CFG + 16'(4 * service_slot),
                    config_word(service_config, 0), 8, ids[schedule_words]);
          for (int j = 0; j <= schedule_words; j++) begin
            ring_wait(ids[j]);
            if (frame_dropped[ids[j]] || frame_status[ids[j]] != STATUS_WRITE)
              fail($sformatf("configuration write %0d of slot %0d answered %h", j, service_slot,
                             frame_status[ids[j]]));
          end
        end

        // Counters against the bench's counts since the last core reset
        OP_COUNTERS: begin
          for (int i = 0; i < service_count; i++) begin
            expected = i == 0 ? count_blocks : i == 1 ? count_crc_fail : count_hdr_err;
            ring_post(NODE_ADDRESS, COMMAND_READ, REG_BLOCKS + 16'(4 * i), 32'h0, 8, id);
            ring_wait(id);
            if (frame_dropped[id] || frame_status[id] != STATUS_READ || frame_data[id] !== expected)
              fail($sformatf("counter %h answered %h with %0d, expected %0d", REG_BLOCKS + 16'(4 * i),
                             frame_status[id], frame_data[id], expected));
          end
        end

        // Every SLOT_CFG written with VALID = 0
        OP_CLEAR: begin
          for (int s = 0; s < service_count; s++) begin
            ring_post(NODE_ADDRESS, COMMAND_WRITE, REG_SLOT_CFG + 16'(4 * s), 32'h0, 8, id);
            ring_wait(id);
            if (frame_dropped[id] || frame_status[id] != STATUS_WRITE)
              fail($sformatf("SLOT_CFG[%0d] write answered %h", s, frame_status[id]));
          end
        end

        // One access, checked against the expected status and data
        default: begin
          ring_post(NODE_ADDRESS, service_command, service_address, service_data, 8, id);
          ring_wait(id);
          if (frame_dropped[id])
            fail($sformatf("ring frame to %h dropped without a ring reset", service_address));
          service_status = frame_status[id];
          service_result = frame_data[id];
          if (service_op != OP_ACCESS && service_status != service_expected)
            fail($sformatf("access %h to %h answered %h, expected %h", service_command, service_address,
                           service_status, service_expected));
          if (service_op == OP_COMPARE && service_result !== service_data)
            fail($sformatf("register %h reads %h, expected %h", service_address, service_result,
                           service_data));
        end

      endcase
      service_op = OP_IDLE;
    end
  end

  task automatic ring_call(input int op, input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] data, input logic [7:0] expected);
    service_command  = command;
    service_address  = address;
    service_data     = data;
    service_expected = expected;
    service_op       = op;
    while (service_op != OP_IDLE)
      ring_step();
  endtask

  task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] result);
    ring_call(OP_ACCESS, command, address, data, 8'h00);
    status = service_status;
    result = service_result;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input logic [7:0] expected);
    ring_call(OP_CHECK, COMMAND_WRITE, address, data, expected);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] result);
    ring_call(OP_CHECK, COMMAND_READ, address, 32'h0, STATUS_READ);
    result = service_result;
  endtask

  task automatic ring_read_expect(input logic [15:0] address, input logic [31:0] expected);
    ring_call(OP_COMPARE, COMMAND_READ, address, expected, STATUS_READ);
  endtask

  // Firmware writes every SLOT_CFG before the first header.
  task automatic clear_slots();
    service_count = 4;
    ring_call(OP_CLEAR, COMMAND_WRITE, 16'h0, 32'h0, STATUS_WRITE);
  endtask

  task automatic load_slot(input int slot, input int config_index);
    service_slot   = slot;
    service_config = config_index;
    ring_call(OP_LOAD, COMMAND_WRITE, 16'h0, 32'h0, STATUS_WRITE);
  endtask

  task automatic check_counters();
    service_count = 3;
    ring_call(OP_COUNTERS, COMMAND_READ, 16'h0, 32'h0, STATUS_READ);
  endtask

  task automatic check_status_idle();
    ring_read_expect(REG_STATUS, 32'h0);
  endtask

  // Reads of ID, STATUS and SLOT_CFG[0], six frames back to back at a time
  initial begin : background_traffic
    int ids [6];
    forever begin
      while (!background_on)
        ring_step();
      background_busy = 1'b1;
      while (background_on) begin
        for (int i = 0; i < background_batch; i++)
          ring_post(NODE_ADDRESS, COMMAND_READ, i % 3 == 0 ? REG_ID : i % 3 == 1 ? REG_STATUS : REG_SLOT_CFG,
                    32'h0, 8, ids[i]);
        for (int i = 0; i < background_batch; i++) begin
          ring_wait(ids[i]);
          if (frame_dropped[ids[i]])
            fail("ring frame dropped without a ring reset");
          if (i % 3 == 2 && frame_status[ids[i]] == STATUS_READ && frame_data[ids[i]] !== background_slot0)
            fail($sformatf("SLOT_CFG[0] reads %h, expected %h", frame_data[ids[i]], background_slot0));
          if (frame_status[ids[i]] == STATUS_RESET)
            background_fails++;
          if (i % 3 == 1 && frame_data[ids[i]] == 32'h2)
            background_in_reset++;
        end
        background_reads += background_batch;
      end
      background_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic send(input request_t request);
    if (request.has_header) begin
      request.header[7:4] = 4'(tag_next);
      tag_next++;
    end
    request.block = request.expect_beats != 0 ? block_next : -1;
    if (request.expect_beats != 0) begin
      block_model[block_next]  = request.model_cycles;
      block_header[block_next] = request.header;
      block_next++;
    end
    request_queue.push_back(request);
  endtask

  task automatic wait_idle();
    while (request_busy || request_queue.size() != 0 || expect_queue.size() != 0)
      core_step();
    repeat (20)
      core_step();
  endtask

  task automatic wait_input_beats(input int beats);
    int target;
    target = beats_in + beats;
    while (beats_in < target)
      core_step();
  endtask

  task automatic wait_input_done(input int block);
    while (block_input[block] == 0)
      core_step();
  endtask

  task automatic wait_output_offered();
    while (!dec_valid)
      core_step();
  endtask

  // Decode cycles of a block: from the cycle after its last input beat, or
  // after the previous block's last output beat when it waited behind it, to
  // the cycle of its own last output beat.
  function automatic int decode_cycles(input int block);
    int start;
    start = block_input[block];
    if (block > 0 && block_done[block - 1] && block_output[block - 1] > start)
      start = block_output[block - 1];
    return block_output[block] - start;
  endfunction

  // A block that has not left within the limit is reported, and a core reset
  // then clears the engine, so that the run goes on to its next step.
  task automatic wait_idle_within(input int cycles, input string step);
    int          waited;
    logic [31:0] status;
    waited = 0;
    while ((request_busy || request_queue.size() != 0 || expect_queue.size() != 0) && waited < cycles) begin
      core_step();
      waited++;
    end
    if (waited < cycles) begin
      repeat (20)
        core_step();
      return;
    end
    ring_read(REG_STATUS, status);
    fail_later($sformatf("%s: %0d output beats outstanding after %0d cycles, STATUS %h", step,
                         expect_queue.size(), cycles, status));
    core_reset_begin();
    core_reset_end(0, 1'b0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Pin changes sit between edges, so that P and Q fall on the next edge.
  task automatic core_reset_begin();
    @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b0;
    if (reset_records == RESET_RECORDS)
      fail("bench: core reset records full");
    reset_fall_time[reset_records]  = $realtime;
    reset_leave_time[reset_records] = 0.0;
    reset_records++;
    core_resets++;
    while (!(core_state == DOMAIN_IN_RESET && core_low_edges >= 3))
      core_step();
  endtask

  task automatic core_reset_end(input int extra_edges, input logic beat_offered);
    repeat (extra_edges)
      @(posedge clk);
    #(0.4 * clk_period);
    beat_after_reset  = beat_offered;
    beats_after_reset = beat_offered ? beats_after_reset + 1 : beats_after_reset;
    rst_n = 1'b1;
    while (core_state != DOMAIN_RUNNING)
      core_step();
  endtask

  task automatic ring_reset_pulse(input int edges);
    @(posedge ring_clk);
    #(0.4 * RING_PERIOD);
    ring_rst_n = 1'b0;
    ring_resets++;
    repeat (edges)
      @(posedge ring_clk);
    #(0.4 * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    int          first;
    int          polar_count;
    int          polar_sum;
    int          polar_latency;
    int          turbo_first;
    int          turbo_sum;
    int          turbo_period;
    logic [31:0] status;

    clear_slots();
    load_slot(0, CONFIG_K64);
    load_slot(1, CONFIG_K88);
    check_counters();
    cycle_check = 1'b1;

    // Polar candidates back to back, K = 64 and 88 alternating
    first = block_next;
    for (int i = 0; i < POLAR_WORKLOAD; i++)
      send(case_request(KIND_POLAR_WORKLOAD, i, -1));
    wait_input_done(first + 5);
    ring_read(REG_STATUS, status);
    note($sformatf("STATUS in polar traffic: %h (queued %0d, locked %b)", status, status[9:8], status[7:4]));
    if (status[5:4] != 2'b11 || !status[0])
      fail($sformatf("STATUS %h with candidates queued on slots 0 and 1", status));
    wait_idle();

    // Turbo blocks of K = 2,048 back to back at 8 iterations
    turbo_first = block_next;
    for (int i = 0; i < 3; i++)
      send(case_request(KIND_TURBO_LARGEST, i % 2, -1));
    wait_idle();

    polar_count   = 0;
    polar_sum     = 0;
    polar_latency = 0;
    for (int b = first; b < first + POLAR_WORKLOAD; b++) begin
      polar_sum     += decode_cycles(b);
      polar_latency += block_output[b] - block_input[b];
      polar_count++;
    end
    turbo_sum = 0;
    for (int b = turbo_first; b < turbo_first + 3; b++)
      turbo_sum += decode_cycles(b);
    turbo_period = (block_output[turbo_first + 2] - block_output[turbo_first]) / 2;

    $display("FIGURE polar_cycles %0d", polar_sum / polar_count);
    $display("FIGURE turbo_cycles %0d", turbo_sum / 3);
    note($sformatf("polar period %0d cycles, latency from last input beat %0d cycles",
                   (block_output[first + POLAR_WORKLOAD - 1] - block_output[first]) / (POLAR_WORKLOAD - 1),
                   polar_latency / polar_count));
    note($sformatf("turbo back-to-back period %0d cycles", turbo_period));
    if (polar_sum / polar_count > POLAR_LIMIT)
      fail($sformatf("polar_cycles %0d above the limit of %0d", polar_sum / polar_count, POLAR_LIMIT));
    if (turbo_sum / 3 > TURBO_LIMIT)
      fail($sformatf("turbo_cycles %0d above the limit of %0d", turbo_sum / 3, TURBO_LIMIT));

    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: maxsize
  // ==========================================================================

  task automatic test_maxsize();
    int block;
    int cycles;

    clear_slots();
    load_slot(0, CONFIG_NR_MAX);
    load_slot(2, CONFIG_LARGEST);
    load_slot(3, CONFIG_SMALL);
    cycle_check = 1'b1;

    // Turbo K = 2,048 at 8 iterations alone
    block = block_next;
    send(case_request(KIND_TURBO_LARGEST, 0, -1));
    wait_idle();
    cycles = decode_cycles(block);
    note($sformatf("turbo K 2048 decode cycles %0d", cycles));
    if (cycles > TURBO_LIMIT)
      fail($sformatf("turbo K 2048 took %0d decode cycles, above %0d", cycles, TURBO_LIMIT));

    // Largest and smallest sizes
    for (int i = 0; i < 2; i++) begin
      send(case_request(KIND_POLAR_LARGEST, i, 2));
      send(case_request(KIND_POLAR_NR_MAX, i, 0));
      send(case_request(KIND_POLAR_SMALL, i, 3));
      send(case_request(KIND_TURBO_SMALL, i, -1));
    end
    send(case_request(KIND_TURBO_LARGEST, 1, -1));
    wait_idle();

    // The other code lengths and turbo window widths
    load_slot(1, CONFIG_N64);
    load_slot(3, CONFIG_N256);
    for (int i = 0; i < 3; i++)
      send(case_request(KIND_TURBO_VARIED, i, -1));
    for (int i = 0; i < 2; i++) begin
      send(case_request(KIND_POLAR_N64, i, 1));
      send(case_request(KIND_POLAR_N256, i, 3));
    end
    wait_idle();
    for (int b = block + 1; b < block_next; b++)
      note($sformatf("block %0d decode cycles %0d", b, decode_cycles(b)));

    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: sizes
  // ==========================================================================

  task automatic test_sizes();
    int config_index;

    // Random LLRs on every slot configuration, four slots at a time, then
    // schedules with one-leaf nodes, k = 0 nodes, two-leaf splits and a
    // right R0 child under noise
    clear_slots();
    cycle_check = 1'b1;
    for (int group = 0; group < (CONFIG_RANDOM + 3) / 4; group++) begin
      for (int slot = 0; slot < 4; slot++) begin
        config_index = 4 * group + slot;
        if (config_index < CONFIG_RANDOM) begin
          load_slot(slot, config_index);
          send(case_request(KIND_POLAR_RANDOM, 2 * config_index, -1));
          send(case_request(KIND_POLAR_RANDOM, 2 * config_index + 1, -1));
        end
      end
      wait_idle();
    end
    for (int slot = 0; slot < 3; slot++)
      load_slot(slot, CONFIG_CUSTOM + slot);
    for (int i = 0; i < 6; i++)
      send(case_request(KIND_POLAR_CUSTOM, i, i / 2));
    wait_idle();

    // Every QPP size, with generated data beats
    for (int i = 0; i < QPP_SIZES; i++)
      send(case_request(KIND_TURBO_SWEEP, i, -1));
    wait_idle();

    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: ties
  // ==========================================================================

  // LLRs of -2 to 2 make path metrics tie, so every candidate rests on the
  // exact key order of the list steps and on the final (PM, slot) select.
  task automatic test_ties();
    int count;

    clear_slots();
    load_slot(0, CONFIG_NR_MAX);
    load_slot(1, CONFIG_N256);
    load_slot(2, CONFIG_CUSTOM + 2);
    load_slot(3, CONFIG_CUSTOM + 1);
    count = 0;
    while (count < 128 && case_index[KIND_POLAR_TIES][count] >= 0) begin
      send(case_request(KIND_POLAR_TIES, count, -1));
      count++;
    end
    if (count == 0)
      fail("vector library has no tie candidates");
    wait_idle();

    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: interleaver
  // ==========================================================================

  task automatic load_checked(input int slot, input int config_index);
    logic [31:0] value;
    load_slot(slot, config_index);
    ring_read(REG_SLOT_CFG + 16'(4 * slot), value);
    if (value !== config_word(config_index, 0))
      fail_later($sformatf("SLOT_CFG[%0d] reads %h, written %h", slot, value, config_word(config_index, 0)));
  endtask

  task automatic send_kind(input int kind);
    int count;
    count = 0;
    while (count < 128 && case_index[kind][count] >= 0) begin
      send(case_request(kind, count, -1));
      count++;
    end
    if (count == 0)
      fail($sformatf("vector library has no blocks of kind %0d", kind));
  endtask

  // Candidates with IL = 1 at K = 25 to 164, IL = 1 at K = 165 where the bit
  // is ignored, and K = 164 with IL = 0 between them. Every mismatching beat
  // is reported before the run fails.
  task automatic test_interleaver();
    logic [31:0] slot_cfg;

    mismatch_continues = 1'b1;
    clear_slots();

    // K = 64, 88, 40 and 140
    load_checked(0, CONFIG_K64);
    load_checked(1, CONFIG_K88);
    load_checked(2, CONFIG_IL_K40);
    load_checked(3, CONFIG_IL_K140);
    send_kind(KIND_POLAR_IL_FIRST);
    wait_idle();

    // K = 164 with IL = 1 and 0, K = 165, K = 28
    load_checked(0, CONFIG_IL_K164);
    load_checked(1, CONFIG_IL_K165);
    load_checked(2, CONFIG_NR_MAX);
    load_checked(3, CONFIG_IL_K28);
    send(case_request(KIND_POLAR_NR_MAX, 0, 2));
    send_kind(KIND_POLAR_IL_SECOND);
    send(case_request(KIND_POLAR_NR_MAX, 1, 2));
    wait_idle();

    // The IL bit alone switches slot 0 between the two K = 164 codes, whose
    // schedules are the same.
    slot_cfg = config_word(CONFIG_IL_K164, 0);
    if (slot_cfg[16] !== 1'b1 || (slot_cfg ^ config_word(CONFIG_NR_MAX, 0)) !== 32'h0001_0000)
      fail("bench: K = 164 configurations differ in more than IL");
    ring_write(REG_SLOT_CFG, slot_cfg & ~32'h0001_0000, STATUS_WRITE);
    send(case_request(KIND_POLAR_NR_MAX, 0, 0));
    wait_idle();
    ring_write(REG_SLOT_CFG, slot_cfg, STATUS_WRITE);
    send(case_request(KIND_POLAR_IL_SECOND, 0, -1));
    wait_idle();

    // K = 25, the shortest pattern
    load_checked(3, CONFIG_IL_K25);
    send_kind(KIND_POLAR_IL_K25);
    wait_idle();

    note($sformatf("%0d blocks, %0d beats differ from the model", blocks_out, mismatches));
    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    int          headers;
    logic [31:0] status;
    request_t    request;

    clear_slots();
    load_slot(0, CONFIG_K64);
    load_slot(1, CONFIG_K88);
    load_slot(3, CONFIG_MEDIUM);

    // Random source and receiver
    valid_percent    = 60;
    withdraw_percent = 20;
    ready_mode       = READY_RANDOM;
    ready_percent    = 50;
    for (int i = 0; i < 4; i++)
      send(case_request(KIND_POLAR_WORKLOAD, i, -1));
    send(case_request(KIND_TURBO_SMALL, 0, -1));
    send(case_request(KIND_POLAR_MEDIUM, 0, 3));
    send(case_request(KIND_TURBO_MEDIUM, 0, -1));
    wait_idle();

    // Slow receiver, fast source
    valid_percent    = 100;
    withdraw_percent = 0;
    ready_percent = 10;
    for (int i = 4; i < 8; i++)
      send(case_request(KIND_POLAR_WORKLOAD, i, -1));
    send(case_request(KIND_POLAR_MEDIUM, 1, 3));
    send(case_request(KIND_TURBO_SMALL, 1, -1));
    wait_idle();

    // Fast receiver, slow source
    valid_percent = 20;
    ready_percent = 95;
    for (int i = 8; i < 10; i++)
      send(case_request(KIND_POLAR_WORKLOAD, i, -1));
    wait_idle();

    // Receiver toggling every cycle, and held off until the queue fills
    valid_percent = 100;
    ready_mode    = READY_TOGGLE;
    send(case_request(KIND_TURBO_MEDIUM, 1, -1));
    send(case_request(KIND_POLAR_WORKLOAD, 10, -1));
    wait_idle();
    // One candidate held at the engine behind the stalled output and two queued
    // behind it, then the input registers take at most the next header and one
    // data beat.
    ready_mode = READY_HOLD;
    headers = headers_in;
    for (int i = 0; i < 6; i++)
      send(case_request(KIND_POLAR_WORKLOAD, i, -1));
    repeat (6000)
      core_step();
    note($sformatf("output held: %0d headers taken, %0d blocks waiting", headers_in - headers,
                   request_queue.size() + (request_busy ? 1 : 0)));
    if (headers_in - headers < 4 || headers_in - headers > 5)
      fail($sformatf("%0d headers taken while the output was held, expected 4 or 5", headers_in - headers));
    ring_read(REG_STATUS, status);
    note($sformatf("STATUS with the output held: %h", status));
    if (status[9:8] != 2'd2 || status[5:4] != 2'b11 || !status[0])
      fail_later($sformatf("STATUS %h with two candidates queued behind a held result", status));
    ready_mode = READY_ALWAYS;
    wait_idle();

    // Error headers queued behind held results
    ready_mode = READY_HOLD;
    request = case_request(KIND_POLAR_WORKLOAD, 6, -1);
    send(request);
    request.header[1:0] = 2'd3;
    send(error_request(request, request.header, 2, 2'd1));
    send(case_request(KIND_POLAR_WORKLOAD, 7, -1));
    send(error_request(request, request.header, 0, 2'd1));
    repeat (3000)
      core_step();
    ready_mode = READY_RANDOM;
    wait_idle();

    if (beats_out != beats_expected)
      fail($sformatf("%0d output beats for %0d expected", beats_out, beats_expected));
    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic test_errors();
    request_t    polar;
    request_t    turbo;
    request_t    request;
    logic [63:0] header;

    clear_slots();
    load_slot(0, CONFIG_K64);
    ring_write(REG_SLOT_CFG + 16'd4, config_word(CONFIG_K88, 0) & 32'h7FFF_FFFF, STATUS_WRITE);
    check_counters();

    polar = case_request(KIND_POLAR_WORKLOAD, 0, 0);
    turbo = case_request(KIND_TURBO_SMALL, 0, -1);

    // Data beats with no block to belong to
    send(data_only_request(polar, 5));

    // Bad code type
    header = polar.header;
    header[1:0] = 2'd2;
    send(error_request(polar, header, 8, 2'd1));
    header[1:0] = 2'd3;
    send(error_request(polar, header, 3, 2'd1));

    // Turbo K not a QPP size of at most 2,048
    header = turbo.header;
    header[19:8] = 12'd2056;
    send(error_request(turbo, header, 20, 2'd1));
    header[19:8] = 12'd44;
    send(error_request(turbo, header, 17, 2'd1));
    header[19:8] = 12'd520;
    send(error_request(turbo, header, 0, 2'd1));

    // Turbo iterations out of range
    header = turbo.header;
    header[27:24] = 4'd0;
    send(error_request(turbo, header, 17, 2'd1));
    header[27:24] = 4'd9;
    send(error_request(turbo, header, 2, 2'd1));

    // Polar fields out of range, then slot mismatches
    header = polar.header;
    header[23:20] = 4'd10;
    send(error_request(polar, header, 4, 2'd1));
    header[23:20] = 4'd4;
    send(error_request(polar, header, 4, 2'd1));
    header = polar.header;
    header[19:8] = 12'd24;
    send(error_request(polar, header, 4, 2'd1));
    header[19:8] = 12'd600;
    send(error_request(polar, header, 4, 2'd1));
    header = polar.header;
    header[3:2] = 2'd1;
    send(error_request(polar, header, 64, 2'd2));
    header[3:2] = 2'd2;
    send(error_request(polar, header, 1, 2'd2));
    header = polar.header;
    header[19:8] = 12'd88;
    send(error_request(polar, header, 64, 2'd2));
    header = polar.header;
    header[23:20] = 4'd8;
    send(error_request(polar, header, 32, 2'd2));

    // The lowest code wins
    header = polar.header;
    header[3:2]   = 2'd1;
    header[23:20] = 4'd10;
    send(error_request(polar, header, 4, 2'd1));

    // Short blocks, cut by the next header
    send(error_request(polar, polar.header, 30, 2'd3));
    request = case_request(KIND_TURBO_SMALL, 1, -1);
    send(error_request(request, request.header, 16, 2'd3));
    header = polar.header;
    header[1:0] = 2'd2;
    send(error_request(polar, header, 0, 2'd1));

    // A wrong RNTI fails the CRC.
    send(case_request(KIND_POLAR_RNTI, 0, 0));

    // Fields that the code ignores, and reserved bits
    request = case_request(KIND_POLAR_WORKLOAD, 4, 0);
    request.header[27:24] = 4'd9;
    request.header[63:44] = 20'hA5C3F;
    send(request);
    request = case_request(KIND_TURBO_SMALL, 1, -1);
    request.header[3:2]   = 2'd3;
    request.header[23:20] = 4'd15;
    request.header[43:28] = 16'hFFFF;
    request.header[63:44] = 20'hFFFFF;
    send(request);

    // Good blocks after the errors, with beats beyond the length of one
    send(polar);
    send(data_only_request(polar, 4));
    send(turbo);
    send(case_request(KIND_POLAR_WORKLOAD, 2, 0));
    wait_idle();

    note($sformatf("%0d blocks, %0d error blocks", count_blocks, count_hdr_err));
    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================

  task automatic test_ring();
    int          first;
    int          ids [4];
    int          id;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [7:0]  answer;
    logic [31:0] result;
    int          offset;
    int          served;
    int          refused;

    clear_slots();
    load_slot(0, CONFIG_K64);
    load_slot(1, CONFIG_K88);
    load_slot(3, CONFIG_SMALL);
    check_counters();

    // Back-to-back candidates on slots 0 and 1
    first = block_next;
    for (int i = 0; i < POLAR_WORKLOAD; i++)
      send(case_request(KIND_POLAR_WORKLOAD, i, -1));
    while (headers_in < 3)
      core_step();

    // Locked slots answer busy and keep their contents
    ring_read(REG_STATUS, status);
    if (status[5:4] != 2'b11 || status[7:6] != 2'b00)
      fail($sformatf("STATUS %h with slots 0 and 1 in use", status));
    ring_write(REG_SLOT_CFG, config_word(CONFIG_K64, 0) ^ 32'h0000_0010, STATUS_BUSY);
    ring_write(REG_SCHED + 16'(4 * 3), 32'hFFFF_FFFF, STATUS_BUSY);
    ring_write(REG_SLOT_CFG + 16'd4, 32'h0, STATUS_BUSY);
    ring_write(REG_SCHED + 16'(4 * 127), 32'h0, STATUS_BUSY);

    // Reload of free slot 2 during traffic
    load_slot(2, CONFIG_NR_MAX);
    if (block_done[first + POLAR_WORKLOAD - 1])
      fail("bench: candidate traffic ended before the reload");

    // Unchanged frames, bad addresses, a frame cut short
    ring_post(8'h2D, COMMAND_WRITE, REG_SLOT_CFG + 16'd8, 32'h0, 8, ids[0]);
    ring_post(NODE_ADDRESS, STATUS_WRITE, REG_SLOT_CFG + 16'd8, 32'h0, 8, ids[1]);
    ring_post(NODE_ADDRESS, 8'h03, REG_SLOT_CFG + 16'd8, 32'h0, 8, ids[2]);
    ring_post(NODE_ADDRESS, COMMAND_WRITE, REG_SLOT_CFG + 16'd8, 32'h0, 6, ids[3]);
    for (int i = 0; i < 4; i++) begin
      ring_wait(ids[i]);
      if (frame_dropped[ids[i]])
        fail("pass-through frame dropped");
    end
    ring_access(COMMAND_READ, 16'h0040, 32'h0, answer, result);
    if (answer != STATUS_ADDRESS)
      fail($sformatf("read of unmapped 0040 answered %h", answer));
    ring_access(COMMAND_WRITE, 16'h2000, 32'h1234, answer, result);
    if (answer != STATUS_ADDRESS)
      fail($sformatf("write of unmapped 2000 answered %h", answer));
    ring_access(COMMAND_READ, REG_SLOT_CFG + 16'd2, 32'h0, answer, result);
    if (answer != STATUS_ADDRESS)
      fail($sformatf("unaligned read answered %h", answer));
    ring_access(COMMAND_WRITE, REG_ID, 32'h0, answer, result);
    if (answer != STATUS_ADDRESS)
      fail($sformatf("write of ID answered %h", answer));
    ring_access(COMMAND_WRITE, REG_BLOCKS, 32'h0, answer, result);
    if (answer != STATUS_ADDRESS)
      fail($sformatf("write of BLOCKS answered %h", answer));

    // Contents after the refused writes, and of the reloaded slot
    ring_read_expect(REG_SLOT_CFG, config_word(CONFIG_K64, 0));
    ring_read_expect(REG_SCHED + 16'(4 * 3), config_word(CONFIG_K64, 4));
    ring_read_expect(REG_SLOT_CFG + 16'd4, config_word(CONFIG_K88, 0));
    ring_read_expect(REG_SCHED + 16'(4 * 127), config_word(CONFIG_K88, 64));
    ring_read_expect(REG_SLOT_CFG + 16'd8, config_word(CONFIG_NR_MAX, 0));
    ring_read_expect(REG_SCHED + 16'(4 * 128), config_word(CONFIG_NR_MAX, 1));
    ring_read_expect(REG_SCHED + 16'(4 * 191), config_word(CONFIG_NR_MAX, 64));
    ring_read_expect(REG_ID, ID_VALUE);

    // Unused SLOT_CFG bits are ignored and read as 0, and IL reads as written.
    ring_write(REG_SLOT_CFG + 16'd12, config_word(CONFIG_SMALL, 0) | 32'h7FFF_0000, STATUS_WRITE);
    ring_read_expect(REG_SLOT_CFG + 16'd12, config_word(CONFIG_SMALL, 0) | 32'h0001_0000);
    ring_write(REG_SLOT_CFG + 16'd12, config_word(CONFIG_SMALL, 0) | 32'h7FFE_0000, STATUS_WRITE);
    ring_read_expect(REG_SLOT_CFG + 16'd12, config_word(CONFIG_SMALL, 0));

    // The reloaded slot decodes.
    send(case_request(KIND_POLAR_NR_MAX, 0, 2));
    send(case_request(KIND_POLAR_WORKLOAD, 1, -1));
    wait_idle();
    check_counters();
    check_status_idle();

    // Short core resets at a sweep of phases of a write, a read and a STATUS read
    served  = 0;
    refused = 0;
    for (int phase = 0; phase < sweep_phases; phase++) begin
      logic        is_write;
      logic        is_status;
      logic [15:0] address;
      is_write  = phase < 12;
      is_status = phase >= 24;
      address   = is_status ? REG_STATUS : (phase % 2) == 0 ? REG_SLOT_CFG + 16'd12 : REG_SCHED + 16'(4 * 255);
      new_value = (phase % 2) == 0 ? (32'h8000_0005 | (32'(25 + phase) << 4)) : 32'h0000_8000 | phase;
      if (!is_write)
        new_value = 32'h0;
      ring_read(address, old_value);
      ring_post(NODE_ADDRESS, is_write ? COMMAND_WRITE : COMMAND_READ, address, new_value, 8, id);
      while (frame_start_time[id] == 0.0)
        ring_step();
      offset = (phase % 12) * 19;
      #(offset);
      core_reset_begin();
      core_reset_end(0, 1'b0);
      ring_wait(id);
      if (frame_dropped[id])
        fail("ring frame dropped by a core reset");
      answer = frame_status[id];
      if (answer == STATUS_RESET || (is_status && frame_data[id] == 32'h2))
        refused++;
      else
        served++;
      if (!is_status) begin
        ring_read(address, value);
        if (is_write && answer == STATUS_WRITE && value !== new_value)
          fail($sformatf("write answered 0x82 at phase %0d, register holds %h", phase, value));
        if (is_write && answer == STATUS_RESET && value !== new_value && value !== old_value)
          fail($sformatf("write answered 0x84 at phase %0d, register holds %h", phase, value));
        if (!is_write && value !== old_value)
          fail($sformatf("read at phase %0d changed the register to %h", phase, value));
        if (!is_write && answer == STATUS_READ && frame_data[id] !== old_value)
          fail($sformatf("read at phase %0d returned %h, register holds %h", phase, frame_data[id], old_value));
        if (is_write && answer == STATUS_RESET) begin
          ring_write(address, new_value, STATUS_WRITE);
          ring_read_expect(address, new_value);
        end
      end
    end
    note($sformatf("core reset sweep: %0d requests served, %0d met the reset", served, refused));
    if (served == 0 || refused == 0)
      fail("core reset sweep did not reach both outcomes");

    // With the core clock stopped, core registers time out and ID answers.
    timeouts_allowed = 1'b1;
    clk_hold         = 1'b1;
    ring_post(NODE_ADDRESS, COMMAND_READ, REG_SLOT_CFG, 32'h0, 8, ids[0]);
    ring_post(NODE_ADDRESS, COMMAND_READ, REG_STATUS, 32'h0, 8, ids[1]);
    ring_post(NODE_ADDRESS, COMMAND_READ, REG_ID, 32'h0, 8, ids[2]);
    ring_post(NODE_ADDRESS, COMMAND_WRITE, REG_SCHED + 16'(4 * 255), 32'h0000_7777, 8, ids[3]);
    for (int i = 0; i < 4; i++) begin
      ring_wait(ids[i]);
      if (frame_dropped[ids[i]] || frame_status[ids[i]] != (i == 2 ? STATUS_READ : STATUS_TIMEOUT))
        fail($sformatf("request %0d answered %h with the core clock stopped", i, frame_status[ids[i]]));
    end
    repeat (10)
      ring_step();
    clk_hold = 1'b0;
    repeat (10)
      ring_step();
    timeouts_allowed = 1'b0;
    ring_read_expect(REG_SLOT_CFG, config_word(CONFIG_K64, 0));
    ring_read_expect(REG_STATUS, 32'h0);

    // Slot 3 restored and decoding
    ring_write(REG_SCHED + 16'(4 * 255), config_word(CONFIG_SMALL, 64), STATUS_WRITE);
    ring_write(REG_SLOT_CFG + 16'd12, config_word(CONFIG_SMALL, 0), STATUS_WRITE);
    send(case_request(KIND_POLAR_SMALL, 0, 3));
    send(case_request(KIND_POLAR_WORKLOAD, 0, -1));
    wait_idle();
    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================

  task automatic test_reset();
    int          block;
    int          id;
    logic [31:0] slot3;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;

    clear_slots();
    load_slot(0, CONFIG_K64);
    load_slot(1, CONFIG_K88);
    slot3 = config_word(CONFIG_SMALL, 0) & 32'h7FFF_FFFF;
    ring_write(REG_SLOT_CFG + 16'd12, slot3, STATUS_WRITE);
    background_slot0 = config_word(CONFIG_K64, 0);
    background_on    = 1'b1;

    // Polar, mid-beat; turbo decodes after it
    send(case_request(KIND_POLAR_WORKLOAD, 0, -1));
    wait_input_beats(21);
    core_reset_begin();
    send(case_request(KIND_TURBO_SMALL, 0, -1));
    core_reset_end(30, 1'b1);
    wait_idle();

    // Polar, mid-decode
    block = block_next;
    send(case_request(KIND_POLAR_WORKLOAD, 1, -1));
    wait_input_done(block);
    repeat (300)
      core_step();
    core_reset_begin();
    send(case_request(KIND_TURBO_MEDIUM, 0, -1));
    core_reset_end(150, 1'b1);
    wait_idle();

    // Polar, mid-output with the receiver stalled
    ready_mode = READY_HOLD;
    send(case_request(KIND_POLAR_WORKLOAD, 2, -1));
    send(case_request(KIND_POLAR_WORKLOAD, 3, -1));
    wait_output_offered();
    ready_mode = READY_ALWAYS;
    core_step();
    ready_mode = READY_HOLD;
    repeat (10)
      core_step();
    core_reset_begin();
    ready_mode = READY_ALWAYS;
    send(case_request(KIND_TURBO_SMALL, 1, -1));
    core_reset_end(0, 1'b1);
    wait_idle();

    // Turbo, mid-beat; polar decodes after it
    send(case_request(KIND_TURBO_MEDIUM, 0, -1));
    wait_input_beats(100);
    core_reset_begin();
    send(case_request(KIND_POLAR_WORKLOAD, 4, -1));
    core_reset_end(100, 1'b1);
    wait_idle();

    // Turbo, mid-decode
    block = block_next;
    send(case_request(KIND_TURBO_MEDIUM, 1, -1));
    wait_input_done(block);
    repeat (500)
      core_step();
    core_reset_begin();
    send(case_request(KIND_POLAR_WORKLOAD, 5, -1));
    core_reset_end(250, 1'b1);
    wait_idle();

    // Turbo, mid-output
    ready_mode = READY_HOLD;
    send(case_request(KIND_TURBO_MEDIUM, 0, -1));
    wait_output_offered();
    ready_mode = READY_ALWAYS;
    repeat (4)
      core_step();
    ready_mode = READY_HOLD;
    repeat (10)
      core_step();
    core_reset_begin();
    ready_mode = READY_ALWAYS;
    send(case_request(KIND_POLAR_WORKLOAD, 6, -1));
    send(case_request(KIND_TURBO_SMALL, 0, -1));
    core_reset_end(0, 1'b1);
    wait_idle();

    background_on = 1'b0;
    while (background_busy)
      ring_step();
    note($sformatf("%0d core resets, %0d beats taken at the first edge after R", core_resets, reset_takes));
    note($sformatf("%0d ring reads beside them, %0d answered 0x84, %0d read STATUS with CORE_RESET",
                   background_reads, background_fails, background_in_reset));
    if (background_fails + background_in_reset == 0)
      fail("no ring request met a core reset");
    check_counters();

    // Ring reset in mid-frame of a write while candidates decode
    block = block_next;
    for (int i = 0; i < 5; i++)
      send(case_request(KIND_POLAR_WORKLOAD, i, -1));
    send(case_request(KIND_TURBO_SMALL, 1, -1));
    wait_input_done(block + 1);
    ring_post(NODE_ADDRESS, COMMAND_WRITE, REG_SLOT_CFG + 16'd12, 32'h8000_0009, 8, id);
    while (!(ring_sending && ring_frame_now.id == id && ring_byte == 5))
      ring_step();
    ring_noise = 1'b1;
    ring_reset_pulse(3);
    ring_wait(id);
    if (!frame_dropped[id])
      fail("frame in progress survived a ring reset");
    ring_read_expect(REG_SLOT_CFG + 16'd12, slot3);
    if (block_done[block + 5])
      fail("bench: decoding ended before the ring reset");

    // Ring reset while responses are in the delay line
    ring_post(NODE_ADDRESS, COMMAND_READ, REG_ID, 32'h0, 8, id);
    ring_post(NODE_ADDRESS, COMMAND_READ, REG_SLOT_CFG, 32'h0, 8, id);
    while (frame_end_time[id] == 0.0)
      ring_step();
    ring_reset_pulse(6);
    ring_noise = 1'b0;
    ring_read_expect(REG_SLOT_CFG, config_word(CONFIG_K64, 0));
    wait_idle();

    // Ring resets while a schedule write is under way, beside decoding
    for (int i = 0; i < ring_reset_phases; i++) begin
      send(case_request(KIND_POLAR_WORKLOAD, i, -1));
      ring_read(REG_SCHED + 16'(4 * 192), old_value);
      new_value = 32'h0000_8000 | i;
      ring_post(NODE_ADDRESS, COMMAND_WRITE, REG_SCHED + 16'(4 * 192), new_value, 8, id);
      while (!(ring_sending && ring_frame_now.id == id && ring_byte == 6))
        ring_step();
      repeat (i)
        ring_step();
      ring_reset_pulse(3);
      ring_wait(id);
      ring_read(REG_SCHED + 16'(4 * 192), value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("schedule word holds %h after a ring reset, written %h over %h", value, new_value,
                       old_value));
      note($sformatf("ring reset pin low %0d cycles after byte 5: frame %s, write %s", i,
                     frame_dropped[id] ? "dropped" : "answered", value === new_value ? "done" : "not done"));
    end
    wait_idle();
    note($sformatf("%0d ring resets", ring_resets));
    check_counters();

    // In scan mode the reset pin acts at P without the synchronizer. The
    // clock gates are open then, which is no functional mode, so the mode
    // ends before the reset does.
    scan_mode = 1'b1;
    repeat (10)
      core_step();
    core_reset_begin();
    repeat (3)
      core_step();
    scan_mode = 1'b0;
    send(case_request(KIND_TURBO_SMALL, 1, -1));
    send(case_request(KIND_POLAR_WORKLOAD, 10, -1));
    core_reset_end(4, 1'b1);
    wait_idle();
    if (reset_takes != beats_after_reset)
      fail($sformatf("%0d of %0d core resets followed by a beat taken at the first edge", reset_takes,
                     beats_after_reset));
    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: slots
  // ==========================================================================

  // Four candidates of slot 0 fill the queue behind a held output, and the
  // port then takes the header of a slot 1 candidate, which waits in the input
  // registers. Slot 1 is locked from that edge, so the write finds it busy
  // and the candidate decodes with the code it met (Ports and Registers,
  // sections 6.5 and 9).
  task automatic lock_at_take(input int number, input logic [15:0] address, input logic [31:0] data);
    int          headers;
    int          block;
    logic [31:0] kept;
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0]  answer;
    logic [31:0] result;

    ring_read(address, kept);
    ready_mode = READY_HOLD;
    headers    = headers_in;
    for (int i = 0; i < 4; i++)
      send(case_request(KIND_POLAR_LOCK_FILL, i, 0));
    block = block_next;
    send(case_request(KIND_POLAR_LOCK, number, 1));
    repeat (LOCK_FILL_CYCLES)
      core_step();
    note($sformatf("output held: %0d headers and %0d beats of the slot 1 candidate taken", headers_in - headers,
                   request_now.block == block ? beat_index : 0));
    if (headers_in - headers != 5 || block_input[block] != 0)
      fail($sformatf("bench: %0d headers taken with the output held, expected 5 with slot 1 data still due",
                     headers_in - headers));

    // Locked from the take
    ring_read(REG_STATUS, status);
    note($sformatf("STATUS with the slot 1 header taken: %h", status));
    if (!status[5])
      fail_later($sformatf("STATUS %h: slot 1 not locked after its header was taken", status));
    ring_access(COMMAND_WRITE, address, data, answer, result);
    if (answer != STATUS_BUSY)
      fail_later($sformatf("write of %h to %h answered %h after the slot 1 header was taken, expected %h", data,
                           address, answer, STATUS_BUSY));
    ring_read(address, value);
    if (value !== kept)
      fail_later($sformatf("register %h holds %h after a write to locked slot 1, expected %h", address, value,
                           kept));

    // Own code decodes
    ready_mode = READY_ALWAYS;
    wait_idle_within(LOCK_LIMIT, "slot 1 candidate after the write");
    ring_write(address, kept, STATUS_WRITE);
  endtask

  // A schedule of exactly 128 entries ends at entry 128, with or without the
  // last flag (Ports and Registers, section 6.4). A slot 1 candidate behind
  // it shows that the engine is free again.
  task automatic schedule_entries(input int config_index, input string step);
    int first;
    load_slot(0, config_index);
    first = block_next;
    for (int i = 0; i < 3; i++)
      send(case_request(KIND_POLAR_ENTRIES, i, 0));
    send(case_request(KIND_POLAR_LOCK, 0, 1));
    wait_idle_within(ENTRIES_LIMIT, step);
    if (block_done[first + 2])
      note($sformatf("%s: decode cycles %0d, %0d and %0d", step, decode_cycles(first), decode_cycles(first + 1),
                     decode_cycles(first + 2)));
  endtask

  task automatic test_slots();
    mismatch_continues = 1'b1;
    clear_slots();
    load_slot(0, CONFIG_FILL);
    load_slot(1, CONFIG_LOCK);

    // Schedule word, then SLOT_CFG, after the take
    lock_at_take(0, REG_SCHED + 16'(4 * 65), config_word(CONFIG_SWAPPED, 2));
    lock_at_take(1, REG_SLOT_CFG + 16'd4, config_word(CONFIG_LOCK, 0) & 32'h7FFF_FFFF);
    check_counters();

    // 128 entries, with and without the last flag
    schedule_entries(CONFIG_ENTRIES, "128 entries with last = 1 on entry 128");
    schedule_entries(CONFIG_NO_LAST, "128 entries without a last flag");

    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Run: corners
  // ==========================================================================

  // Candidate of generated LLRs whose payload and crc_ok are left open, for a
  // slot whose schedule breaks the rules of its code
  function automatic request_t open_request(input int slot, input int n_log2, input int k, input int data_seed);
    request_t request;
    request               = '0;
    request.block         = -1;
    request.has_header    = 1'b1;
    request.generated     = 1'b1;
    request.seed          = 16'(data_seed);
    request.header[3:2]   = 2'(slot);
    request.header[19:8]  = 12'(k);
    request.header[23:20] = 4'(n_log2);
    request.data_beats    = (1 << n_log2) / 8;
    request.expect_offset = -1;
    request.expect_beats  = (k - 24 + 31) / 32 + 1;
    request.status[17:6]  = 12'(k);
    request.undefined     = 1'b1;
    return request;
  endfunction

  task automatic wait_block_done(input int block, input int limit, input string what);
    int waited;
    waited = 0;
    while (!block_done[block]) begin
      if (waited == limit)
        fail($sformatf("%s: no status beat within %0d clk cycles", what, limit));
      core_step();
      waited++;
    end
  endtask

  // STATUS.DECODING while both beats of a result wait on a held output
  task automatic corners_held_result();
    int          taken;
    logic [31:0] status;

    load_slot(3, CONFIG_SMALL);
    taken      = beats_out;
    ready_mode = READY_HOLD;
    send(case_request(KIND_POLAR_SMALL, 0, 3));
    wait_output_offered();
    repeat (20)
      core_step();
    ring_read(REG_STATUS, status);
    note($sformatf("STATUS with a payload and a status beat held: %h", status));
    if (!dec_valid || beats_out != taken)
      fail("bench: result not held on the output");
    if (!status[0])
      fail_later($sformatf("STATUS %h, DECODING 0 with both beats of a result held on the output", status));

    // One beat taken, the status beat left waiting
    ready_mode = READY_ALWAYS;
    core_step();
    ready_mode = READY_HOLD;
    repeat (20)
      core_step();
    if (beats_out != taken + 1 || !dec_valid || !dec_last)
      fail("bench: status beat not held on the output");
    ring_read(REG_STATUS, status);
    note($sformatf("STATUS with the status beat held: %h", status));
    if (!status[0])
      fail_later($sformatf("STATUS %h, DECODING 0 with the status beat held on the output", status));

    ready_mode = READY_ALWAYS;
    wait_idle();
    check_status_idle();
  endtask

  // A SLOT_CFG write and a read right behind it, with a core reset of 3 to
  // 10 clk cycles swept from byte 7 of the write to 5 ring cycles after it.
  // The reset may cut the write's access short, and the read must then be
  // answered 0x84 or served, never time out.
  task automatic corners_reset_pairs();
    int          ids [2];
    int          delay;
    int          length;
    int          met;
    int          timeouts;
    logic [31:0] value [2];
    logic [31:0] written;
    logic [31:0] held;
    logic        held_known;
    logic [7:0]  write_answer;
    logic [7:0]  read_answer;
    logic [31:0] read_data;

    value[0] = config_word(CONFIG_N64, 0) & 32'h7FFF_FFFF;
    value[1] = config_word(CONFIG_N256, 0) & 32'h7FFF_FFFF;
    ring_write(REG_SLOT_CFG + 16'd8, value[1], STATUS_WRITE);
    held       = value[1];
    held_known = 1'b1;
    met        = 0;
    timeouts   = 0;

    // The 0x86 answers are judged here, so that each names its pair.
    timeouts_allowed = 1'b1;
    for (int pair = 0; pair < reset_pairs; pair++) begin
      delay   = pair / 2;
      length  = 3 + (delay + 4 * (pair % 2)) % 8;
      written = value[pair % 2];
      ring_post(NODE_ADDRESS, COMMAND_WRITE, REG_SLOT_CFG + 16'd8, written, 8, ids[0]);
      ring_post(NODE_ADDRESS, COMMAND_READ, REG_SLOT_CFG + 16'd8, 32'h0, 8, ids[1]);
      while (frame_end_time[ids[0]] == 0.0)
        ring_step();
      repeat (delay)
        @(posedge clk);
      core_reset_begin();
      core_reset_end(length - 3, 1'b0);
      ring_wait(ids[0]);
      ring_wait(ids[1]);
      if (frame_dropped[ids[0]] || frame_dropped[ids[1]])
        fail("ring frame dropped by a core reset");
      write_answer = frame_status[ids[0]];
      read_answer  = frame_status[ids[1]];
      read_data    = frame_data[ids[1]];
      if (write_answer == STATUS_RESET || read_answer == STATUS_RESET)
        met++;

      if (!(write_answer inside {STATUS_WRITE, STATUS_RESET}))
        fail_later($sformatf("SLOT_CFG write answered %h, core reset of %0d cycles from clk edge %0d after byte 7",
                             write_answer, length, delay + 2));
      if (!(read_answer inside {STATUS_READ, STATUS_RESET})) begin
        timeouts++;
        fail_later($sformatf("SLOT_CFG read behind a write answered %h, core reset of %0d cycles from clk edge %0d %s",
                             read_answer, length, delay + 2, "after the write's byte 7"));
      end

      // Register contents seen by the read
      if (write_answer == STATUS_WRITE)
        held = written;
      held_known = held_known && (write_answer == STATUS_WRITE || held == written);
      if (read_answer == STATUS_READ) begin
        if (held_known ? read_data !== held : read_data !== value[0] && read_data !== value[1])
          fail_later($sformatf("SLOT_CFG read behind a write answered %h reads %h, written %h", write_answer,
                               read_data, written));
        held       = read_data;
        held_known = 1'b1;
      end else if (write_answer != STATUS_WRITE) begin
        held_known = 1'b0;
      end
      repeat (4)
        ring_step();
    end
    timeouts_allowed = 1'b0;
    note($sformatf("%0d write and read pairs, %0d met the core reset, %0d reads timed out", reset_pairs, met,
                   timeouts));
    if (met == 0)
      fail("no write and read pair met the core reset");
  endtask

  // Each broken schedule gives one result, and the candidate behind it
  // decodes as the model does.
  task automatic corners_broken_schedules();
    int          block;
    int          n_log2;
    logic [15:0] entry;

    load_slot(1, CONFIG_N64);
    load_slot(2, CONFIG_K64);
    for (int i = 0; i < broken_cases; i++) begin
      n_log2 = i < 2 ? 6 : 9;

      // One entry with last = 1: R0 of stage 9 and 6 at N = 64, R0 of stage 9
      // and 12 at N = 512, and R1 of stage 15 with k = 7
      case (i)
        0:       entry = 16'h8024;
        1:       entry = 16'h8018;
        2:       entry = 16'h8024;
        3:       entry = 16'h8030;
        default: entry = 16'h81FF;
      endcase
      ring_write(REG_SLOT_CFG, 32'h8000_0000 | (32'd25 << 4) | 32'(n_log2), STATUS_WRITE);
      ring_write(REG_SCHED, {16'h0, entry}, STATUS_WRITE);
      block = block_next;
      send(open_request(0, n_log2, 25, 16'h0200 + i));
      if (n_log2 == 6)
        send(case_request(KIND_POLAR_N64, i % 2, 1));
      else
        send(case_request(KIND_POLAR_WORKLOAD, 2 * (i % 2), 2));
      wait_block_done(block, 5000, $sformatf("N %0d, schedule entry %h", 1 << n_log2, entry));
      wait_block_done(block + 1, 5000, $sformatf("candidate behind schedule entry %h", entry));
      note($sformatf("N %0d, schedule entry %h: one result, then the next candidate", 1 << n_log2, entry));
    end
    wait_idle();
  endtask

  task automatic test_corners();
    clear_slots();
    corners_held_result();
    corners_reset_pairs();
    corners_broken_schedules();
    check_counters();
    check_status_idle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    for (int i = 0; i < CASE_BLOCKS; i++)
      case_block[i] = '0;
    for (int i = 0; i < BLOCK_MAX; i++) begin
      block_input[i]  = 0;
      block_output[i] = 0;
      block_done[i]   = 1'b0;
      block_model[i]  = 0;
      block_header[i] = '0;
    end
    for (int i = 0; i < 32; i++) begin
      history_valid[i]   = 1'b0;
      history_id[i]      = -1;
      history_replace[i] = 1'b0;
    end
    $readmemh("tests/cases/cdec_blocks.hex", case_block);
    $readmemh("tests/cases/cdec_llr.hex", case_llr);
    $readmemh("tests/cases/cdec_out.hex", case_out);
    $readmemh("tests/cases/cdec_config.hex", case_config);
    for (int kind = 0; kind < KINDS; kind++)
      for (int number = 0; number < 128; number++)
        case_index[kind][number] = -1;
    while (case_count < CASE_BLOCKS && case_block[case_count][191:160] != 0) begin
      for (int number = 0; number < 128; number++) begin
        if (case_index[case_block[case_count][164:160]][number] < 0) begin
          case_index[case_block[case_count][164:160]][number] = case_count;
          break;
        end
      end
      case_count++;
    end
    if (case_count == 0)
      fail("vector library not read");

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    void'($urandom(seed));
    watchdog_ns = test_name == "sizes" ? 600000.0 : 200000.0;
    wait (clocks_ready == 1);

    // Power-up reset of both domains
    #60.3;
    ring_rst_n = 1'b1;
    #13.9;
    rst_n = 1'b1;
    while (core_state != DOMAIN_RUNNING || ring_state != DOMAIN_RUNNING)
      core_step();

    case (test_name)
      "workload":     test_workload();
      "maxsize":      test_maxsize();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "ring":         test_ring();
      "sizes":        test_sizes();
      "reset":        test_reset();
      "ties":         test_ties();
      "interleaver":  test_interleaver();
      "slots":        test_slots();
      "corners":      test_corners();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may follow the last block.
    ready_mode = READY_ALWAYS;
    repeat (200)
      core_step();
    if (ring_queue.size() != 0 || ring_sending)
      fail("ring frames left unsent");
    if (beats_out != beats_expected || expect_queue.size() != 0)
      fail($sformatf("%0d output beats for %0d expected", beats_out, beats_expected));
    note($sformatf("%0d blocks, %0d output beats, %0d input beats, %0d ring frames, %0d clk cycles",
                   blocks_out, beats_out, beats_in, ring_next_id, cycle));
    if (deferred != "")
      fail(deferred);
    $display("BENCH PASS");
    $finish;
  end

endmodule
