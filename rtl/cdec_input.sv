// ============================================================================
// cdec_input.sv: LLR input, header check and channel buffer
// ============================================================================

module cdec_input (
  input  logic         clk,
  input  logic         buffer_clk,
  input  logic         reset,
  output logic         buffer_clock_enable,

  // LLR stream
  input  logic [63:0]  llr_data,
  input  logic         llr_header,
  input  logic         llr_valid,
  output logic         llr_ready,

  // Slot configuration and locks
  input  logic [3:0]   slot_valid,
  input  logic [47:0]  slot_k,
  input  logic [15:0]  slot_n_log2,
  output logic [3:0]   slot_lock,
  input  logic         block_started,
  input  logic         result_held,
  output logic [1:0]   queued_blocks,
  output logic         decoding,

  // Head block to the controller
  output logic         blk_valid,
  output logic [1:0]   blk_code,
  output logic [1:0]   blk_slot,
  output logic [3:0]   blk_tag,
  output logic [11:0]  blk_k,
  output logic [3:0]   blk_n_log2,
  output logic [3:0]   blk_iterations,
  output logic [15:0]  blk_rnti,
  output logic         blk_error,
  output logic [1:0]   blk_error_code,
  input  logic         blk_release,

  // Channel reads
  input  logic         pch_rd_en,
  input  logic [4:0]   pch_rd_group,
  output logic [63:0]  pch_rd_left,
  output logic [63:0]  pch_rd_right,
  input  logic [2:0]   tch_rd_en,
  input  logic [7:0]   tch_rd_addr0,
  input  logic [7:0]   tch_rd_addr1,
  input  logic [7:0]   tch_rd_addr2,
  output logic [63:0]  tch_rd_data0,
  output logic [63:0]  tch_rd_data1,
  output logic [63:0]  tch_rd_data2,
  output logic [95:0]  tail_llr,

  // Channel RAMs
  output logic [2:0]   chan_enable,
  output logic [2:0]   chan_write,
  output logic [23:0]  chan_address,
  output logic [63:0]  chan_write_data,
  input  logic [191:0] chan_read_data
);

  localparam logic [1:0] CODE_POLAR = 2'd0;
  localparam logic [1:0] CODE_TURBO = 2'd1;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [63:0] in_data;
  logic        in_header;
  logic        in_valid;

  always_ff @(posedge clk) begin
    in_data   <= llr_data;
    in_header <= llr_header;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= llr_valid & llr_ready;
    end
  end

  // ==========================================================================
  // Header checks
  // ==========================================================================

  // A header is checked in the input register, in the cycle after the port
  // took it, and its result travels with the beat. A header that waits at the
  // head for a queue place therefore keeps the slot values that it met.
  logic [1:0]  check_code;
  logic [1:0]  check_slot;
  logic [11:0] check_k;
  logic [3:0]  check_n_log2;
  logic [3:0]  check_iterations;

  assign check_code       = in_data[1:0];
  assign check_slot       = in_data[3:2];
  assign check_k          = in_data[19:8];
  assign check_n_log2     = in_data[23:20];
  assign check_iterations = in_data[27:24];

  logic        range_error;
  logic        slot_error;
  logic [11:0] config_k;
  logic [3:0]  config_n_log2;
  logic        config_valid;
  logic        qpp_size;
  logic        polar_n_bad;
  logic        polar_k_bad;
  logic [12:0] check_length;
  logic [1:0]  check_error_code;
  logic        check_lock;

  assign config_k      = slot_k[12 * check_slot +: 12];
  assign config_n_log2 = slot_n_log2[4 * check_slot +: 4];
  assign config_valid  = slot_valid[check_slot];

  // LTE QPP sizes up to 2,048
  always_comb begin
    if (check_k < 12'd40) begin
      qpp_size = 1'b0;
    end else if (check_k <= 12'd512) begin
      qpp_size = check_k[2:0] == 3'd0;
    end else if (check_k <= 12'd1024) begin
      qpp_size = check_k[3:0] == 4'd0;
    end else if (check_k <= 12'd2048) begin
      qpp_size = check_k[4:0] == 5'd0 && check_k >= 12'd1056;
    end else begin
      qpp_size = 1'b0;
    end
  end

  assign check_length = 13'd1 << check_n_log2;
  assign polar_n_bad  = (check_n_log2 < 4'd5) | (check_n_log2 > 4'd9);
  assign polar_k_bad  = (check_k < 12'd25) | ({1'b0, check_k} > check_length);

  always_comb begin
    range_error = 1'b0;
    slot_error  = 1'b0;
    case (check_code)
      CODE_POLAR: begin
        range_error = polar_n_bad | polar_k_bad;
        slot_error  = ~config_valid | (config_k != check_k) | (config_n_log2 != check_n_log2);
      end
      CODE_TURBO: begin
        range_error = ~qpp_size | (check_iterations == 4'd0) | (check_iterations > 4'd8);
      end
      default: begin
        range_error = 1'b1;
      end
    endcase
  end

  assign check_error_code = range_error ? 2'd1 : (slot_error ? 2'd2 : 2'd0);
  assign check_lock       = in_valid & in_header & (check_code == CODE_POLAR) & ~range_error & ~slot_error;

  // ==========================================================================
  // Skid buffer and head register
  // ==========================================================================

  logic [66:0] skid_entry [2];
  logic        skid_read;
  logic        skid_write;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;

  // The consumer works on a head register, so that its decisions start at
  // flops. A beat in the input register goes straight to the head register
  // when the skid buffer is empty.
  logic [63:0] head_data;
  logic        head_header;
  logic [1:0]  head_error_code;
  logic        head_valid;
  logic        head_load;
  logic        consume;

  assign head_load       = ~head_valid | consume;
  assign skid_pop        = head_load & (skid_count != 2'd0);
  assign skid_push       = in_valid & ~(head_load & (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge buffer_clk) begin
    if (skid_push) begin
      skid_entry[skid_write] <= {check_error_code, in_header, in_data};
    end
    if (head_load) begin
      if (skid_count != 2'd0) begin
        {head_error_code, head_header, head_data} <= skid_entry[skid_read];
      end else begin
        {head_error_code, head_header, head_data} <= {check_error_code, in_header, in_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count_next;
      if (head_load) begin
        head_valid <= (skid_count != 2'd0) | in_valid;
      end
    end
  end

  // llr_ready is set for the next cycle only if the skid buffer can still
  // take the beat now in flight and one more, so it needs no pin input.
  always_ff @(posedge clk) begin
    if (reset) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= (3'(skid_count_next) + 3'(llr_ready)) <= 3'd1;
    end
  end

  // ==========================================================================
  // Head header fields
  // ==========================================================================

  logic [1:0]  header_code;
  logic [1:0]  header_slot;
  logic [3:0]  header_tag;
  logic [11:0] header_k;
  logic [3:0]  header_n_log2;
  logic [3:0]  header_iterations;
  logic [15:0] header_rnti;
  logic [12:0] code_length;
  logic        header_error;
  logic [1:0]  header_error_code;

  assign header_code       = head_data[1:0];
  assign header_slot       = head_data[3:2];
  assign header_tag        = head_data[7:4];
  assign header_k          = head_data[19:8];
  assign header_n_log2     = head_data[23:20];
  assign header_iterations = head_data[27:24];
  assign header_rnti       = head_data[43:28];
  assign code_length       = 13'd1 << header_n_log2;
  assign header_error      = head_error_code != 2'd0;
  assign header_error_code = head_error_code;

  // ==========================================================================
  // Block queue
  // ==========================================================================

  // The head entry is the block that the controller decodes. It leaves the
  // queue with blk_release.
  logic [1:0]  entry_code       [3];
  logic [1:0]  entry_slot       [3];
  logic [3:0]  entry_tag        [3];
  logic [11:0] entry_k          [3];
  logic [3:0]  entry_n_log2     [3];
  logic [3:0]  entry_iterations [3];
  logic [15:0] entry_rnti       [3];
  logic [1:0]  entry_buffer     [3];
  logic [2:0]  entry_error;
  logic [1:0]  entry_error_code [3];
  logic [2:0]  entry_complete;

  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        head_started;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  assign blk_valid      = (queue_count != 2'd0) & entry_complete[queue_head];
  assign blk_code       = entry_code[queue_head];
  assign blk_slot       = entry_slot[queue_head];
  assign blk_tag        = entry_tag[queue_head];
  assign blk_k          = entry_k[queue_head];
  assign blk_n_log2     = entry_n_log2[queue_head];
  assign blk_iterations = entry_iterations[queue_head];
  assign blk_rnti       = entry_rnti[queue_head];
  assign blk_error      = entry_error[queue_head];
  assign blk_error_code = entry_error_code[queue_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= next_index(queue_tail);
      end
      if (blk_release) begin
        queue_head <= next_index(queue_head);
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(blk_release);
    end
  end

  // Queued blocks leave the count once the engine reads their channel data.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_started <= 1'b0;
    end else if (blk_release) begin
      head_started <= 1'b0;
    end else if (blk_valid & (pch_rd_en | (tch_rd_en != 3'd0))) begin
      head_started <= 1'b1;
    end
  end

  assign queued_blocks = queue_count - 2'(head_started);
  assign decoding      = head_started;

  // ==========================================================================
  // Block reception
  // ==========================================================================

  logic        receiving;
  logic        receive_turbo;
  logic [1:0]  receive_entry;
  logic        receive_stored;
  logic [1:0]  receive_buffer;
  logic [5:0]  receive_group;
  logic        receive_right;
  logic [5:0]  receive_half_groups;
  logic [7:0]  receive_word;
  logic [7:0]  receive_words;
  logic [1:0]  receive_stream;

  logic [2:0]  buffer_busy;
  logic        turbo_busy;
  logic [1:0]  free_buffer;
  logic        free_found;

  logic        cut;
  logic        store;
  logic        store_tail;
  logic        last_beat;
  logic        header_take;
  logic        header_room;

  logic        write_valid;
  logic        write_drain;
  logic        write_free;
  logic [1:0]  write_ram;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [2:0]  read_request;

  always_comb begin
    free_found  = 1'b1;
    free_buffer = 2'd0;
    if (!buffer_busy[0]) begin
      free_buffer = 2'd0;
    end else if (!buffer_busy[1]) begin
      free_buffer = 2'd1;
    end else if (!buffer_busy[2]) begin
      free_buffer = 2'd2;
    end else begin
      free_found = 1'b0;
    end
  end

  assign write_drain = write_valid & ~read_request[write_ram];
  assign write_free  = ~write_valid | write_drain;

  // A polar block whose result is still being sent has left the queue but
  // still counts as held.
  assign header_room = (queue_count != 2'd3) & ~((queue_count == 2'd2) & result_held);

  always_comb begin
    consume     = 1'b0;
    cut         = 1'b0;
    header_take = 1'b0;
    store       = 1'b0;
    store_tail  = 1'b0;
    if (head_valid) begin
      if (head_header) begin
        if (receiving) begin
          cut = 1'b1;
        end else if (header_room) begin
          header_take = 1'b1;
          consume     = 1'b1;
        end
      end else if (!receiving) begin
        consume = 1'b1;
      end else if (receive_turbo) begin
        if (receive_stream == 2'd3) begin
          store_tail = 1'b1;
          consume    = 1'b1;
        end else if (write_free & (receive_stored | ((buffer_busy == 3'd0) & ~turbo_busy))) begin
          store   = 1'b1;
          consume = 1'b1;
        end
      end else if (write_free & (receive_stored | (free_found & ~turbo_busy))) begin
        store   = 1'b1;
        consume = 1'b1;
      end
    end
  end

  assign queue_push = header_take;

  always_comb begin
    if (receive_turbo) begin
      last_beat = (receive_stream == 2'd3) & (receive_word[0] == 1'b1);
    end else begin
      last_beat = receive_right & (receive_group == receive_half_groups - 6'd1);
    end
  end

  // Entry fields
  always_ff @(posedge buffer_clk) begin
    if (header_take) begin
      entry_code[queue_tail]       <= header_code;
      entry_slot[queue_tail]       <= header_slot;
      entry_tag[queue_tail]        <= header_tag;
      entry_k[queue_tail]          <= header_k;
      entry_n_log2[queue_tail]     <= header_n_log2;
      entry_iterations[queue_tail] <= header_iterations;
      entry_rnti[queue_tail]       <= header_rnti;
      entry_error_code[queue_tail] <= header_error_code;
    end else if (cut) begin
      entry_error_code[receive_entry] <= 2'd3;
    end
    if (store & ~receive_stored & ~receive_turbo) begin
      entry_buffer[receive_entry] <= free_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_error    <= 3'b000;
      entry_complete <= 3'b000;
    end else begin
      if (header_take) begin
        entry_error[queue_tail]    <= header_error;
        entry_complete[queue_tail] <= header_error;
      end
      if (cut) begin
        entry_error[receive_entry]    <= 1'b1;
        entry_complete[receive_entry] <= 1'b1;
      end
      if ((store | store_tail) & last_beat) begin
        entry_complete[receive_entry] <= 1'b1;
      end
    end
  end

  // Reception state
  always_ff @(posedge clk) begin
    if (reset) begin
      receiving      <= 1'b0;
      receive_stored <= 1'b0;
    end else if (header_take) begin
      receiving      <= ~header_error;
      receive_stored <= 1'b0;
    end else if (cut) begin
      receiving <= 1'b0;
    end else if (store | store_tail) begin
      receive_stored <= 1'b1;
      if (last_beat) begin
        receiving <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      receive_turbo       <= header_code == CODE_TURBO;
      receive_entry       <= queue_tail;
      receive_group       <= 6'd0;
      receive_right       <= 1'b0;
      receive_half_groups <= 6'(code_length >> 4);
      receive_word        <= 8'd0;
      receive_words       <= 8'((header_k >> 3) - 12'd1);
      receive_stream      <= 2'd0;
    end else if (store | store_tail) begin
      if (!receive_stored) begin
        receive_buffer <= free_buffer;
      end
      if (receive_turbo) begin
        if ((receive_stream != 2'd3) && (receive_word == receive_words)) begin
          receive_word   <= 8'd0;
          receive_stream <= receive_stream + 2'd1;
        end else begin
          receive_word <= receive_word + 8'd1;
        end
      end else if (receive_group == receive_half_groups - 6'd1) begin
        receive_group <= 6'd0;
        receive_right <= 1'b1;
      end else begin
        receive_group <= receive_group + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Buffer ownership
  // ==========================================================================

  // A polar candidate keeps the left half of its LLRs in RAM 0 and the right
  // half in RAM 1, at 32 words per buffer. A turbo block takes all three RAMs.
  logic [2:0] buffer_claim;
  logic [2:0] buffer_free;
  logic       head_turbo;
  logic       head_owns;

  assign head_turbo = entry_code[queue_head] == CODE_TURBO;
  assign head_owns  = ~entry_error[queue_head];

  always_comb begin
    buffer_claim = 3'b000;
    buffer_free  = 3'b000;
    if (store & ~receive_stored & ~receive_turbo) begin
      buffer_claim[free_buffer] = 1'b1;
    end
    if (cut & receive_stored & ~receive_turbo) begin
      buffer_free[receive_buffer] = 1'b1;
    end
    if (blk_release & head_owns & ~head_turbo) begin
      buffer_free[entry_buffer[queue_head]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_busy <= 3'b000;
      turbo_busy  <= 1'b0;
    end else begin
      buffer_busy <= (buffer_busy & ~buffer_free) | buffer_claim;
      if (store & ~receive_stored & receive_turbo) begin
        turbo_busy <= 1'b1;
      end else if ((cut & receive_stored & receive_turbo) | (blk_release & head_owns & head_turbo)) begin
        turbo_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Channel RAM access
  // ==========================================================================

  logic [63:0] clamped;
  logic [4:0]  read_group;
  logic [7:0]  read_address [3];
  logic [1:0]  read_buffer;
  logic        polar_read;

  // -128 becomes -127
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (head_data[8 * lane +: 8] == 8'h80) begin
        clamped[8 * lane +: 8] = 8'h81;
      end else begin
        clamped[8 * lane +: 8] = head_data[8 * lane +: 8];
      end
    end
  end

  // Reads are registered here and then in the macro, so data returns two
  // cycles after the request. A read wins its RAM, and a pending write waits.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 3'b000;
      polar_read   <= 1'b0;
    end else begin
      read_request <= {tch_rd_en[2], tch_rd_en[1] | pch_rd_en, tch_rd_en[0] | pch_rd_en};
      polar_read   <= pch_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_group      <= pch_rd_group;
    read_buffer     <= entry_buffer[queue_head];
    read_address[0] <= tch_rd_addr0;
    read_address[1] <= tch_rd_addr1;
    read_address[2] <= tch_rd_addr2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (store) begin
      write_valid <= 1'b1;
    end else if (write_drain) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (store) begin
      write_data <= clamped;
      if (receive_turbo) begin
        write_ram     <= receive_stream;
        write_address <= receive_word;
      end else begin
        write_ram     <= {1'b0, receive_right};
        write_address <= {1'b0, receive_stored ? receive_buffer : free_buffer, receive_group[4:0]};
      end
    end
  end

  always_comb begin
    for (int ram = 0; ram < 3; ram++) begin
      chan_enable[ram] = read_request[ram] | (write_valid & (write_ram == 2'(ram)));
      chan_write[ram]  = ~read_request[ram] & write_valid & (write_ram == 2'(ram));
      if (read_request[ram]) begin
        if (polar_read && ram < 2) begin
          chan_address[8 * ram +: 8] = {1'b0, read_buffer, read_group};
        end else begin
          chan_address[8 * ram +: 8] = read_address[ram];
        end
      end else begin
        chan_address[8 * ram +: 8] = write_address;
      end
    end
  end

  assign chan_write_data = write_data;

  assign pch_rd_left  = chan_read_data[63:0];
  assign pch_rd_right = chan_read_data[127:64];
  assign tch_rd_data0 = chan_read_data[63:0];
  assign tch_rd_data1 = chan_read_data[127:64];
  assign tch_rd_data2 = chan_read_data[191:128];

  // Tail LLRs
  always_ff @(posedge buffer_clk) begin
    if (store_tail) begin
      if (receive_word[0] == 1'b0) begin
        tail_llr[63:0] <= clamped;
      end else begin
        tail_llr[95:64] <= clamped[31:0];
      end
    end
  end

  // ==========================================================================
  // Slot locks
  // ==========================================================================

  // One entry per block from its header check to its first output beat, in
  // block order. Only polar blocks that passed the checks lock their slot.
  // Entries are made as headers leave the input register, where nothing can
  // hold them back. Eight suffice: at most four blocks are in the queue or
  // not yet started at the output, and at most three headers wait in the
  // skid buffer and the head register.
  logic [7:0] lock_active;
  logic [1:0] lock_slot [8];
  logic [2:0] lock_write;
  logic [2:0] lock_read;
  logic [3:0] lock_count;
  logic       lock_push;

  assign lock_push = in_valid & in_header;

  always_ff @(posedge clk) begin
    if (lock_push) begin
      lock_slot[lock_write] <= check_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lock_active <= 8'd0;
      lock_write  <= 3'd0;
      lock_read   <= 3'd0;
      lock_count  <= 4'd0;
    end else begin
      if (lock_push) begin
        lock_active[lock_write] <= check_lock;
        lock_write              <= lock_write + 3'd1;
      end
      if (block_started && lock_count != 4'd0) begin
        lock_active[lock_read] <= 1'b0;
        lock_read              <= lock_read + 3'd1;
      end
      lock_count <= lock_count + 4'(lock_push) - 4'(block_started && lock_count != 4'd0);
    end
  end

  // A header in the input register already locks its slot, so that the lock
  // holds from the edge at which the port took it.
  always_comb begin
    slot_lock = 4'd0;
    for (int entry = 0; entry < 8; entry++) begin
      if (lock_active[entry]) begin
        slot_lock[lock_slot[entry]] = 1'b1;
      end
    end
    if (check_lock) begin
      slot_lock[check_slot] = 1'b1;
    end
  end

  // ==========================================================================
  // Buffer clock
  // ==========================================================================

  // Every flop on buffer_clk loads only in a cycle with a beat in one of
  // the input stages.
  assign buffer_clock_enable = in_valid | (skid_count != 2'd0) | head_valid;

endmodule
