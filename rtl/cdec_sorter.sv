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

  // Layer, low lane, high lane, outputs kept (2 both, 1 minimum only)
  localparam int NETWORK [COMPARATORS][4] = '{
    '{ 0,  0,  1, 2},
    '{ 0,  2,  3, 2},
    '{ 0,  4,  5, 2},
    '{ 0,  6,  7, 2},
    '{ 0,  8,  9, 2},
    '{ 0, 10, 11, 2},
    '{ 0, 12, 13, 2},
    '{ 0, 14, 15, 2},
    '{ 1,  0,  2, 2},
    '{ 1,  1,  3, 2},
    '{ 1,  4,  6, 2},
    '{ 1,  5,  7, 2},
    '{ 1,  8, 10, 2},
    '{ 1,  9, 11, 2},
    '{ 1, 12, 14, 2},
    '{ 1, 13, 15, 2},
    '{ 2,  0,  4, 2},
    '{ 2,  1,  2, 2},
    '{ 2,  3,  7, 2},
    '{ 2,  5,  6, 2},
    '{ 2,  8, 12, 2},
    '{ 2,  9, 10, 2},
    '{ 2, 11, 15, 2},
    '{ 2, 13, 14, 2},
    '{ 3,  0,  8, 2},
    '{ 3,  1,  5, 2},
    '{ 3,  2,  6, 2},
    '{ 3,  7, 15, 1},
    '{ 3,  9, 13, 2},
    '{ 3, 10, 14, 2},
    '{ 4,  2,  4, 2},
    '{ 4,  3,  5, 2},
    '{ 4, 10, 12, 2},
    '{ 4, 11, 13, 2},
    '{ 5,  1,  2, 2},
    '{ 5,  3,  4, 2},
    '{ 5,  5,  6, 2},
    '{ 5,  9, 10, 2},
    '{ 5, 11, 12, 2},
    '{ 5, 13, 14, 2},
    '{ 6,  1,  9, 2},
    '{ 6,  2, 10, 2},
    '{ 6,  3, 11, 2},
    '{ 6,  4, 12, 1},
    '{ 6,  5, 13, 1},
    '{ 6,  6, 14, 1},
    '{ 7,  4,  8, 2},
    '{ 7,  5,  9, 2},
    '{ 7,  6, 10, 1},
    '{ 7,  7, 11, 1},
    '{ 8,  2,  4, 2},
    '{ 8,  3,  5, 2},
    '{ 8,  6,  8, 2},
    '{ 8,  7,  9, 1},
    '{ 9,  1,  2, 2},
    '{ 9,  3,  4, 2},
    '{ 9,  5,  6, 2},
    '{ 9,  7,  8, 1}
  };

  function automatic int partner(input int layer, input int lane);
    for (int index = 0; index < COMPARATORS; index++) begin
      if (NETWORK[index][0] == layer && NETWORK[index][1] == lane) begin
        return NETWORK[index][2];
      end
      if (NETWORK[index][0] == layer && NETWORK[index][2] == lane) begin
        return NETWORK[index][1];
      end
    end
    return -1;
  endfunction

  function automatic bit kept(input int layer, input int lane);
    for (int index = 0; index < COMPARATORS; index++) begin
      if (NETWORK[index][0] == layer && NETWORK[index][2] == lane) begin
        return NETWORK[index][3] == 2;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit layer_registered(input int layer);
    return layer == 2 || layer == 5 || layer == 7 || layer == 9;
  endfunction

  logic [KEY_WIDTH-1:0] layer_keys  [LAYERS+1][16];
  logic                 layer_valid [LAYERS+1];
  logic [TAG_WIDTH-1:0] layer_tag   [LAYERS+1];

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 16; lane++) begin : g_input
    always_ff @(posedge clk) begin
      layer_keys[0][lane] <= sort_keys[lane*KEY_WIDTH +: KEY_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    layer_tag[0] <= sort_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      layer_valid[0] <= 1'b0;
    end else begin
      layer_valid[0] <= sort_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare-exchange layers
  // ---------------------------------------------------------------------------

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [KEY_WIDTH-1:0] exchanged [16];

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      localparam int PARTNER = partner(layer, lane);

      if (PARTNER < 0) begin : g_pass
        assign exchanged[lane] = layer_keys[layer][lane];
      end else if (PARTNER > lane) begin : g_minimum
        assign exchanged[lane] = (layer_keys[layer][lane] > layer_keys[layer][PARTNER])
                                 ? layer_keys[layer][PARTNER] : layer_keys[layer][lane];
      end else if (kept(layer, lane)) begin : g_maximum
        assign exchanged[lane] = (layer_keys[layer][PARTNER] > layer_keys[layer][lane])
                                 ? layer_keys[layer][PARTNER] : layer_keys[layer][lane];
      end else begin : g_dropped
        assign exchanged[lane] = '0;
      end

      if (layer_registered(layer)) begin : g_register
        always_ff @(posedge clk) begin
          layer_keys[layer+1][lane] <= exchanged[lane];
        end
      end else begin : g_wire
        assign layer_keys[layer+1][lane] = exchanged[lane];
      end
    end

    if (layer_registered(layer)) begin : g_register
      always_ff @(posedge clk) begin
        layer_tag[layer+1] <= layer_tag[layer];
      end
      always_ff @(posedge clk) begin
        if (reset) begin
          layer_valid[layer+1] <= 1'b0;
        end else begin
          layer_valid[layer+1] <= layer_valid[layer];
        end
      end
    end else begin : g_wire
      assign layer_valid[layer+1] = layer_valid[layer];
      assign layer_tag[layer+1]   = layer_tag[layer];
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_output
    assign sort_out[lane*KEY_WIDTH +: KEY_WIDTH] = layer_keys[LAYERS][lane];
  end

  assign sort_out_valid = layer_valid[LAYERS];
  assign sort_out_tag   = layer_tag[LAYERS];

endmodule
