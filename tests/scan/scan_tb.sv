// ============================================================================
// scan_tb.sv: scan shift through the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CHAINS      = 17;
  localparam int CORE_CHAINS = 16;
  localparam int COMPARED    = 128;
  localparam int MAX_SHIFTS  = 8192;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk      = 1'b0;
  logic        ring_clk = 1'b0;
  logic [16:0] scan_in  = 17'd0;
  logic [16:0] scan_out;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic        dec_crc_ok;
  logic [3:0]  dec_tag;
  logic        llr_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  cdec dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .llr_data       (64'd0),
    .llr_header     (1'b0),
    .llr_valid      (1'b0),
    .llr_ready      (llr_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_crc_ok     (dec_crc_ok),
    .dec_tag        (dec_tag),
    .dec_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chains from the netlist
  // ==========================================================================

  // One line a chain: length and inversion, in hex
  logic [31:0] chain_table [0:2 * CHAINS - 1];
  int          length      [CHAINS];
  bit          inverted    [CHAINS];
  int          needed      [2];
  string       chains_file;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN SHIFT FAIL: no +chains= file");
      $finish;
    end
    for (int index = 0; index < 2 * CHAINS; index++) chain_table[index] = 32'hFFFF_FFFF;
    $readmemh(chains_file, chain_table);
    needed = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]   = chain_table[2 * chain];
      inverted[chain] = chain_table[2 * chain + 1][0];
      if (domain(chain) == 0 && length[chain] + COMPARED > needed[0]) needed[0] = length[chain] + COMPARED;
      if (domain(chain) == 1 && length[chain] + COMPARED > needed[1]) needed[1] = length[chain] + COMPARED;
    end
  end

  function automatic int domain(int chain);
    return chain < CORE_CHAINS ? 0 : 1;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks shift at 100 MHz. The ring clock is offset by a fraction of
  // the period, so a flop on the wrong clock shortens its chain by one.
  always #5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Patterns and comparison
  // ==========================================================================

  // Each chain has its own xorshift sequence, so a chain that reaches
  // another chain's scan_out cannot match.
  logic [31:0] state    [CHAINS];
  bit          sent     [CHAINS][0:MAX_SHIFTS - 1];
  logic        received [CHAINS][0:MAX_SHIFTS - 1];
  int          shifts   [2];
  int          compared [CHAINS];
  int          wrong    [CHAINS];
  int          unknown  [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]    = 32'h9E37_79B9 ^ (chain * 32'h0101_3A5D);
      compared[chain] = 0;
      wrong[chain]    = 0;
      unknown[chain]  = 0;
    end
    shifts = '{0, 0};
    #0.1;
    for (int chain = 0; chain < CHAINS; chain++) drive(chain, 0);
  end

  function automatic bit next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[0];
  endfunction

  task automatic drive(int chain, int index);
    sent[chain][index] = next_bit(chain);
    scan_in[chain]     = sent[chain][index];
  endtask

  // After n rising edges the chain's last flop holds the bit sent n minus
  // length edges before, so scan_out is compared and the next bit driven at
  // the falling edge.
  task automatic sample(int side);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain(chain) != side) continue;
      received[chain][shifts[side]] = scan_out[chain];
      if (length[chain] > 0 && shifts[side] >= length[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== (sent[chain][shifts[side] - length[chain]] ^ inverted[chain])) begin
          wrong[chain]++;
        end
      end
      if (shifts[side] + 1 < MAX_SHIFTS) drive(chain, shifts[side]);
    end
  endtask

  always @(posedge clk) shifts[0]++;
  always @(posedge ring_clk) shifts[1]++;
  always @(negedge clk) sample(0);
  always @(negedge ring_clk) sample(1);

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The shift length that the output of a failing chain fits, if any, twice
  // over and plus one where it is inverted
  function automatic int fitted_length(int chain);
    int last;
    bit fits;
    last = shifts[domain(chain)] - 1;
    for (int delay = 0; delay + 16 <= last; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        fits = 1;
        for (int index = delay; index <= last && fits; index++) begin
          if (received[chain][index] !== (sent[chain][index - delay] ^ polarity[0])) fits = 0;
        end
        if (fits) return 2 * delay + polarity;
      end
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int fitted;
    #1;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[2 * chain] === 32'hFFFF_FFFF || chain_table[2 * chain] === 32'hx) begin
        $display("SCAN SHIFT FAIL: %s has no line for chain %0d", chains_file, chain);
        $finish;
      end
      if (length[chain] + COMPARED >= MAX_SHIFTS) begin
        $display("SCAN SHIFT FAIL: chain %0d of %0d flops is longer than the testbench holds", chain, length[chain]);
        $finish;
      end
    end
    wait (shifts[0] > needed[0] && shifts[1] > needed[1]);
    #20;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN shift chain %2d: %5d flops, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
               compared[chain], wrong[chain], unknown[chain]);
      if (length[chain] == 0 || compared[chain] < COMPARED || wrong[chain] || unknown[chain]) begin
        failed++;
        fitted = fitted_length(chain);
        if (fitted >= 0)
          $display("SCAN   scan_out[%0d] follows scan_in[%0d] after %0d shifts, %s", chain, chain, fitted / 2,
                   fitted % 2 ? "inverted" : "upright");
        else
          $display("SCAN   scan_out[%0d] follows scan_in[%0d] at no shift length", chain, chain);
      end
    end
    if (failed) $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
