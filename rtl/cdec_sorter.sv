// ============================================================================
// cdec_sorter.sv: 16-input rank sorter for list pruning
// ============================================================================

module cdec_sorter #(
  parameter int KEY_WIDTH = 17,
  parameter int TAG_WIDTH = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     sort_valid,
  input  logic [TAG_WIDTH-1:0]     sort_tag,
  input  logic [16*KEY_WIDTH-1:0]  sort_keys,
  output logic                     sort_out_valid,
  output logic [TAG_WIDTH-1:0]     sort_out_tag,
  output logic [8*KEY_WIDTH-1:0]   sort_out
);

  // Every key is compared with every other, and its rank is the number of
  // keys ahead of it. Equal keys are ranked by lane, so the ranks are
  // distinct, and output r takes the key of rank r. Registered at the input,
  // after the ranks and at the output. The node decoder fills its tables
  // while a sort is in flight, so the latency must stay at least two cycles.
  localparam int LANES = 16;
  localparam int KEEP  = 8;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic [KEY_WIDTH-1:0] input_key [LANES];
  logic [TAG_WIDTH-1:0] input_tag;
  logic                 input_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      input_key[lane] <= sort_keys[lane*KEY_WIDTH +: KEY_WIDTH];
    end
    input_tag <= sort_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sort_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Compares and ranks
  // ---------------------------------------------------------------------------

  // ahead[i][j]: key i goes before key j
  logic [LANES-1:0] ahead [LANES];
  logic [3:0]       rank  [LANES];

  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      for (int second = 0; second < LANES; second++) begin
        if (second == first) begin
          ahead[first][second] = 1'b0;
        end else if (second > first) begin
          ahead[first][second] = input_key[first] <= input_key[second];
        end else begin
          ahead[first][second] = !ahead[second][first];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] count;
      count = 4'd0;
      for (int other = 0; other < LANES; other++) begin
        count = count + 4'(ahead[other][lane]);
      end
      rank[lane] = count;
    end
  end

  logic [KEY_WIDTH-1:0] ranked_key   [LANES];
  logic [3:0]           ranked_rank  [LANES];
  logic [TAG_WIDTH-1:0] ranked_tag;
  logic                 ranked_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      ranked_key[lane]  <= input_key[lane];
      ranked_rank[lane] <= rank[lane];
    end
    ranked_tag <= input_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ranked_valid <= 1'b0;
    end else begin
      ranked_valid <= input_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Select by rank
  // ---------------------------------------------------------------------------

  logic [KEY_WIDTH-1:0] selected [KEEP];

  always_comb begin
    for (int position = 0; position < KEEP; position++) begin
      selected[position] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        selected[position] = selected[position]
                           | (ranked_key[lane] & {KEY_WIDTH{ranked_rank[lane] == 4'(position)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < KEEP; position++) begin
      sort_out[position*KEY_WIDTH +: KEY_WIDTH] <= selected[position];
    end
    sort_out_tag <= ranked_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sort_out_valid <= 1'b0;
    end else begin
      sort_out_valid <= ranked_valid;
    end
  end

endmodule
