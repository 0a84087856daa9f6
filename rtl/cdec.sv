// ============================================================================
// cdec.sv: polar-list and turbo decoder, top level
// ============================================================================

module cdec #(
  parameter int         PATH_ELEMENTS = 8,
  parameter logic [7:0] NODE_ADDRESS  = 8'h2C
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // LLR input
  input  logic [63:0] llr_data,
  input  logic        llr_header,
  input  logic        llr_valid,
  output logic        llr_ready,

  // Decoded output
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic        dec_crc_ok,
  output logic [3:0]  dec_tag,
  input  logic        dec_ready,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Scan, stitched after synthesis
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam int ROW_BITS       = 16 * PATH_ELEMENTS * 8;
  localparam int ARRAY_ELEMENTS = 8 * PATH_ELEMENTS;
  localparam int ACS_BITS       = ARRAY_ELEMENTS * 12;

  // The LLR RAM words and their packing are built for 8 elements per path,
  // so any other value stops elaboration rather than build a wrong array.
  if (PATH_ELEMENTS != 8) begin : g_path_elements
    $fatal(1, "cdec: PATH_ELEMENTS must be 8, the width of the LLR RAM words");
  end

  assign scan_out = 17'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_local;
  logic reset;
  logic ring_reset;

  cdec_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset_local)
  );

  cdec_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_pin (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset       (ring_reset)
  );

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // Input buffer
  logic                buffer_clock_enable;
  logic [3:0]          slot_valid;
  logic [47:0]         slot_k;
  logic [15:0]         slot_n_log2;
  logic [3:0]          slot_interleave;
  logic [3:0]          slot_lock;
  logic                block_started;
  logic [1:0]          queued_blocks;
  logic                input_decoding;
  logic                blk_valid;
  logic [1:0]          blk_code;
  logic [1:0]          blk_slot;
  logic [3:0]          blk_tag;
  logic [11:0]         blk_k;
  logic [3:0]          blk_n_log2;
  logic [3:0]          blk_iterations;
  logic [15:0]         blk_rnti;
  logic                blk_error;
  logic [1:0]          blk_error_code;
  logic                blk_release;
  logic                pch_rd_en;
  logic [4:0]          pch_rd_group;
  logic [63:0]         pch_rd_left;
  logic [63:0]         pch_rd_right;
  logic [2:0]          tch_rd_en;
  logic [7:0]          tch_rd_addr0;
  logic [7:0]          tch_rd_addr1;
  logic [7:0]          tch_rd_addr2;
  logic [63:0]         tch_rd_data0;
  logic [63:0]         tch_rd_data1;
  logic [63:0]         tch_rd_data2;
  logic [95:0]         tail_llr;
  logic [2:0]          chan_enable;
  logic [2:0]          chan_write;
  logic [23:0]         chan_address;
  logic [63:0]         chan_write_data;
  logic [191:0]        chan_read_data;

  // Controller
  logic [7:0]          control_sched_addr;
  logic                control_sched_ce;
  logic [31:0]         sched_read_data;
  logic [5:0]          llr_ram_addr;
  logic                llr_ram_ce;
  logic                llr_ram_we;
  logic [15:0]         crossbar_source;
  logic [1:0]          array_op;
  logic [7:0]          array_g_step;
  logic [7:0]          array_polar_mode;
  logic [7:0]          array_turbo_mode;
  logic [4:0]          array_stage_write;
  logic [15:0]         array_stage_read;
  logic                decode_start;
  logic [3:0]          code_n_log2;
  logic [11:0]         code_k;
  logic [15:0]         code_rnti;
  logic                code_interleave;
  logic [3:0]          pointer_stage;
  logic                pointer_write;
  logic [3:0]          pointer_write_stage;
  logic                psum_fetch;
  logic [3:0]          psum_stage;
  logic [4:0]          psum_octet;
  logic                psum_ready;
  logic                record_ready;
  logic                decode_finish;
  logic                result_pending;
  logic                result_release;
  logic                result_held;
  logic                result_ready;
  logic                result_crc_ok;
  logic                node_start;
  logic                node_accumulate;
  logic                node_last;
  logic [1:0]          node_type;
  logic [3:0]          node_stage;
  logic [3:0]          node_stage_early;
  logic [2:0]          node_split;
  logic [9:0]          node_position;
  logic                node_ending;
  logic                node_done;
  logic                turbo_start;
  logic                turbo_done;
  logic                turbo_busy;
  logic [11:0]         turbo_k;
  logic [3:0]          turbo_tag;
  logic [3:0]          turbo_iterations;
  logic                polar_mode;
  logic                turbo_mode;
  logic [3:0]          llr_turbo_mode;
  logic                polar_clock_enable;
  logic                turbo_clock_enable;

  // Result descriptor and result words
  logic                res_valid;
  logic                res_ready;
  logic [1:0]          res_code;
  logic [3:0]          res_tag;
  logic [11:0]         res_k;
  logic                res_crc_ok;
  logic                res_error;
  logic [1:0]          res_error_code;
  logic [3:0]          res_iterations;
  logic                res_done;
  logic                res_rd_en;
  logic [5:0]          res_rd_addr;
  logic [31:0]         res_rd_data;
  logic                result_busy;
  logic                beats_pending;
  logic                result_turbo;
  logic                polar_res_rd_en;
  logic [31:0]         polar_res_rd_data;
  logic                turbo_res_rd_en;
  logic [31:0]         turbo_res_rd_data;
  logic [31:0]         block_count;
  logic [31:0]         crc_fail_count;
  logic [31:0]         header_error_count;

  // Array, crossbar, node decoder, sorter and path manager
  logic [ARRAY_ELEMENTS-1:0] psum_bits;
  logic [ROW_BITS-1:0]       crossbar_row;
  logic [ROW_BITS-1:0]       result_row;
  logic [ROW_BITS-1:0]       stage_row;
  logic [23:0]               row_pointer;
  logic [95:0]               path_metric;
  logic [7:0]                path_active;
  logic                      metric_write;
  logic [95:0]               metric_next;
  logic [7:0]                active_next;
  logic                      sort_valid;
  logic [3:0]                sort_tag;
  logic [16*17-1:0]          sort_keys;
  logic                      sort_out_valid;
  logic [3:0]                sort_out_tag;
  logic [8*17-1:0]           sort_out;
  logic                      node_view;
  logic [2:0]                node_slot;
  logic                      node_permute;
  logic [23:0]               node_origin;
  logic [127:0]              node_beta;
  logic [127:0]              node_info;
  logic [4:0]                node_info_count;

  // Turbo engine and array
  logic                      acs_enable;
  logic [ACS_BITS-1:0]       acs_a0;
  logic [ACS_BITS-1:0]       acs_b0;
  logic [ACS_BITS-1:0]       acs_a1;
  logic [ACS_BITS-1:0]       acs_b1;
  logic [ACS_BITS-1:0]       acs_out;
  logic [ARRAY_ELEMENTS-1:0] acs_sel;

  // Memories
  logic [3:0]                llr_enable;
  logic [3:0]                llr_write;
  logic [23:0]               llr_address;
  logic [1023:0]             llr_write_data;
  logic [1023:0]             llr_read_data;
  logic [3:0]                turbo_llr_ce;
  logic [3:0]                turbo_llr_we;
  logic [23:0]               turbo_llr_addr;
  logic [1023:0]             turbo_llr_wd;
  logic [1:0]                ext_ren;
  logic [13:0]               ext_raddr;
  logic [127:0]              ext_rd;
  logic [1:0]                ext_wen;
  logic [13:0]               ext_waddr;
  logic [127:0]              ext_wd;
  logic [127:0]              ext_wmask;
  logic                      psum_ram_ren;
  logic [5:0]                psum_ram_raddr;
  logic [63:0]               psum_ram_rd;
  logic                      psum_ram_wen;
  logic [5:0]                psum_ram_waddr;
  logic [63:0]               psum_ram_wd;
  logic [63:0]               psum_ram_wmask;
  logic                      decision_ram_ren;
  logic [5:0]                decision_ram_raddr;
  logic                      decision_ram_wen;
  logic [5:0]                decision_ram_waddr;
  logic [63:0]               decision_ram_wd;
  logic [63:0]               decision_ram_wmask;
  logic                      turbo_dec_ren;
  logic [5:0]                turbo_dec_raddr;
  logic                      turbo_dec_wen;
  logic [5:0]                turbo_dec_waddr;
  logic [63:0]               turbo_dec_wd;
  logic [63:0]               turbo_dec_wmask;
  logic                      dec_ram_ren;
  logic [5:0]                dec_ram_raddr;
  logic [63:0]               dec_ram_rd;
  logic                      dec_ram_wen;
  logic [5:0]                dec_ram_waddr;
  logic [63:0]               dec_ram_wd;
  logic [63:0]               dec_ram_wmask;

  // Ring
  logic                      ring_sched_request;
  logic                      ring_sched_write;
  logic [7:0]                ring_sched_address;
  logic [31:0]               ring_sched_write_data;
  logic                      ring_sched_grant;
  logic                      decoding;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // A branch also runs while the output unit reads its result words.
  logic polar_clk;
  logic turbo_clk;
  logic buffer_clk;
  logic polar_gate_enable;
  logic turbo_gate_enable;

  assign polar_gate_enable = polar_clock_enable | (result_busy & ~result_turbo);
  assign turbo_gate_enable = turbo_clock_enable | (result_busy & result_turbo);

  cdec_clock_gate u_polar_clock_gate (
    .clk       (clk),
    .enable    (polar_gate_enable),
    .reset     (reset),
    .scan_mode (scan_mode),
    .gated_clk (polar_clk)
  );

  cdec_clock_gate u_turbo_clock_gate (
    .clk       (clk),
    .enable    (turbo_gate_enable),
    .reset     (reset),
    .scan_mode (scan_mode),
    .gated_clk (turbo_clk)
  );

  cdec_clock_gate u_input_clock_gate (
    .clk       (clk),
    .enable    (buffer_clock_enable),
    .reset     (reset),
    .scan_mode (scan_mode),
    .gated_clk (buffer_clk)
  );

  // ==========================================================================
  // Input buffer and channel RAMs
  // ==========================================================================

  cdec_input u_input (
    .clk                 (clk),
    .buffer_clk          (buffer_clk),
    .reset               (reset),
    .buffer_clock_enable (buffer_clock_enable),
    .llr_data            (llr_data),
    .llr_header          (llr_header),
    .llr_valid           (llr_valid),
    .llr_ready           (llr_ready),
    .slot_valid          (slot_valid),
    .slot_k              (slot_k),
    .slot_n_log2         (slot_n_log2),
    .slot_lock           (slot_lock),
    .block_started       (block_started),
    .result_held         (result_held),
    .queued_blocks       (queued_blocks),
    .decoding            (input_decoding),
    .blk_valid           (blk_valid),
    .blk_code            (blk_code),
    .blk_slot            (blk_slot),
    .blk_tag             (blk_tag),
    .blk_k               (blk_k),
    .blk_n_log2          (blk_n_log2),
    .blk_iterations      (blk_iterations),
    .blk_rnti            (blk_rnti),
    .blk_error           (blk_error),
    .blk_error_code      (blk_error_code),
    .blk_release         (blk_release),
    .pch_rd_en           (pch_rd_en),
    .pch_rd_group        (pch_rd_group),
    .pch_rd_left         (pch_rd_left),
    .pch_rd_right        (pch_rd_right),
    .tch_rd_en           (tch_rd_en),
    .tch_rd_addr0        (tch_rd_addr0),
    .tch_rd_addr1        (tch_rd_addr1),
    .tch_rd_addr2        (tch_rd_addr2),
    .tch_rd_data0        (tch_rd_data0),
    .tch_rd_data1        (tch_rd_data1),
    .tch_rd_data2        (tch_rd_data2),
    .tail_llr            (tail_llr),
    .chan_enable         (chan_enable),
    .chan_write          (chan_write),
    .chan_address        (chan_address),
    .chan_write_data     (chan_write_data),
    .chan_read_data      (chan_read_data)
  );

  cdec_sram_channel u_chan_ram0 (
    .clk        (clk),
    .enable     (chan_enable[0]),
    .write      (chan_write[0]),
    .address    (chan_address[7:0]),
    .write_data (chan_write_data),
    .read_data  (chan_read_data[63:0])
  );

  cdec_sram_channel u_chan_ram1 (
    .clk        (clk),
    .enable     (chan_enable[1]),
    .write      (chan_write[1]),
    .address    (chan_address[15:8]),
    .write_data (chan_write_data),
    .read_data  (chan_read_data[127:64])
  );

  cdec_sram_channel u_chan_ram2 (
    .clk        (clk),
    .enable     (chan_enable[2]),
    .write      (chan_write[2]),
    .address    (chan_address[23:16]),
    .write_data (chan_write_data),
    .read_data  (chan_read_data[191:128])
  );

  // ==========================================================================
  // Controller and schedule RAM
  // ==========================================================================

  cdec_control u_control (
    .clk                 (clk),
    .reset               (reset),
    .blk_valid           (blk_valid),
    .blk_code            (blk_code),
    .blk_slot            (blk_slot),
    .blk_tag             (blk_tag),
    .blk_k               (blk_k),
    .blk_n_log2          (blk_n_log2),
    .blk_rnti            (blk_rnti),
    .blk_error           (blk_error),
    .blk_error_code      (blk_error_code),
    .blk_release         (blk_release),
    .sched_addr          (control_sched_addr),
    .sched_ce            (control_sched_ce),
    .sched_rd            (sched_read_data),
    .pch_rd_en           (pch_rd_en),
    .pch_rd_group        (pch_rd_group),
    .llr_ram_addr        (llr_ram_addr),
    .llr_ram_ce          (llr_ram_ce),
    .llr_ram_we          (llr_ram_we),
    .crossbar_source     (crossbar_source),
    .array_op            (array_op),
    .array_g_step        (array_g_step),
    .array_polar_mode    (array_polar_mode),
    .array_turbo_mode    (array_turbo_mode),
    .array_stage_write   (array_stage_write),
    .array_stage_read    (array_stage_read),
    .decode_start        (decode_start),
    .code_n_log2         (code_n_log2),
    .code_k              (code_k),
    .code_rnti           (code_rnti),
    .pointer_stage       (pointer_stage),
    .pointer_write       (pointer_write),
    .pointer_write_stage (pointer_write_stage),
    .psum_fetch          (psum_fetch),
    .psum_stage          (psum_stage),
    .psum_octet          (psum_octet),
    .psum_ready          (psum_ready),
    .record_ready        (record_ready),
    .decode_finish       (decode_finish),
    .result_pending      (result_pending),
    .result_ready        (result_ready),
    .result_crc_ok       (result_crc_ok),
    .result_release      (result_release),
    .node_start          (node_start),
    .node_accumulate     (node_accumulate),
    .node_last           (node_last),
    .node_type           (node_type),
    .node_stage          (node_stage),
    .node_stage_early    (node_stage_early),
    .node_split          (node_split),
    .node_position       (node_position),
    .node_ending         (node_ending),
    .node_done           (node_done),
    .turbo_start         (turbo_start),
    .turbo_done          (turbo_done),
    .turbo_crc_ok        (1'b0),
    .turbo_iterations    (turbo_iterations),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_code            (res_code),
    .res_tag             (res_tag),
    .res_k               (res_k),
    .res_crc_ok          (res_crc_ok),
    .res_error           (res_error),
    .res_error_code      (res_error_code),
    .res_iterations      (res_iterations),
    .res_done            (res_done),
    .output_busy         (result_busy),
    .result_held         (result_held),
    .polar_mode          (polar_mode),
    .turbo_mode          (turbo_mode),
    .llr_turbo_mode      (llr_turbo_mode),
    .polar_clock_enable  (polar_clock_enable),
    .turbo_clock_enable  (turbo_clock_enable)
  );

  // The controller's read wins the port, and a ring access waits for a free
  // cycle.
  assign ring_sched_grant = ring_sched_request & ~control_sched_ce;

  cdec_sram_schedule u_sched_ram (
    .clk        (clk),
    .enable     (control_sched_ce | ring_sched_request),
    .write      (ring_sched_grant & ring_sched_write),
    .address    (control_sched_ce ? control_sched_addr : ring_sched_address),
    .write_data (ring_sched_write_data),
    .read_data  (sched_read_data)
  );

  // ==========================================================================
  // LLR RAMs, shared by the polar stages and the turbo forward metrics
  // ==========================================================================

  // Each RAM port selects by its own copy of the turbo mode
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      if (llr_turbo_mode[ram]) begin
        llr_enable[ram]                  = turbo_llr_ce[ram];
        llr_write[ram]                   = turbo_llr_we[ram];
        llr_address[6 * ram +: 6]        = turbo_llr_addr[6 * ram +: 6];
        llr_write_data[256 * ram +: 256] = turbo_llr_wd[256 * ram +: 256];
      end else begin
        llr_enable[ram]                  = llr_ram_ce;
        llr_write[ram]                   = llr_ram_we;
        llr_address[6 * ram +: 6]        = llr_ram_addr;
        llr_write_data[256 * ram +: 256] = result_row[256 * ram +: 256];
      end
    end
  end

  cdec_sram_llr u_llr_ram0 (
    .clk        (clk),
    .enable     (llr_enable[0]),
    .write      (llr_write[0]),
    .address    (llr_address[5:0]),
    .write_data (llr_write_data[255:0]),
    .read_data  (llr_read_data[255:0])
  );

  cdec_sram_llr u_llr_ram1 (
    .clk        (clk),
    .enable     (llr_enable[1]),
    .write      (llr_write[1]),
    .address    (llr_address[11:6]),
    .write_data (llr_write_data[511:256]),
    .read_data  (llr_read_data[511:256])
  );

  cdec_sram_llr u_llr_ram2 (
    .clk        (clk),
    .enable     (llr_enable[2]),
    .write      (llr_write[2]),
    .address    (llr_address[17:12]),
    .write_data (llr_write_data[767:512]),
    .read_data  (llr_read_data[767:512])
  );

  cdec_sram_llr u_llr_ram3 (
    .clk        (clk),
    .enable     (llr_enable[3]),
    .write      (llr_write[3]),
    .address    (llr_address[23:18]),
    .write_data (llr_write_data[1023:768]),
    .read_data  (llr_read_data[1023:768])
  );

  // ==========================================================================
  // Polar engine
  // ==========================================================================

  cdec_crossbar #(
    .PATH_ELEMENTS (PATH_ELEMENTS)
  ) u_crossbar (
    .clk             (clk),
    .crossbar_source (crossbar_source),
    .row_pointer     (row_pointer),
    .node_view       (node_view),
    .node_slot       (node_slot),
    .llr_ram_rd0     (llr_read_data[255:0]),
    .llr_ram_rd1     (llr_read_data[511:256]),
    .llr_ram_rd2     (llr_read_data[767:512]),
    .llr_ram_rd3     (llr_read_data[1023:768]),
    .stage_row       (stage_row),
    .pch_rd_left     (pch_rd_left),
    .pch_rd_right    (pch_rd_right),
    .crossbar_row    (crossbar_row)
  );

  cdec_array #(
    .PATH_ELEMENTS (PATH_ELEMENTS)
  ) u_array (
    .clk               (clk),
    .reset             (reset),
    .scan_mode         (scan_mode),
    .polar_mode        (polar_mode),
    .turbo_mode        (turbo_mode),
    .array_op          (array_op),
    .array_g_step      (array_g_step),
    .array_polar_mode  (array_polar_mode),
    .array_turbo_mode  (array_turbo_mode),
    .array_stage_write (array_stage_write),
    .array_stage_read  (array_stage_read),
    .psum_bits         (psum_bits),
    .crossbar_row      (crossbar_row),
    .result_row        (result_row),
    .stage_row         (stage_row),
    .acs_enable        (acs_enable),
    .acs_a0            (acs_a0),
    .acs_b0            (acs_b0),
    .acs_a1            (acs_a1),
    .acs_b1            (acs_b1),
    .acs_out           (acs_out),
    .acs_sel           (acs_sel)
  );

  cdec_node #(
    .PATH_ELEMENTS (PATH_ELEMENTS)
  ) u_node (
    .clk              (polar_clk),
    .reset            (reset),
    .node_start       (node_start),
    .node_accumulate  (node_accumulate),
    .node_last        (node_last),
    .node_type        (node_type),
    .node_stage       (node_stage),
    .node_stage_early (node_stage_early),
    .node_split       (node_split),
    .result_row       (result_row),
    .node_view        (node_view),
    .node_slot        (node_slot),
    .crossbar_row     (crossbar_row),
    .path_metric      (path_metric),
    .path_active      (path_active),
    .metric_write     (metric_write),
    .metric_next      (metric_next),
    .active_next      (active_next),
    .sort_valid       (sort_valid),
    .sort_tag         (sort_tag),
    .sort_keys        (sort_keys),
    .sort_out_valid   (sort_out_valid),
    .sort_out_tag     (sort_out_tag),
    .sort_out         (sort_out),
    .node_ending      (node_ending),
    .node_done        (node_done),
    .node_permute     (node_permute),
    .node_origin      (node_origin),
    .node_beta        (node_beta),
    .node_info        (node_info),
    .node_info_count  (node_info_count)
  );

  cdec_sorter u_sorter (
    .clk            (polar_clk),
    .reset          (reset),
    .sort_valid     (sort_valid),
    .sort_tag       (sort_tag),
    .sort_keys      (sort_keys),
    .sort_out_valid (sort_out_valid),
    .sort_out_tag   (sort_out_tag),
    .sort_out       (sort_out)
  );

  // The slot of the block at the head of the queue is locked until its first
  // output beat, so its IL bit holds from the header to the result.
  assign code_interleave = slot_interleave[blk_slot];

  cdec_paths #(
    .PATH_ELEMENTS (PATH_ELEMENTS)
  ) u_paths (
    .clk                 (polar_clk),
    .reset               (reset),
    .decode_start        (decode_start),
    .code_n_log2         (code_n_log2),
    .code_k              (code_k),
    .code_rnti           (code_rnti),
    .code_interleave     (code_interleave),
    .pointer_stage       (pointer_stage),
    .row_pointer         (row_pointer),
    .pointer_write       (pointer_write),
    .pointer_write_stage (pointer_write_stage),
    .psum_fetch          (psum_fetch),
    .psum_stage          (psum_stage),
    .psum_octet          (psum_octet),
    .psum_bits           (psum_bits),
    .psum_ready          (psum_ready),
    .path_metric         (path_metric),
    .path_active         (path_active),
    .metric_write        (metric_write),
    .metric_next         (metric_next),
    .active_next         (active_next),
    .node_done           (node_done),
    .node_position       (node_position),
    .node_stage          (node_stage),
    .node_permute        (node_permute),
    .node_origin         (node_origin),
    .node_beta           (node_beta),
    .node_info           (node_info),
    .node_info_count     (node_info_count),
    .record_ready        (record_ready),
    .decode_finish       (decode_finish),
    .result_pending      (result_pending),
    .result_ready        (result_ready),
    .result_crc_ok       (result_crc_ok),
    .result_release      (result_release),
    .res_rd_en           (polar_res_rd_en),
    .res_rd_addr         (res_rd_addr),
    .res_rd_data         (polar_res_rd_data),
    .psum_ram_ren        (psum_ram_ren),
    .psum_ram_raddr      (psum_ram_raddr),
    .psum_ram_rd         (psum_ram_rd),
    .psum_ram_wen        (psum_ram_wen),
    .psum_ram_waddr      (psum_ram_waddr),
    .psum_ram_wd         (psum_ram_wd),
    .psum_ram_wmask      (psum_ram_wmask),
    .decision_ram_ren    (decision_ram_ren),
    .decision_ram_raddr  (decision_ram_raddr),
    .decision_ram_rd     (dec_ram_rd),
    .decision_ram_wen    (decision_ram_wen),
    .decision_ram_waddr  (decision_ram_waddr),
    .decision_ram_wd     (decision_ram_wd),
    .decision_ram_wmask  (decision_ram_wmask)
  );

  cdec_sram_regfile64 u_psum_ram (
    .clk           (polar_clk),
    .read_enable   (psum_ram_ren),
    .read_address  (psum_ram_raddr),
    .read_data     (psum_ram_rd),
    .write_enable  (psum_ram_wen),
    .write_address (psum_ram_waddr),
    .write_data    (psum_ram_wd),
    .write_mask    (psum_ram_wmask)
  );

  // ==========================================================================
  // Turbo engine and extrinsic RAMs
  // ==========================================================================

  cdec_turbo #(
    .ARRAY_ELEMENTS (ARRAY_ELEMENTS)
  ) u_turbo (
    .clk              (turbo_clk),
    .reset            (reset),
    .turbo_start      (turbo_start),
    .blk_k            (blk_k),
    .blk_tag          (blk_tag),
    .blk_iterations   (blk_iterations),
    .turbo_busy       (turbo_busy),
    .turbo_done       (turbo_done),
    .turbo_k          (turbo_k),
    .turbo_tag        (turbo_tag),
    .turbo_iterations (turbo_iterations),
    .tch_rd_en        (tch_rd_en),
    .tch_rd_addr0     (tch_rd_addr0),
    .tch_rd_addr1     (tch_rd_addr1),
    .tch_rd_addr2     (tch_rd_addr2),
    .tch_rd_data0     (tch_rd_data0),
    .tch_rd_data1     (tch_rd_data1),
    .tch_rd_data2     (tch_rd_data2),
    .tail_llr         (tail_llr),
    .acs_enable       (acs_enable),
    .acs_a0           (acs_a0),
    .acs_b0           (acs_b0),
    .acs_a1           (acs_a1),
    .acs_b1           (acs_b1),
    .acs_out          (acs_out),
    .llr_ce           (turbo_llr_ce),
    .llr_we           (turbo_llr_we),
    .llr_addr         (turbo_llr_addr),
    .llr_wd           (turbo_llr_wd),
    .llr_rd           (llr_read_data),
    .ext_ren          (ext_ren),
    .ext_raddr        (ext_raddr),
    .ext_rd           (ext_rd),
    .ext_wen          (ext_wen),
    .ext_waddr        (ext_waddr),
    .ext_wd           (ext_wd),
    .ext_wmask        (ext_wmask),
    .decision_ren     (turbo_dec_ren),
    .decision_raddr   (turbo_dec_raddr),
    .decision_rd      (dec_ram_rd),
    .decision_wen     (turbo_dec_wen),
    .decision_waddr   (turbo_dec_waddr),
    .decision_wd      (turbo_dec_wd),
    .decision_wmask   (turbo_dec_wmask),
    .res_rd_en        (turbo_res_rd_en),
    .res_rd_addr      (res_rd_addr),
    .res_rd_data      (turbo_res_rd_data)
  );

  cdec_sram_extrinsic u_ext_ram0 (
    .clk           (turbo_clk),
    .read_enable   (ext_ren[0]),
    .read_address  (ext_raddr[6:0]),
    .read_data     (ext_rd[63:0]),
    .write_enable  (ext_wen[0]),
    .write_address (ext_waddr[6:0]),
    .write_data    (ext_wd[63:0]),
    .write_mask    (ext_wmask[63:0])
  );

  cdec_sram_extrinsic u_ext_ram1 (
    .clk           (turbo_clk),
    .read_enable   (ext_ren[1]),
    .read_address  (ext_raddr[13:7]),
    .read_data     (ext_rd[127:64]),
    .write_enable  (ext_wen[1]),
    .write_address (ext_waddr[13:7]),
    .write_data    (ext_wd[127:64]),
    .write_mask    (ext_wmask[127:64])
  );

  // ==========================================================================
  // Decision RAM, polar path decisions or turbo hard decisions
  // ==========================================================================

  always_comb begin
    if (turbo_mode) begin
      dec_ram_ren   = turbo_dec_ren;
      dec_ram_raddr = turbo_dec_raddr;
      dec_ram_wen   = turbo_dec_wen;
      dec_ram_waddr = turbo_dec_waddr;
      dec_ram_wd    = turbo_dec_wd;
      dec_ram_wmask = turbo_dec_wmask;
    end else begin
      dec_ram_ren   = decision_ram_ren;
      dec_ram_raddr = decision_ram_raddr;
      dec_ram_wen   = decision_ram_wen;
      dec_ram_waddr = decision_ram_waddr;
      dec_ram_wd    = decision_ram_wd;
      dec_ram_wmask = decision_ram_wmask;
    end
  end

  cdec_sram_regfile64 u_dec_ram (
    .clk           (clk),
    .read_enable   (dec_ram_ren),
    .read_address  (dec_ram_raddr),
    .read_data     (dec_ram_rd),
    .write_enable  (dec_ram_wen),
    .write_address (dec_ram_waddr),
    .write_data    (dec_ram_wd),
    .write_mask    (dec_ram_wmask)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  // The result words come from the engine that decoded the block being sent.
  assign polar_res_rd_en = res_rd_en & ~result_turbo;
  assign turbo_res_rd_en = res_rd_en & result_turbo;
  assign res_rd_data     = result_turbo ? turbo_res_rd_data : polar_res_rd_data;

  cdec_output u_output (
    .clk                (clk),
    .reset              (reset),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_code           (res_code),
    .res_tag            (res_tag),
    .res_k              (res_k),
    .res_crc_ok         (res_crc_ok),
    .res_error          (res_error),
    .res_error_code     (res_error_code),
    .res_iterations     (res_iterations),
    .res_done           (res_done),
    .res_rd_en          (res_rd_en),
    .res_rd_addr        (res_rd_addr),
    .res_rd_data        (res_rd_data),
    .result_busy        (result_busy),
    .result_turbo       (result_turbo),
    .block_started      (block_started),
    .beats_pending      (beats_pending),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .dec_last           (dec_last),
    .dec_crc_ok         (dec_crc_ok),
    .dec_tag            (dec_tag),
    .dec_ready          (dec_ready),
    .block_count        (block_count),
    .crc_fail_count     (crc_fail_count),
    .header_error_count (header_error_count)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // The output unit's busy flag falls as the status beat enters the output
  // stage, so the beats still held there are counted as well.
  assign decoding = input_decoding | result_held | res_valid | result_busy | beats_pending;

  cdec_ring #(
    .NODE_ADDRESS (NODE_ADDRESS)
  ) u_ring (
    .clk                (clk),
    .core_reset_local   (core_reset_local),
    .scan_mode          (scan_mode),
    .core_reset         (reset),
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .slot_valid         (slot_valid),
    .slot_k             (slot_k),
    .slot_n_log2        (slot_n_log2),
    .slot_interleave    (slot_interleave),
    .slot_lock          (slot_lock),
    .decoding           (decoding),
    .queued_blocks      (queued_blocks),
    .block_count        (block_count),
    .crc_fail_count     (crc_fail_count),
    .header_error_count (header_error_count),
    .sched_request      (ring_sched_request),
    .sched_write        (ring_sched_write),
    .sched_address      (ring_sched_address),
    .sched_write_data   (ring_sched_write_data),
    .sched_grant        (ring_sched_grant),
    .sched_read_data    (sched_read_data)
  );

endmodule
