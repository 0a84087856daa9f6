// ============================================================================
// cdec_ring.sv: register ring node, configuration and core reset hold
// ============================================================================

module cdec_ring #(
  parameter logic [7:0] NODE_ADDRESS = 8'h2C
) (
  // Core domain
  input  logic        clk,
  input  logic        core_reset_local,
  input  logic        scan_mode,
  output logic        core_reset,

  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Slot configuration
  output logic [3:0]  slot_valid,
  output logic [47:0] slot_k,
  output logic [15:0] slot_n_log2,
  output logic [3:0]  slot_interleave,
  input  logic [3:0]  slot_lock,

  // Status sources
  input  logic        decoding,
  input  logic [1:0]  queued_blocks,
  input  logic [31:0] block_count,
  input  logic [31:0] crc_fail_count,
  input  logic [31:0] header_error_count,

  // Schedule RAM port, granted when the controller does not read
  output logic        sched_request,
  output logic        sched_write,
  output logic [7:0]  sched_address,
  output logic [31:0] sched_write_data,
  input  logic        sched_grant,
  input  logic [31:0] sched_read_data
);

  localparam logic [7:0]  COMMAND_READ   = 8'h01;
  localparam logic [7:0]  COMMAND_WRITE  = 8'h02;
  localparam logic [7:0]  STATUS_READ    = 8'h81;
  localparam logic [7:0]  STATUS_WRITE   = 8'h82;
  localparam logic [7:0]  STATUS_BUSY    = 8'h83;
  localparam logic [7:0]  STATUS_RESET   = 8'h84;
  localparam logic [7:0]  STATUS_ADDRESS = 8'h85;
  localparam logic [7:0]  STATUS_TIMEOUT = 8'h86;
  localparam logic [31:0] ID_VALUE       = 32'h43444543;

  // ==========================================================================
  // Core reset hold
  // ==========================================================================

  // The core stays in reset until the ring domain has seen reset_flag high.
  // reset_flag rises only while the acknowledgment is low, so a stale
  // acknowledgment of an earlier reset never releases a new one.
  logic reset_pending;
  logic reset_flag;
  logic reset_acknowledge;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    if (core_reset_local) begin
      reset_pending <= 1'b1;
    end else if (reset_flag & reset_acknowledge) begin
      reset_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_acknowledge) begin
      if (!reset_pending) begin
        reset_flag <= 1'b0;
      end
    end else if (reset_pending) begin
      reset_flag <= 1'b1;
    end
  end

  assign core_reset = scan_mode ? core_reset_local
                                : core_reset_local | (reset_pending & ~(reset_flag & reset_acknowledge));

  cdec_sync u_reset_to_ring (
    .clk      (ring_clk),
    .data_in  (reset_flag),
    .data_out (core_in_reset)
  );

  cdec_sync u_reset_to_core (
    .clk      (clk),
    .data_in  (core_in_reset),
    .data_out (reset_acknowledge)
  );

  // ==========================================================================
  // Ring delay line
  // ==========================================================================

  // Stage 0 is the input register and stage 15 the output register, so a
  // byte leaves 16 ring_clk cycles after it arrives.
  logic [7:0]  line_data  [15];
  logic [2:0]  line_index [15];
  logic [14:0] line_valid;
  logic [14:1] line_status;
  logic [14:1] line_read;
  logic [2:0]  byte_count;

  always_ff @(posedge ring_clk) begin
    line_data[0] <= ring_in_data;
    for (int stage = 1; stage < 15; stage++) begin
      line_data[stage]  <= line_data[stage - 1];
      line_index[stage] <= line_index[stage - 1];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      line_valid[14:0] <= 15'd0;
      line_index[0]    <= 3'd0;
      byte_count       <= 3'd0;
    end else begin
      line_valid[14:0] <= {line_valid[13:0], ring_in_valid};
      line_index[0]    <= byte_count;
      byte_count       <= ring_in_valid ? byte_count + 3'd1 : 3'd0;
    end
  end

  // ==========================================================================
  // Request frames
  // ==========================================================================

  logic [7:0]  frame_node;
  logic [7:0]  frame_command;
  logic [15:0] frame_address;
  logic [23:0] frame_data;
  logic        frame_request;
  logic        frame_read;

  always_ff @(posedge ring_clk) begin
    if (line_valid[0]) begin
      case (line_index[0])
        3'd0:    frame_node          <= line_data[0];
        3'd1:    frame_command       <= line_data[0];
        3'd2:    frame_address[15:8] <= line_data[0];
        3'd3:    frame_address[7:0]  <= line_data[0];
        3'd4:    frame_data[23:16]   <= line_data[0];
        3'd5:    frame_data[15:8]    <= line_data[0];
        3'd6:    frame_data[7:0]     <= line_data[0];
        default: ;
      endcase
    end
  end

  // Byte 7 sits in stage 0, so byte 1 moves to stage 7 and bytes 4 to 7 to
  // stages 4 to 1 at this edge. Their flags are set as they move.
  assign frame_request = line_valid[0] & (line_index[0] == 3'd7) & (frame_node == NODE_ADDRESS)
                       & ((frame_command == COMMAND_READ) | (frame_command == COMMAND_WRITE));
  assign frame_read    = frame_command == COMMAND_READ;

  // Requests that need no core access are answered as they arrive: a bad
  // address, ID, and every request while the core is in reset.
  logic        address_bad;
  logic        address_id;
  logic        address_status;
  logic        local_answer;
  logic [7:0]  local_status;
  logic [31:0] local_result;

  always_comb begin
    address_bad    = 1'b1;
    address_id     = 1'b0;
    address_status = 1'b0;
    if (frame_address[1:0] == 2'd0) begin
      if (frame_address[15:10] == 6'b000100) begin
        address_bad = 1'b0;
      end else if (frame_address[15:4] == 12'h002) begin
        address_bad = 1'b0;
      end else if (frame_address == 16'h0000) begin
        address_bad = ~frame_read;
        address_id  = 1'b1;
      end else if (frame_address <= 16'h0010) begin
        address_bad    = ~frame_read;
        address_status = frame_address == 16'h0004;
      end
    end
  end

  always_comb begin
    local_answer = 1'b1;
    local_status = STATUS_RESET;
    local_result = 32'd0;
    if (address_bad) begin
      local_status = STATUS_ADDRESS;
    end else if (address_id) begin
      local_status = STATUS_READ;
      local_result = ID_VALUE;
    end else if (core_in_reset & address_status) begin
      local_status = STATUS_READ;
      local_result = 32'd2;
    end else if (!core_in_reset) begin
      local_answer = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      line_status <= 14'd0;
      line_read   <= 14'd0;
    end else begin
      line_status <= {line_status[13:1], 1'b0} | (14'(frame_request) << 6);
      line_read   <= {line_read[13:1], 1'b0} | ({10'd0, {4{frame_request & frame_read}}});
    end
  end

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // A job lives from its byte 7 to its status byte, so at most two overlap.
  // The status byte takes the oldest job's result, or 0x86 if it has none.
  // Every status code has bit 7 set, so the jobs and the core's response
  // keep the low seven bits.
  logic [1:0]  job_valid;
  logic [1:0]  job_started;
  logic [1:0]  job_done;
  logic [1:0]  job_write;
  logic [15:0] job_address [2];
  logic [31:0] job_data    [2];
  logic [6:0]  job_status  [2];
  logic [31:0] job_result  [2];
  logic        job_head;
  logic        job_tail;
  logic        job_pop;

  logic        serve_start;
  logic        serve_slot;
  logic        active_slot;
  logic        serve_finish;
  logic [7:0]  serve_status;
  logic [31:0] serve_result;

  assign job_pop = line_status[14];

  always_ff @(posedge ring_clk) begin
    if (serve_finish) begin
      job_status[active_slot] <= serve_status[6:0];
      job_result[active_slot] <= serve_result;
    end
    if (frame_request) begin
      job_write[job_tail]   <= ~frame_read;
      job_address[job_tail] <= frame_address;
      job_data[job_tail]    <= {frame_data, line_data[0]};
      job_status[job_tail]  <= local_status[6:0];
      job_result[job_tail]  <= local_result;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      job_valid   <= 2'b00;
      job_started <= 2'b00;
      job_done    <= 2'b00;
      job_head    <= 1'b0;
      job_tail    <= 1'b0;
    end else begin
      if (serve_start) begin
        job_started[active_slot] <= 1'b1;
      end
      if (serve_finish) begin
        job_done[active_slot] <= 1'b1;
      end
      if (job_pop) begin
        job_valid[job_head]   <= 1'b0;
        job_started[job_head] <= 1'b0;
        job_done[job_head]    <= 1'b0;
        job_head              <= ~job_head;
      end
      if (frame_request) begin
        job_valid[job_tail]   <= 1'b1;
        job_started[job_tail] <= local_answer;
        job_done[job_tail]    <= local_answer;
        job_tail              <= ~job_tail;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic        response_ok;
  logic [31:0] response_data;
  logic [7:0]  response_byte;

  assign response_byte = response_data[{~line_index[14][1:0], 3'b000} +: 8];

  always_ff @(posedge ring_clk) begin
    if (job_pop) begin
      ring_out_data <= job_done[job_head] ? {1'b1, job_status[job_head]} : STATUS_TIMEOUT;
      response_ok   <= job_done[job_head] & ({1'b1, job_status[job_head]} == STATUS_READ);
      response_data <= job_result[job_head];
    end else if (line_read[14]) begin
      ring_out_data <= response_ok ? response_byte : 8'd0;
    end else begin
      ring_out_data <= line_data[14];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= line_valid[14];
    end
  end

  // ==========================================================================
  // Access sequencer, ring side
  // ==========================================================================

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_REQUEST,
    SERVE_DRAIN
  } serve_state_t;

  serve_state_t serve_state;
  logic         serve_orphan;
  logic         request;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_data;
  logic         acknowledge;
  logic [6:0]   core_status;
  logic [31:0]  core_result;

  logic         pick_valid;
  logic         pick_slot;
  logic         pick_write;
  logic [15:0]  pick_address;

  // Oldest core job not yet started. A job at its status byte is not started.
  always_comb begin
    pick_valid = 1'b0;
    pick_slot  = job_head;
    if (job_valid[job_head] & ~job_started[job_head] & ~job_pop) begin
      pick_valid = 1'b1;
      pick_slot  = job_head;
    end else if (job_valid[~job_head] & ~job_started[~job_head]) begin
      pick_valid = 1'b1;
      pick_slot  = ~job_head;
    end
  end

  assign pick_write   = job_write[pick_slot];
  assign pick_address = job_address[pick_slot];

  // serve_slot loads from pick_slot at the edge that starts a job, so the
  // marks made in SERVE_IDLE go to pick_slot; a stale slot would leave the
  // picked job unstarted and serve it a second time.
  assign active_slot = serve_state == SERVE_IDLE ? pick_slot : serve_slot;

  always_comb begin
    serve_start  = 1'b0;
    serve_finish = 1'b0;
    serve_status = STATUS_TIMEOUT;
    serve_result = 32'd0;
    case (serve_state)
      SERVE_IDLE: begin
        if (pick_valid) begin
          serve_start = 1'b1;
          if (core_in_reset) begin
            serve_finish = 1'b1;
            serve_status = pick_address == 16'h0004 ? STATUS_READ : STATUS_RESET;
            serve_result = pick_address == 16'h0004 ? 32'd2 : 32'd0;
          end
        end
      end
      SERVE_REQUEST: begin
        if (acknowledge) begin
          serve_finish = ~serve_orphan;
          serve_status = {1'b1, core_status};
          serve_result = core_result;
        end else if (core_in_reset) begin
          serve_finish = ~serve_orphan;
          serve_status = request_address == 16'h0004 ? STATUS_READ : STATUS_RESET;
          serve_result = request_address == 16'h0004 ? 32'd2 : 32'd0;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      serve_state  <= SERVE_DRAIN;
      serve_orphan <= 1'b0;
      request      <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (serve_start & ~serve_finish) begin
            serve_state  <= SERVE_REQUEST;
            serve_orphan <= 1'b0;
            request      <= 1'b1;
          end
        end
        SERVE_REQUEST: begin
          if (acknowledge | core_in_reset) begin
            serve_state <= SERVE_DRAIN;
            request     <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge) begin
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
      // A job whose status byte left while its access was under way
      if (job_pop && serve_state == SERVE_REQUEST && serve_slot == job_head) begin
        serve_orphan <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (serve_state == SERVE_IDLE && pick_valid) begin
      serve_slot      <= pick_slot;
      request_write   <= pick_write;
      request_address <= pick_address;
      request_data    <= job_data[pick_slot];
    end
  end

  // ==========================================================================
  // Access sequencer, core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_READ,
    CORE_RESPOND
  } core_state_t;

  core_state_t core_state;
  logic        core_acknowledge;
  logic        request_seen;
  logic        armed;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_data;
  logic        target_sched;
  logic        target_slot;
  logic [1:0]  slot_index;
  logic [1:0]  sched_slot;

  cdec_sync u_request_to_core (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  cdec_sync u_acknowledge_to_ring (
    .clk      (ring_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge)
  );

  // The request fields are stable while request is high.
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && armed && request_seen) begin
      core_write   <= request_write;
      core_address <= request_address;
      core_data    <= request_data;
    end
  end

  assign target_sched = core_address[12];
  assign target_slot  = core_address[5];
  assign slot_index   = core_address[3:2];
  assign sched_slot   = core_address[9:8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state       <= CORE_IDLE;
      armed            <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (!request_seen) begin
            armed <= 1'b1;
          end else if (armed) begin
            core_state <= CORE_EXECUTE;
            armed      <= 1'b0;
          end
        end
        CORE_EXECUTE: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end else if (!target_sched) begin
            core_state       <= CORE_RESPOND;
            core_acknowledge <= 1'b1;
          end else if (core_write && slot_lock[sched_slot]) begin
            core_state       <= CORE_RESPOND;
            core_acknowledge <= 1'b1;
          end else if (sched_grant) begin
            if (core_write) begin
              core_state       <= CORE_RESPOND;
              core_acknowledge <= 1'b1;
            end else begin
              core_state <= CORE_READ;
            end
          end
        end
        CORE_READ: begin
          core_state       <= CORE_RESPOND;
          core_acknowledge <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            core_state       <= CORE_IDLE;
            core_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Schedule RAM request
  assign sched_request    = core_state == CORE_EXECUTE && target_sched && request_seen
                          && (!core_write || !slot_lock[sched_slot]);
  assign sched_write      = core_write;
  assign sched_address    = core_address[9:2];
  assign sched_write_data = core_data;

  // Slot configuration, kept through both resets
  logic [3:0]  config_n_log2 [4];
  logic [11:0] config_k      [4];
  logic [3:0]  config_interleave;
  logic [3:0]  config_valid;
  logic [3:0]  slot_write;

  always_comb begin
    slot_write = 4'd0;
    if (core_state == CORE_EXECUTE && target_slot && !target_sched && core_write && request_seen) begin
      slot_write[slot_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write[slot_index] & ~slot_lock[slot_index]) begin
      config_n_log2[slot_index]     <= core_data[3:0];
      config_k[slot_index]          <= core_data[15:4];
      config_interleave[slot_index] <= core_data[16];
      config_valid[slot_index]      <= core_data[31];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_valid[slot]           = config_valid[slot];
      slot_k[12 * slot +: 12]    = config_k[slot];
      slot_n_log2[4 * slot +: 4] = config_n_log2[slot];
      slot_interleave[slot]      = config_interleave[slot];
    end
  end

  // Response, held while the acknowledgment is high
  always_ff @(posedge clk) begin
    case (core_state)
      CORE_EXECUTE: begin
        if (target_sched) begin
          if (core_write) begin
            core_status <= slot_lock[sched_slot] ? STATUS_BUSY[6:0] : STATUS_WRITE[6:0];
          end else begin
            core_status <= STATUS_READ[6:0];
          end
          core_result <= 32'd0;
        end else if (target_slot) begin
          if (core_write) begin
            core_status <= slot_lock[slot_index] ? STATUS_BUSY[6:0] : STATUS_WRITE[6:0];
          end else begin
            core_status <= STATUS_READ[6:0];
          end
          core_result <= {config_valid[slot_index], 14'd0, config_interleave[slot_index], config_k[slot_index],
                          config_n_log2[slot_index]};
        end else begin
          core_status <= STATUS_READ[6:0];
          case (core_address[4:2])
            3'd1:    core_result <= {22'd0, queued_blocks, slot_lock, 3'd0, decoding};
            3'd2:    core_result <= block_count;
            3'd3:    core_result <= crc_fail_count;
            default: core_result <= header_error_count;
          endcase
        end
      end
      CORE_READ: begin
        if (!core_write) begin
          core_result <= sched_read_data;
        end
      end
      default: ;
    endcase
  end

endmodule
