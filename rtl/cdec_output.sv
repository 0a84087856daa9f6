// ============================================================================
// cdec_output.sv: decoded payload stream with status beat
// ============================================================================

module cdec_output (
  input  logic        clk,
  input  logic        reset,

  // Result descriptor from the controller
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [1:0]  res_code,
  input  logic [3:0]  res_tag,
  input  logic [11:0] res_k,
  input  logic        res_crc_ok,
  input  logic        res_error,
  input  logic [1:0]  res_error_code,
  input  logic [3:0]  res_iterations,
  output logic        res_done,

  // Result words
  output logic        res_rd_en,
  output logic [5:0]  res_rd_addr,
  input  logic [31:0] res_rd_data,
  output logic        result_busy,
  output logic        result_turbo,
  output logic        block_started,
  output logic        beats_pending,

  // Decoded stream
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic        dec_crc_ok,
  output logic [3:0]  dec_tag,
  input  logic        dec_ready,

  // Counters
  output logic [31:0] block_count,
  output logic [31:0] crc_fail_count,
  output logic [31:0] header_error_count
);

  localparam logic [1:0]  CODE_TURBO = 2'd1;
  localparam logic [23:0] CRC24A     = 24'h864CFB;

  // ==========================================================================
  // Block descriptor
  // ==========================================================================

  logic        busy;
  logic        turbo;
  logic [1:0]  code;
  logic [3:0]  tag;
  logic [11:0] k;
  logic        crc_ok_polar;
  logic        error;
  logic [1:0]  error_code;
  logic [3:0]  iterations;
  logic [6:0]  payload_words;
  logic [6:0]  read_words;
  logic [4:0]  last_bits;
  logic [1:0]  crc_shift;
  logic        first_beat;

  logic        accept;
  logic        finish;
  logic [11:0] payload_bits;

  assign accept       = res_valid & ~busy;
  assign payload_bits = res_k - 12'd24;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // The tag reaches dec_tag while no beat is offered, so it is reset to keep
  // the port at a known value.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag <= 4'd0;
    end else if (accept) begin
      tag <= res_tag;
    end
  end

  // An error block reads no word. A turbo block reads every word of its K
  // bits for the CRC, a polar block only its payload words.
  always_ff @(posedge clk) begin
    if (accept) begin
      turbo        <= (res_code == CODE_TURBO) & ~res_error;
      code         <= res_code;
      k            <= res_k;
      crc_ok_polar <= res_crc_ok;
      error        <= res_error;
      error_code   <= res_error_code;
      iterations   <= res_iterations;
      last_bits    <= payload_bits[4:0];
      crc_shift    <= res_k[4:3];
      if (res_error) begin
        payload_words <= 7'd0;
        read_words    <= 7'd0;
      end else begin
        payload_words <= 7'(({1'b0, payload_bits} + 13'd31) >> 5);
        if (res_code == CODE_TURBO) begin
          read_words <= 7'(({1'b0, res_k} + 13'd31) >> 5);
        end else begin
          read_words <= 7'(({1'b0, payload_bits} + 13'd31) >> 5);
        end
      end
    end
  end

  // The engine that holds the offered result is selected before the
  // descriptor is taken, for the read of word 0.
  assign res_ready    = ~busy;
  assign result_busy  = busy | res_valid;
  assign result_turbo = busy ? turbo : (res_code == CODE_TURBO) & ~res_error;

  // ==========================================================================
  // Word reads
  // ==========================================================================

  // Reads run ahead of the beats by at most four words, the depth of the
  // word queue, counting words in flight in the two-cycle read latency.
  logic [6:0] issued;
  logic [6:0] popped;
  logic       issue;
  logic       first_read;
  logic [2:0] credit;

  // Word 0 is read in the cycle that takes the descriptor.
  assign first_read = accept & ~res_error;
  assign credit     = 3'(issued - popped);
  assign issue      = busy & (issued != read_words) & (credit != 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 7'd0;
    end else if (accept) begin
      issued <= 7'(first_read);
    end else if (issue) begin
      issued <= issued + 7'd1;
    end
  end

  assign res_rd_en   = first_read | issue;
  assign res_rd_addr = busy ? issued[5:0] : 6'd0;

  logic [1:0] read_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= 2'b00;
    end else begin
      read_pipe <= {read_pipe[0], res_rd_en};
    end
  end

  // The engine may reuse its result store from the cycle after the last
  // read, while that word is still on its way here. An error block reads
  // nothing and is done in the cycle after its descriptor was taken.
  logic taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
    end else begin
      taken <= accept;
    end
  end

  assign res_done = busy & ((taken & error) | ((issued == read_words) & read_pipe[0]));

  // ==========================================================================
  // Word queue
  // ==========================================================================

  logic [31:0] queue_word [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;

  assign push = read_pipe[1];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_word[queue_write] <= res_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // ==========================================================================
  // Beat formation
  // ==========================================================================

  logic        skid_full;
  logic        offer;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_crc_ok;
  logic [31:0] head_word;
  logic        head_valid;
  logic        payload_word;
  logic        status_due;
  logic [31:0] last_mask;
  logic [23:0] crc;
  logic        crc_ok;
  logic [31:0] status_word;

  assign head_word    = queue_word[queue_read];
  assign head_valid   = queue_count != 3'd0;
  assign payload_word = popped < payload_words;
  assign status_due   = busy & (popped == read_words);
  assign offer        = ~skid_full;

  assign last_mask = (last_bits == 5'd0) ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << last_bits);
  assign crc_ok    = turbo ? (crc == 24'd0) : crc_ok_polar;

  assign status_word = {6'd0, turbo ? iterations : 4'd0, tag, k, code, error_code, error, crc_ok & ~error};

  always_comb begin
    beat_valid  = 1'b0;
    beat_data   = head_word;
    beat_last   = 1'b0;
    beat_crc_ok = 1'b0;
    pop         = 1'b0;
    if (busy & head_valid) begin
      if (payload_word) begin
        beat_valid = 1'b1;
        pop        = offer;
        if (popped == payload_words - 7'd1) begin
          beat_data = head_word & last_mask;
        end
      end else begin
        pop = 1'b1;
      end
    end else if (status_due) begin
      beat_valid  = 1'b1;
      beat_data   = status_word;
      beat_last   = 1'b1;
      beat_crc_ok = crc_ok & ~error;
    end
  end

  assign finish = status_due & offer;

  always_ff @(posedge clk) begin
    if (reset) begin
      popped     <= 7'd0;
      first_beat <= 1'b0;
    end else if (accept) begin
      popped     <= 7'd0;
      first_beat <= 1'b1;
    end else begin
      if (pop) begin
        popped <= popped + 7'd1;
      end
      if (beat_valid & offer) begin
        first_beat <= 1'b0;
      end
    end
  end


  assign block_started = beat_valid & offer & first_beat;

  // ==========================================================================
  // CRC24A of turbo decisions
  // ==========================================================================

  // The bits are shifted so that the last word fills a whole chunk. The LFSR
  // starts at 0, so the leading zeros this puts in front of b_0 change nothing.
  logic [31:8] previous_word;
  logic [31:0] chunk;
  logic        crc_step;

  assign crc_step = pop & turbo;

  always_comb begin
    case (crc_shift)
      2'd1:    chunk = {head_word[7:0],  previous_word[31:8]};
      2'd2:    chunk = {head_word[15:0], previous_word[31:16]};
      2'd3:    chunk = {head_word[23:0], previous_word[31:24]};
      default: chunk = head_word;
    endcase
  end

  // Each bit of the next state is the parity of a fixed set of state and
  // chunk bits. Writing it as such gives balanced XOR trees, where the
  // bit-serial form would synthesize as a 32-step chain.
  function automatic logic [55:0] crc_terms(input logic [4:0] bit_index);
    logic [55:0] term [24];
    logic [55:0] feedback;
    for (int i = 0; i < 24; i++) begin
      term[i] = 56'd1 << i;
    end
    for (int i = 0; i < 32; i++) begin
      feedback = term[23] ^ (56'd1 << (24 + i));
      for (int j = 23; j > 0; j--) begin
        term[j] = term[j - 1] ^ (CRC24A[j] ? feedback : 56'd0);
      end
      term[0] = CRC24A[0] ? feedback : 56'd0;
    end
    return term[bit_index];
  endfunction

  logic [23:0] crc_next;

  for (genvar j = 0; j < 24; j++) begin : g_crc
    localparam logic [55:0] TERMS = crc_terms(5'(j));
    assign crc_next[j] = ^({chunk, crc} & TERMS);
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      crc           <= 24'd0;
      previous_word <= 24'd0;
    end else if (crc_step) begin
      crc           <= crc_next;
      previous_word <= head_word[31:8];
    end
  end

  // ==========================================================================
  // Output register and skid register
  // ==========================================================================

  // dec_ready reaches only the load enable of the output register and the
  // skid flag. The rest of the unit sees the skid flag, a flop.
  logic        load;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_crc_ok;
  logic [3:0]  skid_tag;
  logic        send;

  assign load = ~dec_valid | dec_ready;
  assign send = beat_valid & offer;

  always_ff @(posedge clk) begin
    if (~skid_full) begin
      skid_data   <= beat_data;
      skid_last   <= beat_last;
      skid_crc_ok <= beat_crc_ok;
      skid_tag    <= tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_full <= 1'b0;
    end else if (load) begin
      skid_full <= 1'b0;
    end else if (send) begin
      skid_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid  <= 1'b0;
      dec_last   <= 1'b0;
      dec_crc_ok <= 1'b0;
    end else if (load) begin
      dec_valid  <= skid_full | send;
      dec_last   <= skid_full ? skid_last : beat_last;
      dec_crc_ok <= skid_full ? skid_crc_ok : beat_crc_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dec_data <= skid_full ? skid_data : beat_data;
      dec_tag  <= skid_full ? skid_tag : tag;
    end
  end

  // Beats not yet taken
  assign beats_pending = busy | skid_full | dec_valid;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The transfer is counted one cycle late from a copy of dec_ready taken
  // next to its pin.
  logic ready_seen;
  logic status_seen;
  logic error_seen;
  logic crc_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen  <= 1'b0;
      status_seen <= 1'b0;
    end else begin
      ready_seen  <= dec_ready;
      status_seen <= dec_valid & dec_last;
    end
  end

  always_ff @(posedge clk) begin
    error_seen <= dec_data[1];
    crc_seen   <= dec_data[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_count        <= 32'd0;
      crc_fail_count     <= 32'd0;
      header_error_count <= 32'd0;
    end else if (ready_seen & status_seen) begin
      block_count <= block_count + 32'd1;
      if (error_seen) begin
        header_error_count <= header_error_count + 32'd1;
      end else if (~crc_seen) begin
        crc_fail_count <= crc_fail_count + 32'd1;
      end
    end
  end

endmodule
