// ============================================================================
// fourstate_tb.sv: four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real          CLK_PERIOD    = 1.111;
  localparam real          RING_PERIOD   = 10.0;
  localparam int           RESET_EDGES   = 8;
  localparam int           SETTLE_EDGES  = 4;
  localparam int           TIMEOUT_EDGES = 20000;
  localparam logic [7:0]   NODE_ADDRESS  = 8'h2C;
  localparam logic [7:0]   COMMAND_READ  = 8'h01;
  localparam logic [7:0]   COMMAND_WRITE = 8'h02;
  localparam logic [7:0]   STATUS_READ   = 8'h81;
  localparam logic [7:0]   STATUS_WRITE  = 8'h82;
  localparam logic [15:0]  REG_BLOCKS    = 16'h0008;
  localparam logic [15:0]  REG_SLOT_CFG  = 16'h0020;
  localparam logic [15:0]  REG_SCHED     = 16'h1000;
  localparam logic [3:0]   TAG           = 4'd5;

  // First small candidate of model/vectors.py: N = 32, K = 28 in slot 3,
  // data beat 0 in the low word
  localparam logic [31:0]  SLOT_CONFIG   = 32'h8000_01C5;
  localparam logic [31:0]  SCHEDULE_0    = 32'h00CA_0049;
  localparam logic [31:0]  SCHEDULE_1    = 32'h8153_014F;
  localparam logic [63:0]  HEADER        = 64'h0000_0E16_A050_1C0C | (64'(TAG) << 4);
  localparam logic [255:0] LLR_BEATS     = {64'hF5B1_3BCA_BC11_CC92, 64'hD99C_F34C_0D4A_7F9C,
                                            64'hCC8A_96DF_74C4_9F9E, 64'hB14C_4BBF_AB0C_363E};
  localparam logic [31:0]  PAYLOAD       = 32'h0000_0004;
  localparam logic [31:0]  STATUS        = 32'h0000_0701 | (32'(TAG) << 18);

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic [63:0] llr_data       = 64'd0;
  logic        llr_header     = 1'b0;
  logic        llr_valid      = 1'b0;
  logic        llr_ready;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic        dec_crc_ok;
  logic [3:0]  dec_tag;
  logic        dec_ready      = 1'b1;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic [7:0]  ring_in_data   = 8'd0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The ring clock starts at an offset that is no multiple of the core period.
  initial begin
    #3.317;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  int   clk_edges      = 0;
  int   ring_edges     = 0;
  int   core_unknowns  = 0;
  int   ring_unknowns  = 0;
  int   core_checks    = 0;
  int   ring_checks    = 0;
  int   errors         = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Outputs are sampled mid-cycle, from the edge after the synchronizer has
  // passed the reset and the first reset edge has acted. An unknown bit makes
  // the XOR reduction unknown. Icarus 13 answers $isunknown of a
  // concatenation with 1 even when every bit is known, so it is not used.
  always @(negedge clk) begin
    if (clk_edges >= SETTLE_EDGES) begin
      core_checks++;
      if ((^{llr_ready, dec_valid, dec_last, dec_crc_ok, dec_tag}) === 1'bx) begin
        core_unknowns++;
        if (core_unknowns <= 10)
          $display("FOURSTATE unknown at %0t ps, clk edge %0d: llr_ready %b dec_valid %b dec_last %b dec_crc_ok %b dec_tag %b",
                   $time, clk_edges, llr_ready, dec_valid, dec_last, dec_crc_ok, dec_tag);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      ring_checks++;
      if ((^ring_out_valid) === 1'bx) begin
        ring_unknowns++;
        if (ring_unknowns <= 10)
          $display("FOURSTATE unknown at %0t ps, ring_clk edge %0d: ring_out_valid %b", $time, ring_edges,
                   ring_out_valid);
      end
    end
  end

  // ==========================================================================
  // Ring agent
  // ==========================================================================

  logic [7:0] ring_bytes [64];
  int         ring_received = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_received < 64) begin
      ring_bytes[ring_received] = ring_out_data;
      ring_received++;
    end
  end

  task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] result);
    logic [63:0] frame;
    int          first;
    int          waited;
    frame = {NODE_ADDRESS, command, address, data};
    first = ring_received;
    for (int index = 0; index < 8; index++) begin
      @(posedge ring_clk);
      #0.1;
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8 * (7 - index) +: 8];
    end
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
    waited = 0;
    while (ring_received < first + 8 && waited < 64) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_received < first + 8) begin
      $display("FOURSTATE FAIL: no response to the ring frame for %h", address);
      errors++;
      status = 8'h00;
      result = 32'd0;
    end else begin
      status = ring_bytes[(first + 1) % 64];
      result = {ring_bytes[(first + 4) % 64], ring_bytes[(first + 5) % 64], ring_bytes[(first + 6) % 64],
                ring_bytes[(first + 7) % 64]};
    end
    if (ring_received >= 56)
      ring_received = 0;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] result;
    ring_access(COMMAND_WRITE, address, data, status, result);
    if (status !== STATUS_WRITE) begin
      $display("FOURSTATE FAIL: write of %h to %h answered %h", data, address, status);
      errors++;
    end
  endtask

  // ==========================================================================
  // Output collector
  // ==========================================================================

  logic [31:0] beat_data [4];
  logic        beat_last [4];
  logic        beat_crc  [4];
  logic [3:0]  beat_tag  [4];
  int          beats_out = 0;

  always @(posedge clk) begin
    if (dec_valid === 1'b1 && dec_ready) begin
      if (beats_out < 4) begin
        beat_data[beats_out] = dec_data;
        beat_last[beats_out] = dec_last;
        beat_crc[beats_out]  = dec_crc_ok;
        beat_tag[beats_out]  = dec_tag;
      end
      beats_out++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic send_beat(input logic header, input logic [63:0] data);
    @(posedge clk);
    #0.1;
    llr_valid  = 1'b1;
    llr_header = header;
    llr_data   = data;
    do
      @(posedge clk);
    while (llr_ready !== 1'b1);
    #0.1;
    llr_valid  = 1'b0;
    llr_header = 1'b0;
    llr_data   = 64'd0;
  endtask

  initial begin : run
    logic [7:0]  status;
    logic [31:0] result;
    int          waited;

    // Both resets held, then released
    repeat (RESET_EDGES)
      @(posedge clk);
    #0.3;
    ring_rst_n = 1'b1;
    repeat (RESET_EDGES)
      @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    waited = 0;
    while (llr_ready !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (llr_ready !== 1'b1) begin
      $display("FOURSTATE FAIL: llr_ready not 1 after reset");
      errors++;
    end

    // Slot 3 with the small code
    ring_write(REG_SCHED + 16'(4 * 192), SCHEDULE_0);
    ring_write(REG_SCHED + 16'(4 * 193), SCHEDULE_1);
    ring_write(REG_SLOT_CFG + 16'd12, SLOT_CONFIG);

    // One candidate
    send_beat(1'b1, HEADER);
    for (int beat = 0; beat < 4; beat++)
      send_beat(1'b0, LLR_BEATS[64 * beat +: 64]);
    waited = 0;
    while (beats_out < 2 && waited < TIMEOUT_EDGES) begin
      @(posedge clk);
      waited++;
    end
    if (beats_out != 2) begin
      $display("FOURSTATE FAIL: %0d output beats, expected 2", beats_out);
      errors++;
    end else begin
      if (beat_data[0] !== PAYLOAD || beat_last[0] !== 1'b0 || beat_crc[0] !== 1'b0 || beat_tag[0] !== TAG) begin
        $display("FOURSTATE FAIL: payload beat %h last %b crc_ok %b tag %h", beat_data[0], beat_last[0], beat_crc[0],
                 beat_tag[0]);
        errors++;
      end
      if (beat_data[1] !== STATUS || beat_last[1] !== 1'b1 || beat_crc[1] !== 1'b1 || beat_tag[1] !== TAG) begin
        $display("FOURSTATE FAIL: status beat %h last %b crc_ok %b tag %h", beat_data[1], beat_last[1], beat_crc[1],
                 beat_tag[1]);
        errors++;
      end
    end

    // Ring read of the block counter
    ring_access(COMMAND_READ, REG_BLOCKS, 32'd0, status, result);
    if (status !== STATUS_READ || result !== 32'd1) begin
      $display("FOURSTATE FAIL: BLOCKS read answered %h with %h", status, result);
      errors++;
    end

    repeat (100)
      @(posedge clk);
    $display("FOURSTATE %0d core and %0d ring samples, %0d and %0d unknown, %0d other errors", core_checks,
             ring_checks, core_unknowns, ring_unknowns, errors);
    if (core_unknowns != 0 || ring_unknowns != 0 || errors != 0 || core_checks == 0 || ring_checks == 0)
      $display("FOURSTATE FAIL");
    else
      $display("FOURSTATE PASS");
    $finish;
  end

  initial begin : watchdog
    #200000;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
