// ============================================================================
// cdec_sorter.sv: 16-input odd-even merge sorter for list pruning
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

  // Batcher odd-even merge sort, pruned to the lowest eight outputs: 50
  // compare-exchanges and 8 that keep only the minimum, in ten layers.
  // Registered at the input and after layers 3, 6, 8 and 10.
  localparam int LAYERS      = 10;
  localparam int COMPARATORS = 58;
  localparam int ROW_WIDTH   = 16 * KEY_WIDTH;

  // One comparator per 16-bit word: layer, low lane, high lane, outputs kept
  // (2 both, 1 minimum only). The table is a flat vector because array
  // parameters do not elaborate in every simulator, and its order is free.
  localparam logic [16*COMPARATORS-1:0] NETWORK = {
    16'h0_0_1_2, 16'h0_2_3_2, 16'h0_4_5_2, 16'h0_6_7_2, 16'h0_8_9_2, 16'h0_A_B_2, 16'h0_C_D_2, 16'h0_E_F_2,
    16'h1_0_2_2, 16'h1_1_3_2, 16'h1_4_6_2, 16'h1_5_7_2, 16'h1_8_A_2, 16'h1_9_B_2, 16'h1_C_E_2, 16'h1_D_F_2,
    16'h2_0_4_2, 16'h2_1_2_2, 16'h2_3_7_2, 16'h2_5_6_2, 16'h2_8_C_2, 16'h2_9_A_2, 16'h2_B_F_2, 16'h2_D_E_2,
    16'h3_0_8_2, 16'h3_1_5_2, 16'h3_2_6_2, 16'h3_7_F_1, 16'h3_9_D_2, 16'h3_A_E_2,
    16'h4_2_4_2, 16'h4_3_5_2, 16'h4_A_C_2, 16'h4_B_D_2,
    16'h5_1_2_2, 16'h5_3_4_2, 16'h5_5_6_2, 16'h5_9_A_2, 16'h5_B_C_2, 16'h5_D_E_2,
    16'h6_1_9_2, 16'h6_2_A_2, 16'h6_3_B_2, 16'h6_4_C_1, 16'h6_5_D_1, 16'h6_6_E_1,
    16'h7_4_8_2, 16'h7_5_9_2, 16'h7_6_A_1, 16'h7_7_B_1,
    16'h8_2_4_2, 16'h8_3_5_2, 16'h8_6_8_2, 16'h8_7_9_1,
    16'h9_1_2_2, 16'h9_3_4_2, 16'h9_5_6_2, 16'h9_7_8_1
  };

  function automatic int partner(input int layer, input int lane);
    for (int index = 0; index < COMPARATORS; index++) begin
      if (int'(NETWORK[16*index+12 +: 4]) == layer && int'(NETWORK[16*index+8 +: 4]) == lane) begin
        return int'(NETWORK[16*index+4 +: 4]);
      end
      if (int'(NETWORK[16*index+12 +: 4]) == layer && int'(NETWORK[16*index+4 +: 4]) == lane) begin
        return int'(NETWORK[16*index+8 +: 4]);
      end
    end
    return -1;
  endfunction

  function automatic bit kept(input int layer, input int lane);
    for (int index = 0; index < COMPARATORS; index++) begin
      if (int'(NETWORK[16*index+12 +: 4]) == layer && int'(NETWORK[16*index+4 +: 4]) == lane) begin
        return NETWORK[16*index +: 4] == 4'd2;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit layer_registered(input int layer);
    return layer == 2 || layer == 5 || layer == 7 || layer == 9;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic [ROW_WIDTH-1:0] input_keys;
  logic [TAG_WIDTH-1:0] input_tag;
  logic                 input_valid;

  always_ff @(posedge clk) begin
    input_keys <= sort_keys;
    input_tag  <= sort_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sort_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare-exchange layers
  // ---------------------------------------------------------------------------

  // Each layer drives its own slice of the exchanged keys and of the layer
  // outputs, and a registered layer also its own register, so no signal
  // mixes continuous and procedural drivers.
  logic [LAYERS-1:0][ROW_WIDTH-1:0] exchanged_keys;
  logic [LAYERS-1:0][ROW_WIDTH-1:0] layer_keys;
  logic [LAYERS-1:0][TAG_WIDTH-1:0] layer_tag;
  logic [LAYERS-1:0]                layer_valid;
  logic [ROW_WIDTH-1:0]             stored_keys  [LAYERS];
  logic [TAG_WIDTH-1:0]             stored_tag   [LAYERS];
  logic                             stored_valid [LAYERS];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [ROW_WIDTH-1:0] source;
    logic [TAG_WIDTH-1:0] source_tag;
    logic                 source_valid;

    if (layer == 0) begin : g_first
      assign source       = input_keys;
      assign source_tag   = input_tag;
      assign source_valid = input_valid;
    end else begin : g_next
      assign source       = layer_keys[layer-1];
      assign source_tag   = layer_tag[layer-1];
      assign source_valid = layer_valid[layer-1];
    end

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      localparam int PARTNER = partner(layer, lane);

      logic [KEY_WIDTH-1:0] result;

      if (PARTNER < 0) begin : g_pass
        assign result = source[lane*KEY_WIDTH +: KEY_WIDTH];
      end else if (PARTNER > lane) begin : g_minimum
        logic [KEY_WIDTH-1:0] own;
        logic [KEY_WIDTH-1:0] other;
        assign own    = source[lane*KEY_WIDTH +: KEY_WIDTH];
        assign other  = source[PARTNER*KEY_WIDTH +: KEY_WIDTH];
        assign result = (own > other) ? other : own;
      end else if (kept(layer, lane)) begin : g_maximum
        logic [KEY_WIDTH-1:0] own;
        logic [KEY_WIDTH-1:0] other;
        assign own    = source[lane*KEY_WIDTH +: KEY_WIDTH];
        assign other  = source[PARTNER*KEY_WIDTH +: KEY_WIDTH];
        assign result = (other > own) ? other : own;
      end else begin : g_dropped
        assign result = '0;
      end

      assign exchanged_keys[layer][lane*KEY_WIDTH +: KEY_WIDTH] = result;
    end

    if (layer_registered(layer)) begin : g_register
      always_ff @(posedge clk) begin
        stored_keys[layer] <= exchanged_keys[layer];
        stored_tag[layer]  <= source_tag;
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          stored_valid[layer] <= 1'b0;
        end else begin
          stored_valid[layer] <= source_valid;
        end
      end

      assign layer_keys[layer]  = stored_keys[layer];
      assign layer_tag[layer]   = stored_tag[layer];
      assign layer_valid[layer] = stored_valid[layer];
    end else begin : g_wire
      assign layer_keys[layer]  = exchanged_keys[layer];
      assign layer_tag[layer]   = source_tag;
      assign layer_valid[layer] = source_valid;
    end
  end

  assign sort_out       = layer_keys[LAYERS-1][8*KEY_WIDTH-1:0];
  assign sort_out_valid = layer_valid[LAYERS-1];
  assign sort_out_tag   = layer_tag[LAYERS-1];

endmodule
