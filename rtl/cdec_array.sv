// ============================================================================
// cdec_array.sv: processing array of eight list paths
// ============================================================================

module cdec_array #(
  parameter int PATH_ELEMENTS = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_mode,
  input  logic                             polar_mode,
  input  logic                             turbo_mode,

  // Polar operation. Every f or g operation that array_op names in a cycle
  // is g exactly when array_g_step was set in the cycle before.
  input  logic [1:0]                       array_op,
  input  logic [7:0]                       array_g_step,
  input  logic [7:0]                       array_polar_mode,
  input  logic [7:0]                       array_turbo_mode,
  input  logic [4:0]                       array_stage_write,
  input  logic [15:0]                      array_stage_read,
  input  logic [8*PATH_ELEMENTS-1:0]       psum_bits,
  input  logic [16*PATH_ELEMENTS*8-1:0]    crossbar_row,
  output logic [16*PATH_ELEMENTS*8-1:0]    result_row,
  output logic [16*PATH_ELEMENTS*8-1:0]    stage_row,

  // Turbo add-compare-select
  input  logic                             acs_enable,
  input  logic [8*PATH_ELEMENTS*12-1:0]    acs_a0,
  input  logic [8*PATH_ELEMENTS*12-1:0]    acs_b0,
  input  logic [8*PATH_ELEMENTS*12-1:0]    acs_a1,
  input  logic [8*PATH_ELEMENTS*12-1:0]    acs_b1,
  output logic [8*PATH_ELEMENTS*12-1:0]    acs_out,
  output logic [8*PATH_ELEMENTS-1:0]       acs_sel
);

  // A path row is a pair of octets: lanes 0-7 hold LLR i and lanes 8-15 hold
  // LLR i + Nv/2, so element e combines lanes e and e + 8.
  localparam int ROW_WIDTH = 16 * 8;

  localparam logic [1:0] OP_HOLD = 2'd0;

  localparam int BANK_LOW   = 0;
  localparam int BANK_HIGH  = 1;
  localparam int BANK_EIGHT = 2;
  localparam int BANK_FOUR  = 3;
  localparam int BANK_TWO   = 4;

  // ---------------------------------------------------------------------------
  // Clock gates of the register banks
  // ---------------------------------------------------------------------------

  logic       polar_active;
  logic       result_enable;
  logic       result_clk;
  logic [4:0] bank_enable;
  logic [4:0] bank_clk;

  assign polar_active  = polar_mode && array_op != OP_HOLD;
  assign result_enable = turbo_mode ? acs_enable : polar_active;
  assign bank_enable   = {5{polar_active}} & array_stage_write;

  cdec_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .reset     (reset),
    .scan_mode (scan_mode),
    .gated_clk (result_clk)
  );

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank_gate
    cdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable[bank]),
      .reset     (reset),
      .scan_mode (scan_mode),
      .gated_clk (bank_clk[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Paths
  // ---------------------------------------------------------------------------

  for (genvar path = 0; path < 8; path++) begin : g_path

    // The two mode flops are separate inputs, so synthesis keeps the gated
    // operands of the elements apart instead of folding them into
    // multiplexers. Each path has its own copies of the mode and step kind.
    logic       polar_f_next;
    logic       polar_g_next;
    logic [7:0] next      [PATH_ELEMENTS];
    logic [7:0] result    [PATH_ELEMENTS];
    logic [7:0] low_half  [PATH_ELEMENTS];
    logic [7:0] high_half [PATH_ELEMENTS];
    logic [7:0] eight     [PATH_ELEMENTS];
    logic [7:0] four      [4];
    logic [7:0] two       [2];

    assign polar_f_next = array_polar_mode[path] && !array_g_step[path];
    assign polar_g_next = array_polar_mode[path] && array_g_step[path];

    for (genvar element = 0; element < PATH_ELEMENTS; element++) begin : g_element
      localparam int LANE = path * PATH_ELEMENTS + element;

      // The element registers the mode and the kind of the next operation.
      // The kind is also set in cycles without an operation, when the result
      // and the stage banks are not loaded. The mode lags a cycle, which no
      // operation sees, because none starts within two cycles of a change.
      cdec_element u_element (
        .clk          (clk),
        .result_clk   (result_clk),
        .turbo_next   (array_turbo_mode[path]),
        .polar_f_next (polar_f_next),
        .polar_g_next (polar_g_next),
        .polar_a      (crossbar_row[path*ROW_WIDTH + element*8 +: 8]),
        .polar_b      (crossbar_row[path*ROW_WIDTH + (element+8)*8 +: 8]),
        .polar_u      (psum_bits[LANE]),
        .polar_next   (next[element]),
        .polar_result (result[element]),
        .acs_a0       (acs_a0[LANE*12 +: 12]),
        .acs_b0       (acs_b0[LANE*12 +: 12]),
        .acs_a1       (acs_a1[LANE*12 +: 12]),
        .acs_b1       (acs_b1[LANE*12 +: 12]),
        .acs_out      (acs_out[LANE*12 +: 12]),
        .acs_sel      (acs_sel[LANE])
      );

      // Rows of 16 LLRs in two octets, rows of 8 in one
      always_ff @(posedge bank_clk[BANK_LOW]) begin
        low_half[element] <= next[element];
      end
      always_ff @(posedge bank_clk[BANK_HIGH]) begin
        high_half[element] <= next[element];
      end
      always_ff @(posedge bank_clk[BANK_EIGHT]) begin
        eight[element] <= next[element];
      end

      // The result octet follows the low octet, so a result row is one path's
      // half of an LLR RAM word.
      assign result_row[path*ROW_WIDTH + element*8 +: 8]     = low_half[element];
      assign result_row[path*ROW_WIDTH + (element+8)*8 +: 8] = result[element];
    end

    for (genvar element = 0; element < 4; element++) begin : g_four
      always_ff @(posedge bank_clk[BANK_FOUR]) begin
        four[element] <= next[element];
      end
    end

    for (genvar element = 0; element < 2; element++) begin : g_two
      always_ff @(posedge bank_clk[BANK_TWO]) begin
        two[element] <= next[element];
      end
    end

    // Stage row in pair order for the crossbar
    for (genvar element = 0; element < PATH_ELEMENTS; element++) begin : g_stage
      logic [7:0] low_lane;
      logic [7:0] high_lane;

      always_comb begin
        low_lane  = low_half[element];
        high_lane = high_half[element];
        case (array_stage_read[2*path +: 2])
          2'd2: begin
            if (element < 4) begin
              low_lane  = eight[element];
              high_lane = eight[(element + 4) % PATH_ELEMENTS];
            end
          end
          2'd1: begin
            if (element < 2) begin
              low_lane  = four[element % 4];
              high_lane = four[(element + 2) % 4];
            end
          end
          2'd0: begin
            if (element < 1) begin
              low_lane  = two[0];
              high_lane = two[1];
            end
          end
          default: ;
        endcase
      end

      assign stage_row[path*ROW_WIDTH + element*8 +: 8]     = low_lane;
      assign stage_row[path*ROW_WIDTH + (element+8)*8 +: 8] = high_lane;
    end
  end

endmodule
